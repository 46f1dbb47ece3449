# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks) on a die of
443.59 x 297.17 um.

![Layout of run 023](doc/layout.png)

Run 023's final database (`make picture`): SRAM macros in red, logic in
blue, the reserved M7 bands marked in yellow above and below the die. The
banks sit on the north and south edges, the context memories west and the
level and link memories east. The routed layout is in
`doc/layout_route.png`.

## Status

The design is not signed off. Release 1.0 (tag `v1.0`, sources of commit
c173294, run 023) misses one endpoint: `rst_n` into the core reset's first
stage, at -58.7 ps of setup and -35.3 ps of hold at SS, on the 900 ps that
the limits' catch-all port entry gave it. The limits now give `rst_n`
500 ps in `func` (design review, row L1). Run 024, the first `make
signoff` from a fresh clone with an empty build folder, built release
1.1's database from synthesis with that budget and with each stage's
thread count pinned: the reset stage now passes by +180.8 ps of setup and
+106.4 ps of hold at SS in our own timing, and the routes end with no
violation, but two egress endpoints behind `m_axis_tready` miss by up to
12.3 ps at SS, and the sign-off command has not yet run on it (runs/024).
Until release 1.1's closing run lands, the table below is release 1.0's,
from run 023 and from `make signoff` in a clean checkout of the tag
(runs/022).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze (size bar 516,000) | 171,632 by the size check | 023 |
| Die area | 131,824 um2 at most | 131,822 um2, core 50.41% used at the floorplan | 023 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | 022, bench `workload` |
| Insert interval | 4 cycles at most | 3.965 cycles | 022, bench `workload` |
| Egress gaps | 0 | 0 | 022, bench `workload` |
| Fragments lost | 0 | 0 | 022, bench `workload` |
| Gather read latency | 8 cycles at most | 4 cycles on each of 8 banks | 022 |
| Level step | 2 cycles at most | 2 cycles, every level | 022 |
| Setup slack, SS / TT / FF | 0 or better | -58.7 / -31.2 / -17.4 ps (`rst_n` only; every other endpoint +3.0 ps or better at SS) | 023 |
| Hold slack, SS / TT / FF | 0 or better | -35.3 / -31.0 / -28.8 ps (`rst_n` only) | 023 |
| Slew, capacitance, fanout | within the kit's limits | pass at every corner | 023 |
| Clock tree | skew 50 ps at most, SRAM clocks 40 ps ahead at FF | skew 28.8 ps at SS, 17.3 ps at FF, SRAM clocks 47.8 to 66.4 ps ahead; insertion 424.1 to 452.9 ps at SS | 023 (our check) |
| Port-register skew, clock slew | limits' bars | 20.8 ps at SS, 46.1 ps at TT | 023 |
| Static drop | 3% per rail | `VDD` 1.97%, `VSS` 1.39% | 023 |
| Power | estimate | 193.3 mW | 023 |
| SLVT share | 28% at most | 5.73% | 023 (our check) |
| Routing | M1 to M7, bands clear | 0 opens of 212,835 nets, 0 shorts, M7 use 54.6% of allocated tracks | 023 |
| DRC, LVS | no class beyond a stock block's | pass | 023 |
| Scan | 8 balanced chains, shift passes | 8 chains of 6,634 and 6,635 flops, shift simulation passes (6,891 cycles) | 022 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.45% of branches | CI rehearsal of commit 06889f0 |
| Mutants | pass | 29 of 30; the survivors proved equivalent by our own proofs | 023, 005 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL with `--release` (`slack`: `rst_n`), 28 groups pass | 023 |

Closed: the specification, plan, review and integration notes in `doc/`;
the RTL, frozen at commit 7ac681c with two later changes that have
reports; the reference model and the bench (12 runs); the flow to GDS with
its ECO and threshold-swap stages; every layout, electrical and functional
sign-off group; the project's own checks, the scan shift simulation and
the four-state reset check on the final database; the hand-off views, read
back with no difference (runs/023).

Open: SIGNOFF PASS, waiting for release 1.1's closing run, whose
database misses setup on two egress enables (runs/024); the shuffled
train of one datagram at line rate loses all 64 fragments (review row S5,
a change to the insert engine planned for release 2.0 in
`doc/release_2_0.rst`, reviewed in design review rows P1 to P8); the fakeram
macros are empty boxes with a typical timing view only, so figures through
them are estimates; the sign-off command counts 29 of 30 mutants, and the
three survivors are shown equivalent only by `make formal`. A probe on a scratch copy of the
RTL (review row S12) found the workload's margin thin: the context
lookup's 32-entry job table peaks at 25 in the committed `workload` run,
and with the level draw started from nine other values two runs filled
it and lost 24 and 40 packets as `DROP_OVERFLOW`, and three lost 1 or 2
packets to the writer's beat buffer.

## Tools

The project needs the sign-off command `signoff`, whose SIGNOFF PASS alone
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout, Python 3, GNU make, `bc` and GNU `time`.

## Use

The test command, as CI runs it (`.ci/run`):

    make ci

It runs the bench, coverage and mutants through `signoff run
signoff/fru.toml --only lock,design,bench,coverage,mutants`, our own short
checks with their bad inputs, and the flow through global placement with
`signoff run --early` and the floorplan and scan checks, the three side by
side (timings in runs/ci-rehearsals.rst).

`make signoff NUM_CORES=14` builds every stage from synthesis to GDS, then
runs the sign-off command with the release bars beside the hand-off views,
their read-back, the own checks, the scan shift simulation and the reset
and latency checks. It takes hours and writes each step's time and peak
memory to `build/signoff-logs/`. Each OpenROAD stage runs on the thread
count that `flow/settings.mk` pins for it, so a rebuild repeats its bytes.
The stages have their own targets (`make synth`, `floorplan`,
`place-global`, `place`, `cts`, `route-global`, `route`, `eco`, `eco-vt`,
`final`, `handoff`, `handoff-check`), and a stage is redone only when the
content of its inputs changes. `build/` holds every output and is not
committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Tcl flow and its settings |
| `scripts/` | own checks, hand-off views and their read-back |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `model/` | reference model |
| `tests/` | bench, cases, unit benches, latency, reset and scan checks |
| `sim/` | simulation models of the macros and the clock gate |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | table of runs and their records |
