# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks) on a die of
443.59 x 297.17 um.

![Layout of run 030](doc/layout.png)

Run 030's final database (`make picture`): SRAM macros in red, logic in
blue, the reserved M7 bands marked in yellow above and below the die. The
banks sit on the north and south edges, the context memories west and the
level and link memories east. The routed layout of the same run is in
`doc/layout_route.png`.

## Status

The design is not signed off. Release 1.2 mends, in the RTL and the
constraints, ten faults that simulation at the ports found in release
1.1 (runs/025): a descriptor given to two nodes, a context left by a
dropped new key, `ENABLE` sampled twice, pass-through packets out of
order, padded pass-through packets dropped, the link memory short of its
requesters at line rate, completions faster than the gather, two live keys
of one signature, out-of-order inserts of many datagrams, and `scan_en`
timed in no mode. Before its layout, three more faults of the same causes
were mended (runs/029): idle cycles inside packets once cells come from
the free lists (the link memory's walk and chase cycles now alternate),
more than eight live keys of one set and signature (each context keeps
its key's whole fold, and a header reads all its candidates), and
out-of-order inserts of many datagrams (the search lanes take level slots,
and two searches of one datagram can run at once). Each fault has a bench
test that fails on the RTL before its mend. After run 030's layout, two
more faults were mended (review rows P4 and P6, runs/031): a padding pop
that admission saw two cycles late, so that cells could be handed out
twice, and idle cycles inside datagrams drained from free lists of
one-cell runs. A third, searches too slow for long shuffled lists (row
P5), is not mended in the RTL. A change that mends it for all but 4 of 200
random orders tried (runs/033) adds 1,613 um2 of cells, which takes the
floorplan's utilization to 58.5%, over the 58% band that CI holds the
placed design to, so it is kept as a patch at ac140a9
(`runs/033-search-rate.patch`). The test `longlists` fails and is not one
of the sign-off bench runs. Two faults that cost only idle cycles are open
too: cut IPv4 datagrams of more than 64 fragments drained from one-cell
runs (row P6, test `cutruns`, which fails) and pass-through packets
meeting a nearly full writer buffer (row P7, no test). All 12 sign-off
bench runs pass (26 tests, CI rehearsal of aaa2cad).

The last complete layout is run 030, from synthesis at c4ae071 (221,041
cells), laid out to a final GDS and through `make signoff` (runs/030),
before the mends of rows P4 and P6. Run 031, of the RTL with them and the
flow's new route margins, reached global route and was stopped there
(runs/031), so no layout of the present RTL exists. Run 034 laid the same
RTL out again to global route to read its paths (runs/034).
On run 030, the sign-off command (`--record`) gave no verdict: the session ended while its `routing` group was still checking windows of the layout, some of which held router markers that the group was checking again, and before `levels`, `goals`, `faults` and `record` reported, so `runs/signoff.csv` was not written. Of the groups that reported, 24 pass, three have nothing to judge, and one fails: `electrical`: 101
pins over the slew limit at SS (0.32 ns), up to 0.718 ns on the
lookup's refused-key registers, which `signoff/pending` did not list
when the run started and lists now. `slack` is open: setup misses by
38.2 ps at SS over 10 endpoints (TNS -121.5 ps), and hold by 9.6 ps at
FF on one scan path. The other groups pass, DRC and LVS among them. The
hand-off views were rebuilt, each corner's timing view in a session of
its own, and read back with no difference; the scan shift, reset and
latency checks pass. The own checks fail on one target: the final core
is 62.9% used, over the floorplan check's band of 45% to 58%.
No ECO or metal-change script of an earlier layout stands outside the
flow: the ECO is a stage of it. Run 028, of the RTL before the last three
mends, ran to a final GDS too (runs/028).

The layout rows of the table below are run 030's and its `make signoff`
at a707e7b (the command with `--record`, stopped before its end); the
function rows come from the CI rehearsal of aaa2cad, whose RTL is the present one. Release 1.0
(run 023, and `make signoff` on a clean checkout of its tag, runs/022)
remains the last layout whose only failing sign-off group was `slack`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze (size bar 516,000) | 171,632 at release 1.0; release 1.2 synthesizes to 221,041 (size group passes) | 023; 030 |
| Die area | 131,824 um2 at most | 131,822 um2; release 1.2 fills 57.2% of the core at its floorplan and 62.9% in its final database, over the floorplan check's band of 45% to 58% | 030 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, CI rehearsal of aaa2cad |
| Insert interval | 4 cycles at most | 3.974 cycles | bench `workload`, CI rehearsal of aaa2cad |
| Egress gaps | 0 | 0 | bench `workload`, CI rehearsal of aaa2cad |
| Fragments lost | 0 | 0 | bench `workload`, CI rehearsal of aaa2cad |
| Gather read latency | 8 cycles at most | 4 cycles on each of 8 banks | `tests/latency`, CI rehearsal of aaa2cad |
| Level step | 2 cycles at most | 2 cycles along every level (804, 311, 125 and 58 steps on levels 0 to 3); a move down waits up to 43, 14 and 7 cycles on levels 1 to 3 (review row M16) | `tests/latency`, CI rehearsal of aaa2cad |
| Setup slack, SS / TT / FF | 0 or better | -38.2 / +109.5 / +153.0 ps (10 endpoints miss at SS, TNS -121.5 ps) | 030 |
| Hold slack, SS / TT / FF | 0 or better | +12.2 / +11.2 / -9.6 ps (one scan path at FF) | 030 |
| Slew, capacitance, fanout | within the kit's limits | slew fails: 101 / 68 / 70 pins over 0.32 ns at SS / TT / FF, up to 0.718 ns; capacitance passes | 030 |
| Clock tree | skew 50 ps at most, SRAM clocks 40 ps ahead at FF | skew 30.4 ps at SS, 28.0 ps at FF; insertion 442.6 to 473.0 ps at SS (SRAM clocks' lead not measured in this run) | 030 clock tree stage (our check) |
| Port-register skew, clock slew | limits' bars | `clocks` group passes | 030 |
| Static drop | 3% per rail | `VDD` 1.98%, `VSS` 1.40% | 030 |
| Power | estimate | `power` group passes for run 030, whose figure was not written out before the run stopped; 193.3 mW at release 1.0 | 030; 023 |
| SLVT share | 28% at most | 6.91% of 275,630 cells | 030 (our check) |
| Routing | M1 to M7, bands clear | 277,122 routed signal nets on M1 to M7, none with wires in the M7 bands (our check); the router ended with 0 markers; the command's `routing` group had not ended | 030 |
| DRC, LVS | no class beyond a stock block's | pass | 030 |
| Scan | 8 balanced chains, shift passes | 8 chains of 8,377 and 8,378 flops, shift simulation passes (8,634 cycles) | 030 |
| Coverage | 90% of lines and branches | 99.73% of lines, 99.41% of branches | sign-off command, CI rehearsal of aaa2cad |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | sign-off command, CI rehearsal of aaa2cad |
| Sign-off | SIGNOFF PASS | no verdict (stopped in `routing`); `electrical` fails, `slack` open, 24 groups pass | 030 |

Closed: the specification, plan, review (rows up to M26, P1 to P7) and
integration notes in `doc/`; release 1.2's RTL as a function, apart from rows P5 to P7, whose 26
bench tests in 12 runs, unit benches, gather latency and level step
checks, coverage and the mutants group pass (runs/029, CI rehearsal of
aaa2cad), and `make formal` proves the level slots and the claim rules
(13 runs at f915181, and again at 210f452); release
1.0's layout, with every layout, electrical and functional sign-off group
but `slack` passing, its own checks and its hand-off views read back with
no difference (runs/023); release 1.2's hand-off views rebuilt from run
030's final database and read back with no difference, and its scan
shift, reset and latency checks on that database (runs/030). CI
rehearsal of aaa2cad in a fresh clone with an empty home: every part
passes in 19 min 26 s (runs/ci-rehearsals.rst).

Open:

- Release 1.2's layout of the present RTL, with the mends of review rows
  P4 and P6, and the timing of `scan_en` in the shift mode on a layout:
  no layout of the present RTL has finished, and the last finished one is
  run 030 (synthesis at c4ae071). Runs 031 and 034 reached global route.
  The -437.9 ps before its repair is the unrepaired enable net of 31
  copies of the crossbar's parking clock gate, which the route stage's
  electrical repair buffers (runs/034). The flow's second ECO round
  (`5_eco_fix`) has not yet completed on any database.
- Long shuffled lists (review row P5): 7 or 8 IPv6 datagrams of 60
  shuffled 104-byte fragments in turn at 200 Gb/s lose fragments as
  `DROP_QUEUE_FULL`. The test `longlists` fails (`make bench-one
  TEST=longlists`) and is left out of the sign-off bench runs. The mend
  of runs/033 passes it and loses fragments in 4 of 200 further random
  orders, but its area takes the floorplan to 58.5%, over the 58% band,
  so it is a patch at ac140a9 and not in the RTL. The earlier, partial
  change of runs/032 is a patch at d2f856d.
- IPv4 datagrams of more than 64 fragments (`FRAGMENT_LIMIT` raised) with
  a cut or split fragment, drained from free lists of one-cell runs, leave
  with idle cycles inside (review row P6, a Limits entry). The test
  `cutruns` fails (three of eight 96-fragment datagrams with 11 to 32 idle
  cycles) and is not a sign-off bench run.
- An idle cycle inside a pass-through packet whose third read meets both
  parked words on its bank pair while the writer's beat buffer holds 18
  or more beats (review row P7), about once in forty random runs of 300
  datagrams. Not mended, and no bench test reproduces it.
- Utilization: the present RTL's floorplan reads 57.3%, and its
  timing-driven global placement 59.3% (run 034), over the floorplan
  check's 58% band. CI places without timing-driven buffering and its
  check passes.
- SIGNOFF PASS. Release 1.2's layout (run 030, from synthesis at
  c4ae071) has 101 slew misses at SS on the lookup's refused-key
  registers and their compare logic, misses setup by 38.2 ps at SS and
  hold by 9.6 ps at FF on one scan path (`signoff/pending`: `slack`,
  `electrical`). The ECO's route of every net from its guides took setup
  from -77.9 to -132.1 ps, and no stage repairs the slew misses that
  route leaves (runs/030). The sign-off command's `routing`, `levels`,
  `goals`, `faults` and `record` groups did not report before the run
  stopped, and `runs/signoff.csv` still holds release 1.0's figures.
- The final core is 62.9% used, over the floorplan check's band of 45%
  to 58% (`make signoff`'s own checks fail on it alone).
- Mutants: survivors 26 (a level-2 write queue slot's clock-gate enable
  without its `!slot_valid` term) and 106 (the level-3 memory enabled in
  idle cycles) change no output, as `make formal`'s claim proofs and
  idle-read miters show on the current engine, but they stay survivors
  of the sign-off command. Mutants 0, 23 and 25 are caught only by the
  `searches` test's latency limits, and mutants 3, 11 and 107 by
  scenarios whose timing the bench cannot confirm from the ports, so a
  later RTL change can leave them passing without reaching the drawn case.
- The lookup still writes the 32 low key bits of an IPv6 key (`key_rest`)
  into bank C, where nothing reads them now that contexts match by fold
  tags and the key.
- The three mends of runs/029 change the architecture and were not
  reviewed apart from their design (review rows P1 to P3).
- A move down between skip-list levels waits up to 43 cycles for its
  slot (review row M16). Steps along a level take 2.
- The `searches` test's limits are one cycle over the design's own
  latency, not a figure of the specification.
- The bench takes about 160 s (159.4 s at 210f452 beside a layout run),
  over the 40 s that the sign-off command asks for all runs together.
- The mends of rows P4 and P6 were laid out only to global route (runs
  031 and 034: -3.9 ps after placement, -82.9 ps after the clock tree
  stage at SS). The padding pop test's
  window is a cycle wide and depends on the bench's timing, and the
  14-bank case was run only in scratch copies. The release-start gate of
  4 queued releases was chosen by simulation.
- Before layout, `scripts/unit_timing` gives the free list 117.0 ps, the
  crossbar 128.8 ps and the insert engine 49.0 ps (port path) and 59.7 ps
  (between registers) of slack, under its 150 ps margin.
- The shuffled train of one datagram at line rate loses all 64 fragments
  (review row S5, planned for release 2.0 in `doc/release_2_0.rst`).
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
