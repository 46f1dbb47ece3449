# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Routed layout of run 018](doc/layout_route.png)

The picture is the final GDS of run 018 (M2 to M7), drawn by
`scripts/gds_picture.py`: banks on the north and south edges, context
memories west, level and link memories east, logic in the middle band, the
reserved M7 bands as empty columns. Figures below come from the commits and
runs that each row names.

## Status

The RTL was frozen at commit 7ac681c, with the outline fixed at commit
06889f0: a core of 439.27 x 292.85 um and a die of 443.59 x 297.17 um (50%
starting utilization at 1.5:1). Two changes after the freeze, each with its
reason from a report, are in the sources: the egress registers load on an
enable instead of a clock gate (runs/013), and synthesis keeps the RTL's
register names, which the `rtl` check needs (runs/014). The locked limits
now carry the size planned at freeze, 172,000 cells (ceiling 344,000),
which replaced the first estimate of about 50,000, and the die area as a
goal.

The design is not signed off. The last sign-off run is run 018's, on its
final database, started with every group: the route converged with no
router violation, and `drc`, `lvs`, `grid`, `size`, `power`, the timing
groups' constraint checks (`clocks`, `sdc`, `constrained`, `exceptions`,
`crossings`) and every functional group pass. `slack` and `electrical` fail
on items under their `signoff/pending` rows. `ir`, `macros`, `routing` and
`goals` had not ended when this state landed (the run takes about three
hours), so they are not judged in that run; a separate `--only ir` run on
the same database passed `ir`: static drop 1.97% on `VDD` and 1.39% on
`VSS`. The one
timing miss at every corner and mode is the `rst_n` input into the core
reset's first stage (setup -49.8 ps, hold -36.3 ps at SS), whose 900 ps
budget from the limits' catch-all port entry leaves no window at this
clock insertion (runs/018); besides it, 25 setup endpoints miss by up to
15.4 ps at SS in `func` and two hold endpoints by 2.5 ps in all at FF. Slew
breaks the limit on 149 pins of 15 nets at SS, the worst a tie net that
spans the die (1.995 ns). Run 018's final database was built by the flow
at commit 4a6d912 through detailed routing and by the final stage at
commit 4f32a24 (`make final`, which takes the routed database while the
post-route ECO stage is open); `make final` at 4f32a24 gives the same
netlist, DEF and SPEF again.

