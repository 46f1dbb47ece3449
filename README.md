# Shantou-FRU

Shantou-FRU is the IPv4/IPv6 fragment reassembly unit of one 200GbE ingress
port of a network monitoring ASIC. Fragments come in on a 256-bit
AXI4-Stream, are stored in 64-byte cells of a banked SRAM buffer, kept sorted
by offset in a skip list per datagram, and leave as whole datagrams with their
IP header rewritten, one full beat per cycle. Fragments that can't be
reassembled leave unchanged and flagged. The block is flat, in ASAP7, at
1.0 GHz, with 17 SRAM macros (8 fragment-buffer banks).

![Global placement at 8 banks](doc/layout_global_place.png)

The picture is the global placement of the 8-bank netlist (run 003 in
`runs/`): banks on the north and south edges, context memories west, level
and link memories east, logic in the middle band. Its figures below come from the commits that each row names.

## Status

This is a trial netlist placed at full size, not a signed-off block. The RTL
is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 | 266,196 at `BANKS` = 8, 273,081 at 12 (first synthesis); 327,898 at commit 96b2a84 | runs/001, runs/004 |
| Outline | 1.5:1 at 50% | core 490.4 x 326.9 um, 50% (commit 96b2a84) | runs/004 |
| Bank count | 8 to 14 | 8 | runs/001 |
| Ingress rate | 200 Gb/s or more | 229 Gb/s | bench `workload`, commit aeadcd9 |
| Insert interval | 4 cycles at most | 3.98 cycles | bench `workload`, commit aeadcd9 |
| Egress gaps | 0 | 0 | bench `workload`, commit aeadcd9 |
| Fragments lost | 0 | 0 | bench `workload`, commit aeadcd9 |
| Gather read latency | 8 cycles at most | 4 cycles, every bank | `tests/latency/gather_latency.sh` |
| Level step | 2 cycles at most | 2 cycles, every level | `tests/latency/level_step.sh` |
| Setup slack after placement, SS | -50 ps or better | -2,005 ps after global placement, before repair (commit 96b2a84; -1,327 ps at 246129e) | runs/004, runs/003 |
| Sign-off | SIGNOFF PASS | not run past `lock`, `design`, `bench` | |

What is closed:

* the specification (`doc/interface.rst`), the design plan (`doc/plan.rst`),
  the unit interfaces (`doc/units.rst`), the review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`);
* the whole RTL at full size, with all memories behind wrappers;
* the reference model (`model/`) and the top-level bench (`tests/bench/`):
  all 12 of its runs pass at commit aeadcd9, the workload's four figures
  within the locked goals;
* mutants: 29 of 30 caught and 17 of 20 in control logic at commit 4314961
  (runs/005), in CI;
* the gather latency and level step measurements, each shown failing on a
  broken copy;
* the flow through global placement with its floorplan checks, in CI.

What is open, with the reason in `signoff/pending`, `runs/` and
`doc/design_review.rst`:

* the cell count, five times the estimate, so the size check fails;
* timing at placement, far from the -50 ps mark (the insert engine's own
  synthesis is at about -113 ps to -225 ps since its cache grew to 32
  contexts, and nothing has been repaired after placement);
* a shuffled train of one datagram at line rate, which waits on one search
  at a time (a listed limit of the specification, review row S5);
* four surviving mutants, each owed a better test (runs/005), and coverage,
  which is not yet in CI;
* the four-state reset check (`make reset-check`), which Icarus can't compile
  yet because of constructs in several units;
* routing, the hand-off views and every layout and timing check of sign-off.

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
database and `scripts/check_floorplan`. At this size it takes well over the
20 minutes aimed at.

Other targets: `make bench` (all bench runs with Verilator), `make bench-one
TEST=name`, `make synth`, `make floorplan`, `make place-global`, `make place`,
`make early`, `make check-floorplan`, `make reset-check`. Unit benches are in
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
