# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Routed layout of run 015](doc/layout_route.png)

The picture is the GDS of run 015 (M2 to M7), drawn by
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

The last full sign-off run is run 015's (commit c46c3a6): SIGNOFF FAIL, 21
checks pass, and `slack`, `electrical`, `routing`, `drc`, `lvs` and `ir`
fail, each in `signoff/pending` with its figure. Since then the clock tree
has been rebuilt from a written plan (runs/018), the power grid redesigned
for the drop limit (runs/016), repair on global-route parasitics and a
post-route ECO stage (`make eco`) added to the flow, and the hand-off views
rebuilt and read back (runs/017). Run 018 took the current flow from
synthesis through the new tree to global routing with repair on its
parasitics: no overflow, setup -50.0 ps at SS with 6 failing endpoints
(total -62 ps), all but the `rst_n` input within 4.7 ps, hold -39.2 ps on
`rst_n` alone. Its detailed routing was not finished, so none of the
failing checks has been judged again. The design is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze, corrected from the first estimate of about 50,000 (ceiling 344,000, size bar 516,000) | 171,649 without buffers and ties at synthesis (171,630 by the size check), 188,470 after placement (run 018), 220,792 after the trees and repair in run 015 (266,196 at the first synthesis with `BANKS` = 8, 273,081 at 12) | runs/018, runs/015, runs/001 |
| Outline | 1.5:1 at 50% | core 439.27 x 292.85 um, 50.41% at the floorplan by our check | runs/018 |
| Bank count | 8 to 14 | 8 | runs/001 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, commit 06889f0 |
| Insert interval | 4 cycles at most | 3.965 cycles | bench `workload`, commit 06889f0 |
| Egress gaps | 0 | 0 | bench `workload`, commit 06889f0 |
| Fragments lost | 0 | 0 | bench `workload`, commit 06889f0 |
| Gather read latency | 8 cycles at most, whichever bank | 4 cycles on each of the 8 banks, each bank's own SRAM seen read | `tests/latency/gather_latency.sh`, commit 27e89ae |
| Level step | 2 cycles at most | 2 cycles, every level | `tests/latency/level_step.sh`, commit 7ac681c |
| Setup slack after placement, SS | -50 ps or better | +0.8 ps, 0 failing endpoints (placement parasitics, ideal clocks) | runs/018 |
| SLVT | 28% at most | 0.94% of run 015's final database (our check); 3.6% after run 018's tree, whose clock cells are SLVT | runs/015, runs/018 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.45% of branches | CI rehearsal, commit 06889f0 |
| Mutants | pass | 29 of 30, 18 of 20 in control logic; the three survivors proved to change no output (`make formal`) | `--only mutants` at commit 6595d43, proofs at commit 185fdc9 (runs/005) |
| Scan | 8 balanced chains; a shift flushes every chain | 8 chains of 6,634 and 6,635 flops, every scan enable on `scan_en` (our check on the final database); shift simulation of the final database passes (6,891 cycles), and fails on a swapped and a cut chain | runs/015 |
| Clock tree | built, SRAM clocks ahead, port registers at the mean | by our check after run 018's tree: clk insertion 421.9 / 462.6 / 502.3 ps at SS (run 015: 752.0 / 800.7 / 868.0), 5,736 tree buffers (about 14,000), skew 80.4 ps at SS and 44.1 ps at FF (116.0 and 82.2; 50 aimed at); 6 of 17 SRAM clocks lead the flops by 40 to 80 ps at FF, 10 by 80.7 to 94.7 and one by 37.0 | runs/018 |
| Static drop | 3% per rail | new grid on run 015's database: VDD 1.96%, VSS 1.38% (sign-off's `ir`); run 015's own grid read 4.19% and 1.76% | runs/016 |
| Routing and GDS | M1 to M7, M7 bands blocked, no violation | run 015: global route without overflow (2.82 m); detailed routing stopped after 2 rounds with 18,483 violations, no antenna violation, no unrouted net; M7 bands empty, 27.9% of the allocated M7 tracks used; GDS streamed | runs/015 |
| Timing after routing, SS and FF | no negative slack | run 015: SS setup -122.2 ps (total -50.7 ns), hold -113.3 ps; FF setup -22.3 ps, hold -50.1 ps (flow's final report, kit's extraction rules) | runs/015 |
| Shuffled train (listed limit) | optional scenario | `shuffled_train_lost` 64 of 64: 24 fragments dropped for a full insert queue, so the datagram never completes | bench `train`, commit 7049e8d |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | built from run 015's database and read back by `make handoff-check` without a difference | runs/017 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 015: 21 checks pass (among them rtl, equiv, gatesim, clocks, sdc, constrained, crossings, goals); slack, electrical, routing, drc, lvs and ir fail | runs/015 |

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
* the four-state reset check (`make reset-check`): passes at commit c46c3a6
  and fails on its bad input;
* placement within the timing mark: +0.8 ps at SS with ideal clocks in run
  018 (+1.2 ps in run 015);
* the clock tree's causes found and its plan written (doc/plan.rst, "Clock
  trees"): clock pins at the middle of the north edge, clock gates split
  into copies at their registers, one tree per clock, taps built as buffer
  chains; insertion at SS down from about 800 to about 460 ps and tree
  buffers from about 14,000 to 5,736 (runs/018);
* the power grid: VDD 1.96% and VSS 1.38% on run 015's database with the
  new grid, with its derivation in the plan (runs/016);
* the hand-off views from run 015's database, read back in fresh sessions
  by `make handoff-check` without a difference, which fails on a broken LEF
  (`make handoff-check-demo`, runs/017);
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

* a routed database of the current flow. Run 018 stopped after global
  routing (saved in the build cache); detailed routing to convergence, the
  post-route ECO stage and the sign-off run with the new tree and grid are
  still to run. Run 015's route stopped after two rounds with 18,483 violations, so
  its routing, DRC and LVS results are those of an unfinished route;
* timing after routing: run 015 missed setup by 122.2 ps at SS and hold by
  113.3 ps, and had 157 slew pins at SS; the new repair stages have not yet
  run on a routed database of the new tree;
* the `rst_n` input: with the 900 ps budget of the limits' catch-all port
  entry on the 1.0 ns clock, setup and hold can both pass only with under
  about 100 ps of clock insertion (runs/018). The requirements give 900 ps
  to the AXI4-Lite and scan ports only, so we list the entry as misstating
  them for `rst_n`;
* the clock tree against our check: skew 80.4 ps at SS (44.1 at FF) against
  50, and 11 SRAM clocks outside 40 to 80 ps of lead at FF, since the flow
  aims its taps with its own measure (midway between early and late at FF,
  without derates) while the check reads early arrivals with the derates;
* the static drop of the whole flow with the new grid, which no routed
  database has yet given;
* `make signoff` has not run from a clean checkout;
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
failed. On 26 December 2026 a fresh clone of commit 2ad0e31, with an empty
home and held to 5 cores by `taskset` beside a flow run, passed in 17 min
34 s (commit 967cc02 on 6 cores: 15 min 36 s). Later commits change only
records and this file.

| Part | Cores | Time |
| --- | --- | --- |
| `ci-function` | 3 | 13 min 27 s, nearly all of it mutants |
| `ci-own` | 1 | 2 min 0 s |
| `flow-ci` | 1 | 17 min 34 s |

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
