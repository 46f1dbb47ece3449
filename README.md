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

The design is not signed off. Release 1.2 mends, in the RTL and the
constraints, ten faults that simulation at the ports found in release
1.1 (runs/025): a descriptor given to two nodes, a context left by a
dropped new key, `ENABLE` sampled twice, pass-through packets out of
order, padded pass-through packets dropped, the link memory short of its
requesters at line rate, completions faster than the gather, two live keys
of one signature, out-of-order inserts of many datagrams, and `scan_en`
timed in no mode. Each has a bench scenario that fails on release 1.1's
RTL, and all 12 bench runs pass (21 tests; commit 76de848; the RTL's last
change, b0a42ed, only lets Icarus compile it). `make formal` passes all 12
of its proofs and bad inputs at 834bc9d.

Release 1.2's layout (run 028, of b0a42ed's RTL, from synthesis) ran to
its final GDS with a clean route (0 router markers, 0 antenna
violations). Its final stage reads -40.5 ps of setup at SS, +2.6 ps of
hold at FF and 146 slew misses, so the sign-off command has not run on
it. An earlier trial (run 026, of 2698c75's RTL) stopped in its detailed
route.

Until release 1.2 is signed off, the layout rows of the table below are
release 1.0's, from run 023 and from `make signoff` in a clean checkout
of the tag (runs/022). Release 1.1's database (runs/024) missed setup on
two egress enables behind `m_axis_tready` by up to 12.3 ps at SS and was
never signed off. The function rows are release 1.2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze (size bar 516,000) | 171,632 by the size check; release 1.2 synthesizes to 212,789 | 023; 028 synthesis |
| Die area | 131,824 um2 at most | 131,822 um2, core 50.41% used at the floorplan; release 1.2 places at 58% of the same core | 023; 028 global placement |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload` at 04c9b01 |
| Insert interval | 4 cycles at most | 3.977 cycles | bench `workload` at 04c9b01 |
| Egress gaps | 0 | 0 | bench `workload` at 04c9b01 |
| Fragments lost | 0 | 0 | bench `workload` at 04c9b01 |
| Gather read latency | 8 cycles at most | 4 cycles on each of 8 banks | `tests/latency` at 8c1be67 (crossbar unchanged since) |
| Level step | 2 cycles at most | 2 cycles along every level; a move down waits up to 28 cycles (review row M16) | `tests/latency` at 8c1be67 (insert engine unchanged since) |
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
| Coverage | 90% of lines and branches | 99.70% of lines, 99.46% of branches | sign-off command at ca50452 (CI rehearsal) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | sign-off command at 04c9b01 (runs/027) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL with `--release` (`slack`: `rst_n`), 28 groups pass | 023 |

Closed: the specification, plan, review (rows up to M26) and integration
notes in `doc/`; release 1.2's RTL, whose 21 bench tests in 12 runs, unit
benches, gather latency and level step checks, formal proofs, four-state
reset check, coverage and mutants pass (runs/025, runs/027); release 1.0's layout, with every layout,
electrical and functional sign-off group but `slack` passing, its own
checks and its hand-off views read back with no difference (runs/023).

Open:

- SIGNOFF PASS. Run 028's final database misses setup by 40.5 ps at SS
  and has 146 slew misses on the final stage's extraction, against
  -17.2 ps read by the threshold swap on the ECO's extraction. A second
  ECO round, then the sign-off command, the hand-off views and the own
  checks remain. `signoff/pending` lists `slack`.
- Release 1.2's netlist places worse than run 026's (-160.8 against
  -75.5 ps at global placement, -11.8 against -3.6 ns after the trees),
  and the clock arrivals on global-route parasitics spread more than
  the tree stage measured (92 ps between two flops of one insert lane).
- The placed design fills 58% of the core that was fixed at RTL freeze
  for 50%, so our floorplan checks accept up to 58%.
- The sign-off command counts two mutants as survivors: the clock-gate
  enable of a level-1 write queue slot without its `!slot_valid` term
  (24), and the level-3 memory enabled in idle cycles (105). `make
  formal` proves that neither changes an output (runs/027), but the
  command's own prover gives up on them. Mutants 21 and 23, which slowed
  searches in lanes 5 and 4, fail the bench's `searches` test since
  7935eaf.
- A move down between skip-list levels waits up to 28 cycles for the lane
  that holds the level below (review row M16). Steps along a level take 2.
- The bench takes about 108 s, over the 40 s that the sign-off command
  asks for all runs together.
- Before layout, `scripts/unit_timing` gives the free list 113.9 ps and the
  crossbar 128.8 ps of slack, under its 150 ps margin.
- The shuffled train of one datagram at line rate loses all 64 fragments
  (review row S5, planned for release 2.0 in `doc/release_2_0.rst`, design
  review rows P1 to P8).
- The fakeram macros are empty boxes with a typical timing view only, so
  figures through them are estimates.
- The workload's insert interval is 3.965 to 3.980 cycles against 4 over
  31 starts of the level draw (review row S12).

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
