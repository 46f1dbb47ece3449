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
`doc/layout_route.png`. Run 030 is of an earlier RTL (c4ae071).

## Status

The design is not signed off, and no layout of the present RTL has
finished.

The RTL of release 1.2 now holds the mends of the faults that simulation
at the ports had found before this release's layout, apart from part of
review row P7. Row P8, idle cycles inside short datagrams, was found
after the layout had started and is not mended. Since the last release
notes, three mends went in:

- Long shuffled lists (row P5): two searches of a datagram run side by
  side also once its total is known, a younger search is redone only when
  the older job's apply changed its level-0 neighbours, a level-2 word
  carries its level-1 successor, a search past the cached level-3 tail
  starts on level 2, and the descriptor pool hands out first a descriptor
  whose upper-level entries are free (runs/033 and runs/037). In 600
  random orders of 7 and 8 datagrams none loses a fragment. The tests
  `longlists` and `longmisses` are sign-off bench runs.
- Cut IPv4 datagrams of more than 64 fragments drained from one-cell runs
  (row P6): the gather keeps a mark for each node that can end before its
  run's last cell, so only such nodes take a walk read (runs/036). The test
  `cutruns` is a sign-off bench run, and the Limits entry on such
  datagrams is gone from the specification.
- Pass-through packets meeting a nearly full writer buffer (row P7): a
  read without the lead gives way to the urgent writer only when the
  writer's next word is on the read's bank pair (runs/036, test
  `urgentpass`). Where that word is on the pair too, the read still gives
  way and the packet can idle for a cycle. That part is open.

The search-rate logic would take the floorplan over its utilization band
with the platform's default cell list, so the flow now also uses the
kit's small-drive cells. Global placement of the mend then reads 57.4%,
inside the band of 45% to 58% (runs/035). The clock tree stage now
repairs the slew of the clock gates' copied enables, which run 034 found
unrepaired until global route.

Run 038 lays out the present RTL (bbaddb0) from synthesis with the flow of
this commit, and had reached its clock tree stage, after placement at -13.7 ps (69 endpoints) and 57.7% at global placement when these figures were written
(runs/038). The last finished layout remains run 030, of the RTL of
c4ae071, before the mends of rows P4 to P7.

