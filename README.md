# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Routed layout of run 023](doc/layout_route.png)

The picture is the final GDS of run 023 (M2 to M7), drawn by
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

The design is not signed off. Release 1.0 is run 023's final database:
run 021's reworked clock tree, detailed route and post-route ECO, with a
threshold swap of 6 cells after the ECO that met the last endpoint besides
`rst_n` (runs/023). `signoff run signoff/fru.toml --release` on it gave
SIGNOFF FAIL, with 28 groups passing and `slack` failing. Every group that
judges the layout passes (`drc`, `lvs`, `routing`, `grid`, `ir`, `macros`,
`placement`), as do `electrical` (slew, capacitance and fanout at every
corner), the timing groups' constraint checks, `clocks`, `power`, `goals`
and every functional group. The one endpoint that misses is the `rst_n`
input into the core reset's first stage, at every corner and mode (setup
-58.7 ps, hold -35.3 ps at SS). Its 900 ps budget, from the limits'
catch-all port entry, leaves no window at this clock insertion (runs/018).
It stands under its row in `signoff/pending`, which a release run counts
as failed.

Run 023's final database was built by `make eco-vt` and `make final` at
commit c173294 from run 021's ECO database, whose keys equal that
commit's sources, so that commit's `make final` rebuilds it from run 021's
databases. A fresh clone with an empty build folder (commit 9e1ce22,
moved forward to commit 0cd85d3 for the stages after the ECO's repair,
with no stage redone) rebuilt every database of run 023 byte for byte, and
its GDS, SPEF and hand-off views but for the dates that their writers
stamp (runs/022). That clone, checked out at the tag `v1.0`, then ran
`make signoff NUM_CORES=14` from end to end in 4 h 18 min (runs/022):
every stage up to date, the hand-off views written again and equal to
release 1.0's, the sign-off command SIGNOFF OPEN (28 groups pass, its
`record` group finds all 20 figures equal to the tag's
`runs/signoff.csv`, and `slack` is open on `rst_n` alone), and every own
step passing: the own checks, the scan shift simulation, the reset checks
on the RTL and the final netlist with the netlist's bad-input copy, the
gather latency and the level step. The target failed at its end, as it
must without SIGNOFF PASS. The stages before the hand-off views ran in
earlier working sessions of the same clone, at commits whose keys equal
the tag's, since the whole pass takes longer than one session.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze, corrected from the first estimate of about 50,000 (ceiling 344,000, size bar 516,000) | 171,632 by the size check (sign-off, run 023), 188,470 after placement (run 018) and 210,874 in run 023's final database with the tree, repair and hold buffers (our check); 266,196 at the first synthesis with `BANKS` = 8, 273,081 at 12 | runs/023, runs/018, runs/001 |
| Outline | 1.5:1 at 50% | core 439.27 x 292.85 um, 50.41% at the floorplan by our check | runs/023 |
| Bank count | 8 to 14 | 8 | runs/001 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, commit 06889f0 |
| Insert interval | 4 cycles at most | 3.965 cycles | bench `workload`, commit 06889f0 |
| Egress gaps | 0 | 0 | bench `workload`, commit 06889f0 |
| Fragments lost | 0 | 0 | bench `workload`, commit 06889f0 |
| Gather read latency | 8 cycles at most, whichever bank | 4 cycles on each of the 8 banks, each bank's own SRAM seen read | `tests/latency/gather_latency.sh`, commit 27e89ae |
| Level step | 2 cycles at most | 2 cycles, every level | `tests/latency/level_step.sh`, commit 7ac681c |
| Setup slack after placement, SS | -50 ps or better | +0.8 ps, 0 failing endpoints (placement parasitics, ideal clocks; run 021 keeps this placement) | runs/018 |
| SLVT | 28% at most | 5.73% of the cells of run 023's final database (12,082 of 210,874, our check) | runs/023 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.45% of branches | CI rehearsal, commit 06889f0 |
| Mutants | pass | 29 of 30, 18 of 20 in control logic; the three survivors proved to change no output (`make formal`) | `--only mutants` at commit 6595d43, proofs at commit 185fdc9 (runs/005) |
| Scan | 8 balanced chains; a shift flushes every chain | 8 chains of 6,634 and 6,635 flops (53,073 scan flops), every scan enable on `scan_en` (our check on the final database); shift simulation of run 023's final database passes (6,891 cycles), and fails on a swapped and a cut chain (runs/015) | runs/023 |
| Clock tree | built, SRAM clocks ahead, port registers at the mean | run 021, by our check after the tree's hold repair: clk insertion 424.1 / 437.9 / 452.9 ps at SS, skew 28.8 ps at SS and 17.3 ps at FF (50 aimed at), 17 of 17 SRAM clocks 47.8 to 66.4 ps ahead at FF, 7,428 tree buffers on clk and 46 on `axil_clk`; the same figures on run 023's final database; sign-off's `clocks` on run 023's final database: latency 405.0 ps, skew 52.4 ps, port-register skew 20.8 ps at SS, clock slew 46.1 ps at TT (60 ps allowed). Run 018's tree: skew 81.4 and 45.0 ps, 12 misses; run 015: 752.0 / 800.7 / 868.0 ps, about 14,000 tree buffers | runs/023, runs/021, runs/018 |
| Static drop | 3% per rail | run 023's final database, sign-off's `ir`: `VDD` 1.97%, `VSS` 1.39%, both at the level-3 memory (run 015's own grid: 4.19% and 1.76%) | runs/023, runs/016 |
| Routing and GDS | M1 to M7, M7 bands blocked, no violation | run 021: detailed route in 5 rounds and the ECO's route from the guides in 7, each with no router or antenna violation; on run 023's final database, whose wires are run 021's: sign-off's `routing` (0 opens of 212,835 nets, 0 shorts, nothing above M7, 2.37 m), `drc` and `lvs` pass; signals on M1 to M7 with none in a band, M7 use 2,516 of the 4,608 allocated tracks (54.6%, our check by track) | runs/023, runs/021 |
| Timing after routing, SS and FF | no negative slack | run 023 by sign-off: only `rst_n` misses, setup in `func` (-58.7 / -31.2 / -17.4 ps at SS / TT / FF) and hold in both modes (-35.3 / -31.0 / -28.8 ps); every other endpoint passes, the worst by 3.0 ps at SS; `shift` setup passes. Run 021: the same, and one `func` endpoint behind `m_axis_tready` at -7.9 ps; run 020: -50.3 ps with 43 others by up to 24.2 ps; run 015: -122.2 ps setup and -99.1 ps hold at SS | runs/023, runs/021, runs/020 |
| Shuffled train (listed limit) | optional scenario | `shuffled_train_lost` 64 of 64: 24 fragments dropped for a full insert queue, so the datagram never completes | bench `train`, commit 7049e8d |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | release 1.0's, built from run 023's final database by `make handoff FINAL_GIVEN=1` and read back by `make handoff-check` at commit c173294 with no difference; the SDC views' reference register sits within 0.1 ps of the mean at SS, TT and FF in both modes | runs/023 |
| Sign-off | SIGNOFF PASS | not reached; `make signoff` in a clean checkout of the tag `v1.0` (runs/022, the same database): SIGNOFF OPEN, 28 groups pass and `slack` is open on `rst_n` alone, every own step passes; at commit 0cd85d3 with `--record`: SIGNOFF OPEN, 27 groups pass; run 023 with `--release`: SIGNOFF FAIL, 28 groups pass and `slack` fails on `rst_n` alone; run 021: SIGNOFF FAIL on a stale `electrical` pending row, with `slack` open; run 020: SIGNOFF OPEN; run 015: SIGNOFF FAIL | runs/022, runs/023, runs/021, runs/020, runs/015 |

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
  and fails on its bad input, and passes on run 023's final netlist (`make
  reset-check-netlist`) and fails on a copy of it whose read response valid
  flop keeps its unknown start value (`make reset-check-netlist-demo`);
* placement within the timing mark: +0.8 ps at SS with ideal clocks in run
  018 (+1.2 ps in run 015);
* the clock tree, rebuilt from its plan (doc/plan.rst, "Clock trees"):
  clock pins at the middle of the north edge, clock gates split into copies
  at their registers, one tree per clock, taps built as buffer chains, and
  a balancing stage; insertion at SS down from about 800 to about 440 ps,
  skew from 116 to 28.8 ps at SS, every SRAM clock 47.8 to 66.4 ps ahead at
  FF (runs/019, runs/021);
* detailed routing to convergence: no router violation after 5 rounds
  (runs/021, as in runs/018);
* the post-route ECO stage (`make eco`, which `make final` takes): repair on
  extracted parasitics to 30 ps of setup and 90% of the slew limit (tie
  cells at their loads, buffers on nets over the limit, setup and hold at
  both corners), then every signal net drawn again from its guide. On run
  021's route it converged in 7 rounds with no violation and left no slew
  or capacitance miss (runs/021);
* the threshold swap after the ECO (`make eco-vt`, which `make final`
  takes): the cells of paths within 10 ps of setup at SS take their SLVT
  twins, which move no wire. On run 021's ECO database it swapped 6 cells
  and met the last endpoint besides `rst_n` (runs/023);
* sign-off on run 023's final database with `--release`: every group
  passes but `slack`, whose one failing endpoint is `rst_n`, the layout
  groups (`drc`, `lvs`, `routing`, `grid`, `ir`, `macros`, `placement`) and
  `electrical` among them (runs/023);
* release 1.0's hand-off views from run 023's final database, read back in fresh
  sessions by `make handoff-check` with no difference; the read-back fails
  on a moved pin, an obstructed band, a moved supply stripe and SDC views
  referred to registers at either end of the tree
  (`make handoff-check-demo`);
* every own check, the scan shift simulation (8 chains, 6,891 cycles) and
  the four-state reset check on run 023's final database, and again as
  steps of `make signoff` in the clean checkout of the tag, on the
  rebuilt database that equals it (runs/022);
* the project's own checks (`scripts/signoff.mk`, each shown failing on a
  bad input in `tests/scripts/run` and `tests/flow/run`): utilization, SLVT
  share, scan chain balance and scan enables, M7 use by track, the LEF's M7
  bands, the routing layers (M1 to M7, none in a reserved band) and the
  clock tree;
* a clean checkout rebuilds release 1.0's final database: a fresh clone
  with an empty build folder gave every database of run 023 byte for byte,
  from synthesis through the ECO's route, the threshold swap and the final
  stage, and the same GDS, SPEF and hand-off views but for the dates that
  their writers stamp (`scripts/rebuild_compare.py`, runs/022);
* CI (`make ci`), with its three parts side by side: CI's own machine
  passed commit 4a6d912 in 875 s (14 min 35 s), a fresh clone of commit
  ba4df5e with an empty home passed in 14 min 19 s on 12 cores, and a
  fresh clone of commit c173294 in 16 min 47 s beside the release run,
  and one of commit 0cd85d3 in 21 min 39 s on 10 cores beside a final
  stage.

What is open, with the reason in `signoff/pending`, `runs/` and
`doc/design_review.rst`:

* the `rst_n` input: with the 900 ps budget of the limits' catch-all port
  entry on the 1.0 ns clock, setup and hold can both pass only with under
  about 100 ps of clock insertion (runs/018). The requirements give 900 ps
  to the AXI4-Lite and scan ports only, so we list the entry as misstating
  them for `rst_n`. Run 018's shorter tree, the ECO's hold repair of run 020
  and the reworked tree of run 021 each left it at -50 to -59 ps of setup
  and -35 to -37 ps of hold at SS, and it is the reason that the release
  run fails;
* no SIGNOFF PASS, so `make signoff` fails in a clean checkout too: at
  the tag `v1.0` it ran every step, and each passed but the sign-off
  command's (runs/022);
* the sign-off check's own count of mutants stays at 29 of 30 and 18 of 20:
  its prover gives up on the three survivors at this size. Our proofs
  (`make formal`, 20 minutes, not in CI) show each to change no output after
  reset, on a behavioural model of the level memories and in the func mode
  only (runs/005);
* the shuffled train of one datagram at line rate loses all 64 fragments
  (review row S5); the fix, searches of one datagram following each other,
  is a change to the insert engine;

## Release 1.0

Release 1.0 is the tag `v1.0`. Its design sources are those of commit
c173294, from which run 023's final database was built, and its figures
and hand-off views come from run 023 (runs/023). It is handed over not
signed off: `signoff run signoff/fru.toml --release` gave SIGNOFF FAIL on
`slack`, whose one failing endpoint is `rst_n`. Its known limits:

* `rst_n` misses setup by up to 58.7 ps and hold by up to 35.3 ps against
  the 900 ps port budget, so the chip should drive it from a register
  placed at the pin (`doc/integration.rst`, "Port timing");
* the shuffled train of one datagram at line rate loses all 64 fragments
  (`FIGURE shuffled_train_lost` = 64);
* the fakeram macros have no layout in the kit and a typical timing view
  only, so the GDS holds them as empty cells and every path through them
  is timed with a 10% derate on that view;
* `make signoff` in a clean checkout of the tag ran end to end and gave
  the same result (SIGNOFF OPEN on `rst_n`, the recorded figures, the same
  views, every own step passing), but the stages up to the final database
  were built in that clone at commits 9e1ce22 and 0cd85d3, whose keys equal
  the tag's, over earlier working sessions (runs/022).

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
2ad0e31 on 5 cores beside a flow run: 17 min 34 s). A fresh clone of
commit ba4df5e with an empty home, on 12 cores with the machine otherwise
idle, passed in 14 min 19 s (`ci-function` 482 s, `ci-own` 89 s, `flow-ci`
859 s). A fresh clone of commit c173294 with an empty home, on 12 cores
beside the release sign-off run, passed in 16 min 47 s (`ci-function`
550 s, `ci-own` 117 s, `flow-ci` 1008 s). A fresh clone of commit 0cd85d3
with an empty home, held to 10 cores by `taskset` beside a final stage on
4 threads, passed in 21 min 39 s (`ci-function` 628 s, `ci-own` 150 s,
`flow-ci` 1299 s). A fresh clone of commit d9bfb66 with an empty home,
held to 12 cores by `taskset` while the sign-off command's routing group
ran on one core, passed in 12 min 12 s (`ci-function` 484 s, `ci-own`
95 s, `flow-ci` 732 s); the changes after it touch only the README,
`runs/` and a comment in `tests/scan/run`, which CI does not run.

| Part | Cores | Time |
| --- | --- | --- |
| `ci-function` | 3 | 14 min 1 s, nearly all of it mutants |
| `ci-own` | 1 | 2 min 20 s |
| `flow-ci` | 1 | 20 min 48 s |

Other targets: `make bench` (all bench runs with Verilator), `make bench-one
TEST=name`, `make synth`, `make floorplan`, `make place-global`, `make place`,
`make place-repair`, `make place-resize`, `make cts`, `make route-global`,
`make route`, `make eco` (the post-route repair and route), `make rebuild-compare REBUILD_OTHER=folder/flow` (this build's databases against another's, dates aside; `tests/rebuild/run` is its bad inputs), `make eco-vt` (the threshold swap on the ECO's database), `make final` (from the swapped database; `ECO=0` takes the route's), `make handoff` (the views for the chip; `FINAL_GIVEN=1` takes a final database
already built), `make handoff-check` (each view read back, runs/017) and `make
handoff-check-demo` (its bad input), `make signoff` (every stage to GDS,
the hand-off views, the full sign-off run and the own checks; hours), `make early`, `make
check-floorplan`, `make reset-check`, `make reset-check-netlist` (the same check on the final netlist that `tests/scan/run` wrote) and `make reset-check-netlist-demo` (its bad input), `make formal` (the proofs of the mutant survivors, 20 minutes), `make signoff-own` (the project's own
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