Since run 018, the clock-tree stage was reworked (runs/019): on run 018's
placement our check now passes, with skew 28.2 ps at SS and 17.9 ps at FF
and every SRAM clock 47.4 to 67.2 ps ahead at FF. That tree has not been
routed, so `main` no longer rebuilds run 018's figures; commit 4f32a24 does.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze, corrected from the first estimate of about 50,000 (ceiling 344,000, size bar 516,000) | 171,632 by the size check (sign-off, run 018), 188,470 after placement and 209,098 in the final database with the tree, repair and hold buffers (run 018); 266,196 at the first synthesis with `BANKS` = 8, 273,081 at 12 | runs/018, runs/001 |
| Outline | 1.5:1 at 50% | core 439.27 x 292.85 um, 50.41% at the floorplan by our check | runs/018 |
| Bank count | 8 to 14 | 8 | runs/001 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, commit 06889f0 |
| Insert interval | 4 cycles at most | 3.965 cycles | bench `workload`, commit 06889f0 |
| Egress gaps | 0 | 0 | bench `workload`, commit 06889f0 |
| Fragments lost | 0 | 0 | bench `workload`, commit 06889f0 |
| Gather read latency | 8 cycles at most, whichever bank | 4 cycles on each of the 8 banks, each bank's own SRAM seen read | `tests/latency/gather_latency.sh`, commit 27e89ae |
| Level step | 2 cycles at most | 2 cycles, every level | `tests/latency/level_step.sh`, commit 7ac681c |
| Setup slack after placement, SS | -50 ps or better | +0.8 ps, 0 failing endpoints (placement parasitics, ideal clocks) | runs/018 |
| SLVT | 28% at most | 3.81% of run 018's final database (our check), most of it the SLVT clock cells | runs/018 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.45% of branches | CI rehearsal, commit 06889f0 |
| Mutants | pass | 29 of 30, 18 of 20 in control logic; the three survivors proved to change no output (`make formal`) | `--only mutants` at commit 6595d43, proofs at commit 185fdc9 (runs/005) |
| Scan | 8 balanced chains; a shift flushes every chain | 8 chains of 6,634 and 6,635 flops (53,073 scan flops), every scan enable on `scan_en` (our check on the final database); shift simulation of the final database passes (6,891 cycles), and fails on a swapped and a cut chain (runs/015) | runs/018 |
| Clock tree | built, SRAM clocks ahead, port registers at the mean | run 018 by our check: clk insertion 422.8 / 463.5 / 504.2 ps at SS (run 015: 752.0 / 800.7 / 868.0), 5,736 tree buffers (about 14,000), skew 81.4 ps at SS and 45.0 ps at FF (50 aimed at), 6 of 17 SRAM clocks 40 to 80 ps ahead at FF; the reworked stage on run 018's placement, not yet routed: 423.1 / 436.4 / 451.3 ps, skew 28.2 and 17.9 ps, 17 of 17 SRAM clocks 47.4 to 67.2 ps ahead, 7,428 tree buffers | runs/018, runs/019 |
| Static drop | 3% per rail | run 018's final database: `VDD` 1.97%, `VSS` 1.39% (`signoff run --only ir`, PASS); the grid on run 015's database: `VDD` 1.96%, `VSS` 1.38% (run 015's own grid: 4.19% and 1.76%) | runs/018, runs/016 |
| Routing and GDS | M1 to M7, M7 bands blocked, no violation | run 018: global route without overflow (2.85 m), detailed routing converged in 5 rounds with no violation, no antenna violation, no unrouted net, signals on M1 to M7 with none in a band; M7 use 2,521 of the 4,608 allocated tracks (54.7%, our check by track); `drc` and `lvs` pass | runs/018 |
| Timing after routing, SS and FF | no negative slack | run 018 by sign-off: `func` setup at SS -49.8 ps on `rst_n` and 25 other endpoints by up to 15.4 ps (-185.5 ps in all); hold -36.3 ps on `rst_n` at SS, -28.8 at TT and -26.6 at FF, where two more endpoints miss by 2.5 ps in all; `shift` setup passes at every corner; run 015 read -122.2 ps setup and -99.1 ps hold at SS | runs/018 |
| Shuffled train (listed limit) | optional scenario | `shuffled_train_lost` 64 of 64: 24 fragments dropped for a full insert queue, so the datagram never completes | bench `train`, commit 7049e8d |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | built from run 018's final database by `make handoff FINAL_GIVEN=1` and read back by `make handoff-check`: every view agrees, and one difference stays, the SDC view's reference register for `clk` 5.1 ps after the mean at FF (5 ps allowed) | runs/018 |
| Sign-off | SIGNOFF PASS | not reached; run 018 (cut before its end): 21 groups pass, `drc` fails only on its stale pending row (since removed), `slack` and `electrical` open under their pending rows, `ir` passes in a run of its own, `macros`, `routing` and `goals` not yet judged; run 015: SIGNOFF FAIL | runs/018, runs/015 |

What is closed:

* the specification (`doc/interface.rst`), the design plan (`doc/plan.rst`),
  the unit interfaces with each buffer's size and reason (`doc/units.rst`),
  the review table (`doc/design_review.rst`, R1 to R11 and S1 to S11) and
  the integration notes (`doc/integration.rst`);
* the whole RTL at full size, every memory behind a wrapper, frozen at commit
  7ac681c after the rework for placed timing (runs/012), with the two later
  changes above;
* the reference model (`model/`) and the top-level bench (`tests/bench/`):
  all 12 runs pass, the workload's four figures within the locked goals, and
  the `train` run prints what the shuffled train loses;
* coverage and mutants in CI, both passing, and proofs that the three
  mutants that the sign-off check leaves are equivalent (`make formal`,
  runs/005);
* the gather latency of every bank and the level step (4 and 2 cycles),
  each shown failing on a broken copy, the latency check also on a copy that
  leaves two banks unread;
* the four-state reset check (`make reset-check`): passes at commit 14a51b4
  and fails on its bad input;
* placement within the timing mark: +0.8 ps at SS with ideal clocks in run
  018 (+1.2 ps in run 015);
* the clock tree's causes found and its plan written (doc/plan.rst, "Clock
  trees"): clock pins at the middle of the north edge, clock gates split
  into copies at their registers, one tree per clock, taps built as buffer
  chains; insertion at SS down from about 800 to about 460 ps and tree
  buffers from about 14,000 to 5,736 (runs/018); the reworked stage meets
  our check's skew and SRAM targets on run 018's placement (runs/019);
* detailed routing to convergence: no router violation after 5 rounds, and
  sign-off's `drc` and `lvs` pass on run 018's final database (runs/018);
* the hand-off views from run 018's final database, read back in fresh
  sessions by `make handoff-check` with one difference left (below), which fails on a broken
  LEF (`make handoff-check-demo`, runs/017);
* the scan shift simulation (8 chains, 6,891 cycles) and every own check
  but the clock tree's on run 018's final database;
* the project's own checks (`scripts/signoff.mk`, each shown failing on a
  bad input in `tests/scripts/run` and `tests/flow/run`): utilization, SLVT
  share, scan chain balance and scan enables, M7 use by track, the LEF's M7
  bands, the routing layers (M1 to M7, none in a reserved band) and the
  clock tree;