All 12 sign-off bench runs pass, with `urgentpass`, `longlists`,
`longmisses` and `cutruns` among them. Two bench runs are listed misses
outside them and fail: `urgentmisses` (row P7's open part) and `shortgaps`
(row P8, idle cycles inside short datagrams, found since).
`make formal` passes 13 of 13 runs at bbaddb0 (5,689 s) and the three
runs of the level-0 successor proof, and the mutants group leaves three
survivors, each shown to change no output by a proof (runs/039).

The layout rows of the table below are run 030's and its `make signoff`
at a707e7b (the command with `--record`, stopped before its end), of the
RTL at c4ae071. The function rows come from the CI rehearsal of 3271a99, whose RTL, bench and case files are the present ones. Release 1.0
(run 023, and `make signoff` on a clean checkout of its tag, runs/022)
remains the last layout whose only failing sign-off group was `slack`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | 172,000 planned at RTL freeze (size bar 516,000) | 171,632 at release 1.0; 221,041 at c4ae071 (size group passes); the present RTL synthesizes to 230,381 cells and 64,883 um2 with macros (run 038) | 023; 030; 038 |
| Die area | 131,824 um2 at most | 131,822 um2; run 030 filled 57.2% of the core at its floorplan and 62.9% in its final database, over the floorplan check's band of 45% to 58%; the present RTL reads 57.7% at global placement | 030; 038 |
| Ingress rate | 200 Gb/s or more | 228.96 Gb/s | bench `workload`, CI rehearsal of 3271a99 |
| Insert interval | 4 cycles at most | 3.974 cycles | bench `workload`, CI rehearsal of 3271a99 |
| Egress gaps | 0 | 0 | bench `workload`, CI rehearsal of 3271a99 |
| Fragments lost | 0 | 0 | bench `workload`, CI rehearsal of 3271a99 |
| Gather read latency | 8 cycles at most | 4 cycles on each of 8 banks | `tests/latency`, CI rehearsal of 3271a99 |
| Level step | 2 cycles at most | 2 cycles along every level (854, 342, 93 and 49 steps on levels 0 to 3); a move down waits up to 38, 28 and 7 cycles on levels 1 to 3 (review row M16) | `tests/latency`, CI rehearsal of 3271a99 |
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
| Coverage | 90% of lines and branches | 99.10% of lines, 99.01% of branches | sign-off command, CI rehearsal of 3271a99 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20; survivors 25, 29 and 108 proved equivalent (runs/039) | sign-off command, CI rehearsal of 3271a99 |
| Sign-off | SIGNOFF PASS | no verdict (stopped in `routing`); `electrical` fails, `slack` open, 24 groups pass | 030 |

Closed: the specification, plan, review (rows up to M26, P1 to P6) and
integration notes in `doc/`; release 1.2's RTL as a function, apart from
the open part of row P7 and row P8: its bench tests in 12 sign-off runs, unit
benches, gather latency and level step checks, coverage and the mutants
group pass (CI rehearsal of 3271a99), and `make formal` proves the level slots,
the claim rules and the idle-read miters (13 runs at bbaddb0 in 5,689 s, and the level-0 successor proof's three runs at ff1d241); release 1.0's
layout, with every layout, electrical and functional sign-off group but
`slack` passing, its own checks and its hand-off views read back with no
difference (runs/023); run 030's hand-off views, rebuilt from its final
database and read back with no difference, and its scan shift, reset and
latency checks (runs/030). CI
rehearsal of 3271a99 in a fresh clone with an empty home: every part
passes, in 51 min 59 s beside run 038 (runs/ci-rehearsals.rst).

Open:

- SIGNOFF PASS, and a layout of the present RTL. Run 038 of the present RTL (bbaddb0) had
  reached its clock tree stage, after placement at -13.7 ps (69 endpoints) and 57.7% at global placement when these figures were written (runs/038). The last
  finished layout, run 030 (RTL of c4ae071, before the mends of rows P4 to
  P7), has 101 slew misses at SS on the lookup's refused-key registers and
  their compare logic, misses setup by 38.2 ps at SS and hold by 9.6 ps at
  FF on one scan path (`signoff/pending`: `slack`, `electrical`), and its
  sign-off command's `routing`, `levels`, `goals`, `faults` and `record`
  groups did not report before that run stopped, so `runs/signoff.csv`
  still holds release 1.0's figures. The timing of `scan_en` in the shift
  mode has been read on no layout. The flow's second ECO round
  (`5_eco_fix`) has completed on no database.
- Utilization after placement: run 030's final core was 62.9% used, and
  run 035's clock tree stage reads 61%, both over the floorplan check's
  band of 45% to 58%, which CI holds at global placement only.
- Review row P7 in part: a pass-through packet read without the lead
  still gives way to an urgent writer whose next word is on the read's
  bank pair, and can idle for a cycle.
  The test `urgentmisses` fails and is not a sign-off run.
- Idle cycles inside short datagrams (review row P8): a datagram's first
  read can go before its second node is planned when the retire queue is
  still full of an earlier packet's nodes, and 4- and 5-beat datagrams
  whose pieces are all over 32 bytes leave with 1 to 3 idle cycles inside.
  Not mended; the test `shortgaps` fails and is not a sign-off run.
- Random short-fragment traffic of the urgent runs' form, seeds 1 to 1500
  on 6090cc5: besides the cases above, 12 seeds fail in ways not
  diagnosed. Five miss a reassembled datagram in runs past 28,000 cycles,
  three show unexpected flagged packets and four read `FRAGMENTS_IN` 1 or
  2 short, with no loss seen (runs/036). Seven more lose pass-through
  packets to drops in an unpaced tail, which the specification allows
  beyond the design point but the model cannot foresee.
- Datagrams in which many nodes are cut or split still take a walk read
  for each such node, and no test drains one from one-cell runs.
- The second fixed order of seven long shuffled lists in `longlists`,
  which was expected to lose fragments before the mends, passes in our
  bench before and after the mends of runs/037, read either way and with
  flows from 24 seeds, so no test of ours shows a loss for that order.
- Mutants: survivors 25 (a level write queue slot's clock-gate enable
  without its `!slot_valid` term), 29 (a lane's level-0 successor
  descriptor written at an upper-level sort) and 108 (the level-3 memory
  enabled in idle cycles) change no output, as `make formal`'s claim
  proofs, successor proof and idle-read miters show, but they stay
  survivors of the sign-off command, whose prover gives up on them. The
  `searches` cases that catch mutants 24, 96, 99 and 102, like the earlier
  ones, rest on latency limits of the design's own timing (runs/039).
- The lookup still writes the 32 low key bits of an IPv6 key (`key_rest`)
  into bank C, where nothing reads them now that contexts match by fold
  tags and the key.
- The mends of runs/029, runs/033, runs/036 and runs/037 change the
  architecture and were not reviewed apart from their design (review rows
  P1 to P3, P5 and P6).
- A move down between skip-list levels waits up to 38 cycles for its
  slot (review row M16). Steps along a level take 2.
- The `searches` test's limits are one cycle over the design's own
  latency, not a figure of the specification.
- The bench's runs take 73 s in the sign-off command's bench group and
  150 to 176 s in `make bench`, over the 40 s that the sign-off command
  asks for all runs together.
- The padding pop test's window is a cycle wide and depends on the bench's
  timing, and `urgentpass` meets its case only at the RTL's present
  timing. The 14-bank case was run only in scratch copies, and not on the
  mends of runs/036 and runs/037. The release-start gate of 4 queued
  releases was chosen by simulation.
- Before layout, `scripts/unit_timing` gives the insert engine -31.5 ps of
  slack (runs/037), under its 150 ps margin, as it did before the mends.
- The shuffled train of one datagram at line rate loses all 64 fragments
  (review row S5, planned for release 2.0 in `doc/release_2_0.rst`).
- The fakeram macros are empty boxes with a typical timing view only, so
  figures through them are estimates.
- The workload's insert interval is 3.965 to 3.980 cycles against 4 over
  31 starts of the level draw (review row S12).
- The patches of runs/032 (at d2f856d) and runs/033 (at ac140a9) stay in
  `runs/`, outside the build; their change is in the RTL since a4a3a10.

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
