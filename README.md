# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Routed layout of run 020](doc/layout_route.png)

The picture is the final GDS of run 020 (M2 to M7), drawn by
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

The design is not signed off. The last sign-off run is run 020's, on the
final database of the post-route ECO applied to run 018's route:
SIGNOFF OPEN, with 26 groups passing and `slack` and `electrical` open
under their `signoff/pending` rows. Every group that judges the layout
passes (`drc`, `lvs`, `routing`, `grid`, `ir`, `macros`, `placement`), as do
the timing groups' constraint checks, `power`, `goals` and every
functional group. The one miss at every corner and mode is the `rst_n`
input into the core reset's first stage (setup -50.3 ps, hold -36.6 ps at
SS), whose 900 ps budget from the limits' catch-all port entry leaves no
window at this clock insertion (runs/018). Besides it, 43 setup endpoints
at SS miss by up to 24.2 ps, all from `m_axis_tready` into the egress data
registers' load enables, and the nine enables of one clock gate and its
copies break the 320 ps slew limit at SS by at most 0.96 ps. The ECO had
met both and its route from the guides moved them; the repair now works
to margins, which has not yet run (runs/020).

Run 020's final database was built by `make eco` and `make final ECO=1` at
commit f07ef0a (tag `run-020`, branch `r018`): run 018's sources with the
ECO scripts of main, started from run 018's routed database. Main carries
a reworked clock-tree stage (runs/019) that run 020 does not use, and the
ECO's repair to margins (commit 3826e12). That tree passes our check after
its repair (skew 28.8 ps at SS, 17.3 ps at FF) and has been taken through
global routing (runs/021), but its detailed route has not yet completed,
so `main` does not rebuild run 020's database; tag `run-020` does.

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
| SLVT | 28% at most | 3.80% of run 020's final database (our check), most of it the SLVT clock cells | runs/020 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.45% of branches | CI rehearsal, commit 06889f0 |
| Mutants | pass | 29 of 30, 18 of 20 in control logic; the three survivors proved to change no output (`make formal`) | `--only mutants` at commit 6595d43, proofs at commit 185fdc9 (runs/005) |
| Scan | 8 balanced chains; a shift flushes every chain | 8 chains of 6,634 and 6,635 flops (53,073 scan flops), every scan enable on `scan_en` (our check on the final database); shift simulation of run 020's final database passes (6,891 cycles), and fails on a swapped and a cut chain (runs/015) | runs/020 |
| Clock tree | built, SRAM clocks ahead, port registers at the mean | the reworked stage (runs/021, on run 018's placement, after its hold repair, by our check): clk insertion 424.1 / 437.9 / 452.9 ps at SS, skew 28.8 ps at SS and 17.3 ps at FF (50 aimed at), 17 of 17 SRAM clocks 47.8 to 66.4 ps ahead at FF, 7,428 tree buffers on clk and 46 on `axil_clk`; not yet through detailed routing. Run 018's tree, which run 020 keeps: 422.8 / 463.5 / 504.2 ps, skew 81.4 and 45.0 ps, 12 misses (run 015: 752.0 / 800.7 / 868.0 ps, about 14,000 tree buffers) | runs/021, runs/018 |
| Static drop | 3% per rail | run 020's final database, sign-off's `ir`: `VDD` 1.97%, `VSS` 1.39%, both at the level-3 memory (run 015's own grid: 4.19% and 1.76%) | runs/020, runs/016 |
| Routing and GDS | M1 to M7, M7 bands blocked, no violation | run 020: the ECO's route from the guides converged in 6 rounds with no router or antenna violation; sign-off's `routing` (0 opens, 0 shorts, nothing above M7, 2.36 m), `drc` and `lvs` pass; signals on M1 to M7 with none in a band, M7 use 2,528 of the 4,608 allocated tracks (54.9%, our check by track) | runs/020 |
| Timing after routing, SS and FF | no negative slack | run 020 by sign-off: `func` setup at SS -50.3 ps on `rst_n` and 43 endpoints from `m_axis_tready` by up to 24.2 ps (-582.4 ps in all); hold only on `rst_n`, -36.6 / -28.6 / -26.4 ps at SS / TT / FF; setup at TT and FF and `shift` setup pass but for `rst_n`; run 018: -49.8 ps and 25 others by up to 15.4 ps; run 015: -122.2 ps setup and -99.1 ps hold at SS | runs/020, runs/018 |
| Shuffled train (listed limit) | optional scenario | `shuffled_train_lost` 64 of 64: 24 fragments dropped for a full insert queue, so the datagram never completes | bench `train`, commit 7049e8d |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | built from run 020's final database by `make handoff FINAL_GIVEN=1` and read back by `make handoff-check` at commit c86447f with no difference; the SDC views' reference register sits within 0.2 ps of the mean at SS, TT and FF in both modes (run 018's views: 5.1 ps off at FF before commit 9ab342f) | runs/020 |
| Sign-off | SIGNOFF PASS | not reached; run 020: SIGNOFF OPEN, 26 groups pass, `slack` and `electrical` open under their pending rows; run 015: SIGNOFF FAIL | runs/020, runs/015 |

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
* detailed routing to convergence: no router violation after 5 rounds
  (runs/018);
* the post-route ECO stage (`make eco`, which `make final` takes): repair on extracted
  parasitics (tie cells at their loads, buffers on nets over the slew limit,
  setup and hold at both corners), then every signal net drawn again from
  its guide. On run 018's route it converged in 6 rounds with no violation,
  took slew misses from 149 pins to 9 at SS and left hold only on `rst_n`
  (runs/020);
* sign-off's layout groups on run 020's final database: `drc`, `lvs`,
  `routing`, `grid`, `ir`, `macros` and `placement` pass (runs/020);
* the hand-off views from run 020's final database, read back in fresh
  sessions by `make handoff-check` with no difference; the read-back fails
  on a moved pin, an obstructed band, a moved supply stripe and SDC views
  referred to registers at either end of the tree
  (`make handoff-check-demo`);
* every own check but the clock tree's, and the scan shift simulation (8
  chains, 6,891 cycles), on run 020's final database (its tree is run
  018's);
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

* timing after routing: besides `rst_n`, 43 setup endpoints at SS in
  `func`, from `m_axis_tready` into the egress data registers' load enables
  (up to 24.2 ps), which the ECO's repair had met before its route moved
  them. The repair now works to 30 ps of setup and 90% of the slew limit,
  and has not run (runs/020);
* slew over the 320 ps limit at SS on the nine enables of one clock gate
  and its copies, by at most 0.96 ps, for the same reason (runs/020);
* the `rst_n` input: with the 900 ps budget of the limits' catch-all port
  entry on the 1.0 ns clock, setup and hold can both pass only with under
  about 100 ps of clock insertion (runs/018). The requirements give 900 ps
  to the AXI4-Lite and scan ports only, so we list the entry as misstating
  them for `rst_n`;
* the reworked clock tree through detailed routing: it passes our check
  after its repair and went through global routing with setup at -55.1 ps
  on `rst_n` and 16 others by -27 ps in all (runs/021). Its detailed route
  was stopped for memory beside a sign-off run and is to be run again,
  followed by the ECO; until then the routed databases keep run 018's tree,
  which misses our check (skew 81.4 ps at SS and 45.0 ps at FF, 11 SRAM
  clocks outside 40 to 80 ps of lead at FF);
* `signoff run --release` on a release database;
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
only records, documents, the flow past global placement and the hand-off
scripts, none of which CI runs.

| Part | Cores | Time |
| --- | --- | --- |
| `ci-function` | 3 | 14 min 1 s, nearly all of it mutants |
| `ci-own` | 1 | 2 min 20 s |
| `flow-ci` | 1 | 20 min 48 s |

Other targets: `make bench` (all bench runs with Verilator), `make bench-one
TEST=name`, `make synth`, `make floorplan`, `make place-global`, `make place`,
`make place-repair`, `make place-resize`, `make cts`, `make route-global`,
`make route`, `make eco` (the post-route repair and route), `make final` (from the ECO's database; `ECO=0` takes the route's), `make handoff` (the views for the chip; `FINAL_GIVEN=1` takes a final database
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