* CI (`make ci`), with its three parts side by side: CI's own machine
  passed commit 4a6d912 in 875 s (14 min 35 s), and a fresh clone of
  commit 2ad0e31 with an empty home passed in 17 min 34 s on 5 cores.

What is open, with the reason in `signoff/pending`, `runs/` and
`doc/design_review.rst`:

* the post-route ECO stage (`make eco`, `ECO=1`): its repair on extracted
  parasitics left only `rst_n` missing setup and hold, but its route of the
  touched nets stalled at 1,164 router violations, so the final database
  does not use it. The tie and slew repair added to it afterwards has not
  run (runs/018);
* timing after routing: besides `rst_n`, 25 setup endpoints at SS in
  `func` (up to 15.4 ps) and two hold endpoints at FF (2.5 ps in all), which
  the ECO stage would repair once its route converges;
* slew over the limit on 149 pins of 15 nets at SS: a tie net that spans
  the die, scan-enable branches to the clock-gate copies and four weak scan
  flop outputs, seen only on the routed parasitics (runs/018);
* the `rst_n` input: with the 900 ps budget of the limits' catch-all port
  entry on the 1.0 ns clock, setup and hold can both pass only with under
  about 100 ps of clock insertion (runs/018). The requirements give 900 ps
  to the AXI4-Lite and scan ports only, so we list the entry as misstating
  them for `rst_n`;
* the clock tree of a routed database against our check: run 018's skew is
  81.4 ps at SS and 45.0 ps at FF, with 11 SRAM clocks outside 40 to 80 ps
  of lead at FF; the reworked stage that meets the targets (runs/019) has
  not been taken through routing, and its setup repair after the tree left
  more misses between flops (-13.5 ns against -9.5 ns in all);
* the SDC view's reference register for `clk` sits 5.1 ps after the mean
  arrival at FF, past the 5 ps that the read-back allows; it is picked at
  SS and must suit all three corners;
* sign-off's `macros`, `routing` and `goals` on run 018 (cut by the end of
  the session), and `--release`;
* `make signoff` has not run from a clean checkout, and no release has been
  made;
* the sign-off check's own count of mutants stays at 29 of 30 and 18 of 20:
  its prover gives up on the three survivors at this size. Our proofs
  (`make formal`, 20 minutes, not in CI) show each to change no output after
  reset, on a behavioural model of the level memories and in the func mode
  only (runs/005);
* the shuffled train of one datagram at line rate loses all 64 fragments
  (review row S5); the fix, searches of one datagram following each other,
  is a change to the insert engine;

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

The test command, as CI runs it:

    make ci

It runs the bench, coverage and mutants through `signoff run
signoff/fru.toml --only lock,design,bench,coverage,mutants`, the model's
self-tests, the check that the committed cases are up to date, the two
latency measurements with their broken copies, and the flow through global
placement (`make flow-ci`, without the timing-driven passes), which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, then runs `signoff run --early` on the
placed database and `scripts/check_floorplan`, those three side by side.
The sign-off groups, the own checks and the flow run side by side on shares
of `NUM_CORES` (12 in CI): a third for the flow, one core for the own checks
and the rest for the sign-off groups. Each part's log is kept in `build/ci/`
and printed when the part ends, and `make ci` fails naming every part that
failed. CI's own machine passed commit 4a6d912 in 875 s. On 26 December
2026 a fresh clone of commit 14a51b4, with an empty home and held to 5
cores by `taskset` beside a sign-off run, passed in 20 min 48 s (commit
2ad0e31 on 5 cores beside a flow run: 17 min 34 s). Later commits change
only records and documents.

| Part | Cores | Time |
| --- | --- | --- |
| `ci-function` | 3 | 14 min 1 s, nearly all of it mutants |
| `ci-own` | 1 | 2 min 20 s |
| `flow-ci` | 1 | 20 min 48 s |

Other targets: `make bench` (all bench runs with Verilator), `make bench-one
TEST=name`, `make synth`, `make floorplan`, `make place-global`, `make place`,
`make place-repair`, `make place-resize`, `make cts`, `make route-global`,
`make route`, `make final`, `make handoff` (the views for the chip; `FINAL_GIVEN=1` takes a final database
already built), `make handoff-check` (each view read back, runs/017) and `make
handoff-check-demo` (its bad input), `make signoff` (every stage to GDS,
the hand-off views, the full sign-off run and the own checks; hours), `make early`, `make
check-floorplan`, `make reset-check`, `make formal` (the proofs of the mutant survivors, 20 minutes), `make signoff-own` (the project's own
checks), `make signoff-own-tests` (each own check on its bad input) and
`tests/scan/run` (the scan shift simulation of a placed database). Unit
benches are in `tests/unit/<unit>/`. `build/` holds every output and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow and its settings |
| `scripts/` | own checks of the placed design |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `model/` | reference model |
| `tests/` | bench, cases and their generators, unit benches, latency and reset checks |
| `sim/` | simulation models of the macros and the clock gate |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | table of runs and their records |
