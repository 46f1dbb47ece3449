# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Detailed placement at 8 banks](doc/layout_place.png)

The picture is the detailed placement of commit a09cdad (runs/008): banks on
the north and south edges, context memories west, level and link memories
east, logic in the middle band. Figures below come from the commits that
each row names.

## Status

This is a placed trial at full size, not a signed-off block. The RTL is not
frozen, and nothing has been routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (size bar 150,000) | 189,542 without buffers and ties at commit a09cdad (188,565 at 57ea2ac; 327,898 at 96b2a84; 266,196 at the first synthesis with `BANKS` = 8, 273,081 at 12) | runs/007, runs/008, runs/001 |
| Outline | 1.5:1 at 50% | core 439.0 x 292.6 um, 50% (53% after repair), commit a09cdad | runs/008 |
| Bank count | 8 to 14 | 8 | runs/001 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, commit a09cdad |
| Insert interval | 4 cycles at most | 3.980 cycles | bench `workload`, commit a09cdad |
| Egress gaps | 0 | 0 | bench `workload`, commit a09cdad |
| Fragments lost | 0 | 0 | bench `workload`, commit a09cdad |
| Gather read latency | 8 cycles at most | 4 cycles, every bank | `tests/latency/gather_latency.sh`, commit a09cdad |
| Level step | 2 cycles at most | 2 cycles, every level | `tests/latency/level_step.sh`, commit a09cdad |
| Setup slack after placement, SS | -50 ps or better | -377.0 ps after repair and detailed placement at the `scan_out` ports, which `func` cuts, and -360.2 ps in the function; TNS -1,344 ns (commit a09cdad) | runs/008 |
| SLVT | 28% at most | 5.1% of cells after placement (commit a09cdad) | runs/008 |
| Mutants | pass | 26 of 30, 17 of 20 in control logic (commit a09cdad) | runs/005 |
| Sign-off | SIGNOFF PASS | run with `--only lock,design,bench,mutants` and `--early` only | runs/008 |

What is closed:

* the specification (`doc/interface.rst`), the design plan (`doc/plan.rst`),
  the unit interfaces with each buffer's size and reason (`doc/units.rst`),
  the review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`);
* the whole RTL at full size, with all memories behind wrappers, and every
  unit reworked for size and timing (runs/007);
* the reference model (`model/`) and the top-level bench (`tests/bench/`):
  all 12 of its runs pass at commit a09cdad, the workload's four figures
  within the locked goals;
* the gather latency and level step measurements, each shown failing on a
  broken copy;
* the four-state reset check (`make reset-check`): every control output is
  known 64 cycles after reset at commit a09cdad, and the check fails on a
  register block whose `s_axil_rvalid` has no reset. Icarus prints 21
  messages of the level memories' read-conflict assertion in the first three
  cycles, while the reset pipeline itself is still unknown, and none after;
* the scan shift simulation (`tests/scan/run`), which passes on a placed
  database of the 12-bank trial netlist and fails on two broken copies
  (about 40 minutes each in Icarus);
* the project's own checks of utilization, SLVT share, scan balance, M7 use
  by track, the LEF's M7 bands and the clock tree (`scripts/signoff.mk`,
  each shown failing on a bad input in `tests/scripts/run`);
* the flow through repair and detailed placement, and CI (`make ci`), which
  passed from a fresh clone of commit a09cdad in 33 min 58 s.

What is open, with the reason in `signoff/pending`, `runs/` and
`doc/design_review.rst`:

* the cell count, 189,542 against the size bar of 150,000, so the size
  check fails (about 51,000 of the cells are flip-flops and clock gates);
* timing at placement, -360 ps in the function against the -50 ps mark.
  The worst paths are logic depth across units (runs/008);
* seven surviving mutants, each owed a better test (runs/005), and coverage,
  which is not in CI;
* a shuffled train of one datagram at line rate, which waits on one search
  at a time (a listed limit of the specification, review row S5);
* the writer's 16-entry verdict queue, which the lookup can't see: a writer
  held for about 48 cycles while verdicts keep coming would overwrite one.
  No run reaches it, and no test shows it;
* the clock tree, routing, GDS, the hand-off views and every layout and
  timing check of sign-off on the design. The stages from the clock tree to
  GDS and the hand-off views (`make cts`, `route-global`, `route`, `final`,
  `handoff`) and `make signoff` are written, and ran only on a test netlist
  of 48 flops and, for the steps that need no routes, on a placed trial
  database (runs/009). `make signoff` has not been run on the design;
* CI takes about 34 minutes against the 20 aimed at.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

The test command, as CI runs it:

    make ci

It runs the bench and mutants through `signoff run signoff/fru.toml --only
lock,design,bench,mutants`, the model's self-tests, the check that the committed
cases are up to date, the two latency measurements with their broken copies,
and the flow through global placement (`make flow-ci`), which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply, then runs `signoff run --early` on the placed
database and `scripts/check_floorplan`. At this size it takes about 34
minutes, over the 20 minutes aimed at.

Other targets: `make bench` (all bench runs with Verilator), `make bench-one
TEST=name`, `make synth`, `make floorplan`, `make place-global`, `make place`,
`make place-repair`, `make place-resize`, `make cts`, `make route-global`,
`make route`, `make final`, `make handoff`, `make signoff` (every stage to GDS,
the hand-off views, the full sign-off run and the own checks; hours), `make
early`, `make
check-floorplan`, `make reset-check`, `make signoff-own` (the project's own
checks) and `tests/scan/run` (the scan shift simulation of a placed
database). Unit benches are in
`tests/unit/<unit>/`. `build/` holds every output and is not committed.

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
