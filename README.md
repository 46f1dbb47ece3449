# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Detailed placement of the frozen RTL](doc/layout_place.png)

The picture is the detailed placement of the frozen RTL (runs/012): banks on
the north and south edges, context memories west, level and link memories
east, logic in the middle band. Figures below come from the commits and runs
that each row names.

## Status

The RTL is frozen at commit 7ac681c, with the outline fixed at commit
06889f0: a core of 439.27 x 292.85 um and a die of 443.59 x 297.17 um (50%
starting utilization at 1.5:1). The frozen design is placed and meets the
placement timing mark. It is not routed, and it is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (size bar 150,000) | 171,789 without buffers and ties at synthesis of the frozen RTL, 188,290 after placement (266,196 at the first synthesis with `BANKS` = 8, 273,081 at 12) | runs/012, runs/001 |
| Outline | 1.5:1 at 50% | core 439.27 x 292.85 um, 50% at the floorplan, 52% after placement | runs/012 |
| Bank count | 8 to 14 | 8 | runs/001 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, commit 06889f0 |
| Insert interval | 4 cycles at most | 3.965 cycles | bench `workload`, commit 06889f0 |
| Egress gaps | 0 | 0 | bench `workload`, commit 06889f0 |
| Fragments lost | 0 | 0 | bench `workload`, commit 06889f0 |
| Gather read latency | 8 cycles at most | 4 cycles, every bank | `tests/latency/gather_latency.sh`, commit 7ac681c |
| Level step | 2 cycles at most | 2 cycles, every level | `tests/latency/level_step.sh`, commit 7ac681c |
| Setup slack after placement, SS | -50 ps or better | +1.4 ps in the func mode, 0 failing endpoints (placement parasitics, ideal clocks) | runs/012 |
| SLVT | 28% at most | 0.1% of cells after placement | runs/012 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.45% of branches | CI rehearsal, commit 06889f0 |
| Mutants | pass | 29 of 30, 18 of 20 in control logic | `--only mutants` at commit 6595d43, the frozen RTL with a new overlap scenario (runs/005) |
| Clock tree, routing, GDS | built | frozen design: tree built (649 ps mean insertion, 193 ps skew at SS), its repairs unfinished, global route of the tree without overflow; a09cdad's placement: tree and repairs, global route without overflow, detailed routing stopped halfway through its first iteration; no GDS | runs/012, runs/011 |
| Sign-off | SIGNOFF PASS | `--only lock,design,bench,coverage,mutants` and `--early` only | CI rehearsal, runs/012 |

What is closed:

* the specification (`doc/interface.rst`), the design plan (`doc/plan.rst`),
  the unit interfaces with each buffer's size and reason (`doc/units.rst`),
  the review table (`doc/design_review.rst`, R1 to R11 and S1 to S11, S10
  now closed) and integration notes (`doc/integration.rst`);
* the whole RTL at full size, every memory behind a wrapper, frozen at commit
  7ac681c after the rework for placed timing (runs/012);
* the reference model (`model/`) and the top-level bench (`tests/bench/`):
  all 12 runs pass at the frozen RTL, the workload's four figures within
  the locked goals;
* coverage and mutants in CI, both passing at the frozen RTL;
* the gather latency and level step measurements, each shown failing on a
  broken copy;
* the four-state reset check (`make reset-check`): passes at the frozen RTL,
  and fails on its bad input. Icarus prints assertion messages of the level
  memories and write queues in the first cycles, while the reset pipeline
  itself is still unknown, and none after;
* the scan shift simulation (`tests/scan/run`), which passes on the placed
  frozen design (8 chains of 6,640 and 6,641 flops, 6,897 cycles) and fails
  on a swapped and a cut chain;
* placement of the frozen RTL within the timing mark: timing-driven global
  placement (runs/010) took the a09cdad netlist from 9,900 failing
  endpoints to 21, and the frozen RTL to none (runs/012);
* the project's own checks of utilization, SLVT share, scan (balance, scan
  enables, the scan inputs' loads), M7 use by track, the LEF's M7 bands and
  the clock tree (`scripts/signoff.mk`, each shown failing on a bad input in
  `tests/scripts/run`);
* CI (`make ci`), which passed from a fresh clone of commit f4930e8 with an
  empty home in 40 min 21 s (06889f0: 40 min 52 s). Later commits add the
  overlap scenario, whose runs pass `signoff run --only lock,design,bench`,
  and documents.

What is open, with the reason in `signoff/pending`, `runs/` and
`doc/design_review.rst`:

* the cell count, 171,789 against the size bar of 150,000, so the size
  check fails. About 53,000 of the cells are scan flip-flops and clock
  gates;
* the clock tree of the frozen design. On a09cdad's placement the tree had
  677 ps of insertion delay, gated and free branches up to 167 ps apart, and
  21,000 to 26,000 hold misses, whose repair took over two hours and left
  -157.5 ps (runs/011). The tree of the frozen design was started and had
  not finished when these results were written;
* the port registers' clock arrival: our tree stage leaves them where the
  builder puts them, and the ``rst_n`` pin flop, clocked before the flops'
  mean, left -138.1 ps behind it after the tree's setup repair (runs/012).
  The egress clock gate's enable from ``m_axis_tready`` (-143.3 ps after the
  tree) needs a flop in front of it, an RTL change after the freeze;
* routing, GDS, the hand-off views and every layout and timing check of the
  full sign-off run. No routed database exists, so `make signoff` and the
  full `signoff run` in both modes have not run on the design (runs/011);
* three surviving mutants (a level write queue's slot gate enable, lane
  3's blocking term, the level-3 memory's enable). Each is argued in
  runs/005 to change no output after reset, from the RTL and printouts of a
  changed copy, but no proof was run, so they stay open;
* a shuffled train of one datagram at line rate, which waits on one search
  at a time (a listed limit of the specification, review row S5). The
  insert queue needed 24 jobs at the frozen RTL because the job waiting for
  a lane holds the queue behind it (runs/012);
* CI takes about 40 minutes against the 20 aimed at.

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
placed database and `scripts/check_floorplan`. At this size it takes about
40 minutes, over the 20 minutes aimed at.

Other targets: `make bench` (all bench runs with Verilator), `make bench-one
TEST=name`, `make synth`, `make floorplan`, `make place-global`, `make place`,
`make place-repair`, `make place-resize`, `make cts`, `make route-global`,
`make route`, `make final`, `make handoff`, `make signoff` (every stage to GDS,
the hand-off views, the full sign-off run and the own checks; hours), `make early`, `make
check-floorplan`, `make reset-check`, `make signoff-own` (the project's own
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
