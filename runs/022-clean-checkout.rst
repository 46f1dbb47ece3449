Clean checkout from synthesis to sign-off
=========================================

This run checks that main rebuilds the databases of runs 021 and 023 from its own
checkout. A fresh clone of main at commit 9e1ce22, with an empty build
folder, ran ``make route-global NUM_CORES=4`` (synthesis to global routing
with its repair) at the lowest priority, beside run 021's detailed route
and ECO. Each database was then compared byte for byte (``cmp``) with run
021's, which was built stage by stage in other folders and sessions.

.. list-table::
   :header-rows: 1

   * - Stage
     - File
     - Finished
     - Against run 021
   * - synthesis
     - ``1_synth.v``
     - 16:52
     - identical
   * - floorplan
     - ``2_floorplan.odb``
     - 16:54
     - identical
   * - global placement
     - ``3_global_place.odb``
     - 17:26
     - identical
   * - placement repair
     - ``3_repaired.odb``, ``3_resized.odb``
     - 17:30
     - identical
   * - detailed placement
     - ``3_place.odb``
     - 17:37
     - identical
   * - clock tree, setup and hold repair
     - ``4_1_cts_tree.odb``, ``4_2_cts_setup.odb``, ``4_cts.odb``
     - 18:22
     - identical
   * - global routing and repair
     - ``5_global_route.odb``, ``5_global_route.guide``
     - 19:11
     - identical

The global route's last lines equal run 021's::

    global_route: worst setup slack -55.1 ps, total -82 ps, 17 failing endpoints
    global_route: 209797 cells, 33417 of them buffers, 5.6% SLVT
    global_route: worst hold slack -42.3 ps

The whole pass took 2 h 24 min on 4 threads beside the other runs.

Detailed routing
----------------

In a later session the same clone ran ``make route NUM_CORES=12``. The
first start, at the lowest priority beside the release sign-off run of
runs/023, was stopped by the kernel's out-of-memory killer 20 minutes in,
as its priority asked: the router holds about 29 GB and the sign-off run
about 20. The second start ran alone after that run and repeated run 021's
rounds exactly (76,727, 11,773, 8,564, 238, 1 and 0 violations)::

    route: 0 router markers, 0 antenna violations, 0 unrouted nets
    [INFO DRT-0267] cpu time = 13:22:34, elapsed time = 01:16:04, memory = 24086.26 (MB), peak = 29564.72 (MB)

``5_route.odb`` is byte for byte run 021's (``cmp``). The route took
1 h 16 min, against run 021's 51 min on the same thread count, with the
machine otherwise idle; we have not found why.

The ECO's extraction and repair followed (``make
build/flow/5_eco_placed.odb NUM_CORES=12``, 18 minutes). Its SPEF equals run
021's but for the date line of the header, and ``5_eco_placed.odb`` is byte
for byte run 021's::

    eco: 42 nets over the slew limit on extracted parasitics, 108 buffers
    eco: 1368 cells new, resized or moved, 2826 nets with new global routes

In the first two sessions the ECO's route, the threshold swap, the final
stage and the sign-off run were not run from this checkout: with the stages
above they did not fit in one working session of this machine. The build
folder kept the repaired database, and the next session continued from it.

ECO route, threshold swap and final stage
-----------------------------------------

The same clone, moved forward to commit 0cd85d3 (which adds the
threshold-swap stage of runs/023 and changes nothing that an earlier
stage's key reads, so no earlier stage was redone), ran ``make eco
NUM_CORES=12`` and then ``make final NUM_CORES=4`` (the swap, the final
stage and the GDS). The ECO's route repeated run 021's rounds (77,467
violations after the first, 0 after the last) and ended as run 021's::

    eco: 0 router markers, 0 antenna violations
    eco_after: slow corner, worst setup slack -59.3 ps, worst hold slack -33.3 ps
    eco_after: fast corner, worst setup slack -15.2 ps, worst hold slack -29.9 ps
    eco_after: 0 slew and 0 capacitance violations
    [INFO DRT-0267] cpu time = 14:44:15, elapsed time = 01:25:19, memory = 25432.18 (MB), peak = 29038.63 (MB)

It took 1 h 25 min against run 021's 55 min: for its first 30 minutes a
sign-off run that a dry run of ``make signoff`` had started by mistake (a
recipe that calls make runs even under ``make -n``) shared the machine, in
another build folder, and was then stopped. The swap chose the same 6 cells
as in runs/023 (``vt: 6 cells swapped to SLVT, 0 swaps undone for hold``).

Each file was compared with run 023's by ``scripts/rebuild_compare.py``
(``make rebuild-compare REBUILD_OTHER=...``), which wants databases,
DEF and netlists equal byte for byte, lets a SPEF differ only in its
``*DATE`` line and reads a GDS record by record with the dates of its
library and structure headers blanked; ``tests/rebuild/run`` (in CI) shows
it failing on a moved shape, a cut GDS, a changed SPEF value, a changed
database byte and a missing file. It took 2 min 27 s:

.. list-table::
   :header-rows: 1

   * - File
     - Against run 023
   * - ``5_eco.odb``
     - identical
   * - ``5_eco.spef``
     - identical but for the date line of the header
   * - ``5_eco_vt.odb``
     - identical
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - identical
   * - ``6_final.spef``
     - identical but for the date line of the header
   * - ``6_final.gds``
     - 38,890,874 records each, identical but for the dates in the library
       and structure headers

Its last line was ``rebuild_compare: same``, over 1_synth.v,
2_floorplan.odb, 3_global_place.odb, 3_place.odb, 4_cts.odb,
5_global_route.odb, 5_route.odb, 5_eco_placed.odb and the files above.

So a clean checkout rebuilds release 1.0's final database (runs/023) from
its sources: synthesis to global route on 4 threads, detailed route and the
ECO's repair and route on 12, the swap and the final stage on 4. We have not
checked whether other thread counts give the same bytes.

make signoff
------------

The same clone, at commit 0cd85d3, then ran ``make signoff NUM_CORES=14``
from 06:17, the machine otherwise idle but for a read-back of the views at
the lowest priority. That commit's ``make signoff`` records the sign-off
command's figures (``--record``). Its first step, ``make handoff``, found
every stage up to date, since every key equalled its database's, and wrote
the hand-off views in 47 minutes. They equal release 1.0's (runs/023), the
GDS and SPEF but for their dates (``scripts/rebuild_compare.py`` over the
twelve views: ``rebuild_compare: same``). ``make handoff-check
NUM_CORES=1``, beside the sign-off command at the lowest priority, read
every view back with 0 differences (abstract, gds, liberty at three
corners, block at three corners, netlist in both modes, compare)::

    handoff_check: every view read back without a difference

The sign-off command (``signoff run signoff/fru.toml --record -j 14``,
from 07:04) ended with::

    PASS  routing      6 of 6 items passed, 11885 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fru (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 3 h 18 min, the routing group last. ``slack`` is open on its
pending row alone: ``rst_n`` into ``u_core_reset.stage[0]``, setup in
``func`` -58.7 / -31.2 / -17.4 ps at SS / TT / FF and hold -35.3 / -31.0 /
-28.8 ps in both modes, 1 of 113,469 endpoints, as in runs/023. Every
figure equals run 023's: ``ir`` VDD 1.97% and VSS 1.39% at the level-3
memory; power 193.3 mW; clock latency 405.0 ps, skew 52.4 ps, port-register
skew 20.8 ps at SS, clock slew 46.1 ps at TT; ``routing`` 0 opens of 212,835
signal nets, 0 shorts, 0 violations, nothing above M7, 2.367 m; ``drc`` and
``lvs`` pass; ``electrical`` passes at every corner (worst slew 0.305 of
0.32 ns). ``runs/signoff.csv`` is this run's record; it differs from run
021's only in power (193.329 against 193.328 mW).

The steps of ``make signoff``, from its log folder (``build/signoff-logs``)::

    flow             handoff, every stage up to date      pass (47 min)
    command          SIGNOFF OPEN, not PASS               FAIL (3 h 18 min)
    own-checks       make signoff-own                     pass (10 min)
    scan             tests/scan/run on 6_final.odb        not finished

The own checks all passed on the clean database: check_floorplan (every
target met), utilization, SLVT share 5.73% of 210,874 cells, scan chains
(8 of 6,634 and 6,635 flops), M7 use 2,516 of the 4,608 allocated tracks
(54.6%, none in a band), the LEF's M7 bands and the clock tree. The scan
shift simulation had built its model and had not ended 45 minutes later,
when the working session had to close; it and the steps after it (the two
reset checks on the final netlist with the bad-input copy, the gather
latency and the level step) were not run from this checkout. On run 023's
database, which this one equals byte for byte, each of them passed
(runs/023). So ``make signoff`` from the clean checkout ran to its scan step
and was then stopped, and its end, which would fail on the sign-off
command's verdict in any case, was not reached.

The steps that did not run
--------------------------

On 27 December a second fresh clone, of commit ace1b9e, with a build
folder of its own, ran the steps that the stop had cut short, on the
clean checkout's final database (``6_final.odb``, byte for byte run
023's), from 11:39, beside the run below::

    scan                 tests/scan/run on the clean 6_final.odb     pass (52 min)
    reset                tests/reset/run                             pass
    reset-netlist        tests/reset/run --netlist                   pass (1 min)
    reset-netlist-demo   tests/reset/run --netlist-demo              pass (1 min)
    gather-latency       tests/latency/gather_latency.sh             pass
    level-step           tests/latency/level_step.sh                 pass

The scan shift simulation gave ``SCAN PASS: 8 chains, 6891 cycles``, each
chain's output matching over the cycles after its length; it took
3,102 s to compile and run beside the sign-off command (2,660 s in the
run below), against a limit of an hour on the run in ``tests/scan/run``. That limit is now two hours (commit
d9bfb66); a run that reaches it fails. The reset checks printed ``reset
check: PASS, every control output known for 64 clk cycles after reset``
for the RTL and for the final netlist, and the bad-input copy of the
netlist failed as it must (``s_axil_rvalid`` unknown 4 ``s_axil_aclk``
cycles after reset; ``reset check demo: PASS``). Gather latency: 4 cycles
on each of the 8 banks (bound 8); level step: every level within 2 cycles.

make signoff at the release tag
-------------------------------

The first clone (build folder ``/var/cache/fru-clean``, which started
empty on 26 December and holds only what this clone built) was then
checked out at the tag ``v1.0`` (commit ef6d92c) and ran ``make signoff
NUM_CORES=14`` from 11:38 to 15:56 (4 h 18 min), uninterrupted, with the machine
otherwise idle but for the steps above and a CI rehearsal. At the tag,
``make signoff`` calls the sign-off command without ``--record``, so its
``record`` group compares the figures with the tag's ``runs/signoff.csv``
(run 021's record) instead of writing them.

``make handoff`` found every stage up to date (the tag's keys equal
those of commits 9e1ce22 and 0cd85d3, at which the stages were built;
no database was written) and wrote the hand-off views again in 31
minutes. ``scripts/rebuild_compare.py`` over the eighteen files of
``build/handoff`` against release 1.0's views (run 023) gave
``rebuild_compare: same``: the Liberty at three corners, LEF, netlist,
SDC of both modes, pin order and clock arrivals byte for byte, the three
SPEF but for the date line and the GDS (38,890,874 records) but for the
dates of its headers.

The sign-off command (``signoff run signoff/fru.toml -j 14``, 12:10 to
15:03, 2 h 53 min, the routing group last at 10,388 s) ended::

    PASS  routing      6 of 6 items passed, 10388 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN fru (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes its 20 figures against the tag's ``runs/signoff.csv``,
each equal to the recorded value (setup -0.058661 ns, hold -0.035266 ns,
power 193.33 mW, wire length 2.367e+06 um, 171,647 cells at synthesis,
``bench_shuffled_train_lost`` 64). ``slack`` is open on its pending row
alone, with the same nine misses as before, all on ``rst_n`` into
``u_core_reset.stage[0]``: setup in ``func`` -58.7 / -31.2 / -17.4 ps at
SS / TT / FF, hold -35.3 / -31.0 / -28.8 ps in both modes, 1 of 113,469
endpoints. ``ir``: VDD 1.9671%, VSS 1.3876% at the level-3 memory;
``clocks``: port-register skew 20.8 ps at SS, clock slew 46.1 ps at TT;
``routing``: 0 opens of 212,835 signal nets, 0 shorts, 0 violations;
``drc``, ``lvs``, ``electrical``, ``grid``, ``macros`` and every functional
group pass.

The steps of ``make signoff``, as it printed them at its end::

    signoff: SIGNOFF OPEN fru (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    flow             pass      31 min  build/signoff-logs/flow.log
    command          FAIL     173 min  build/signoff-logs/command.log
    own-checks       pass       6 min  build/signoff-logs/own-checks.log
    scan             pass      44 min  build/signoff-logs/scan.log
    reset            pass       0 min  build/signoff-logs/reset.log
    reset-netlist    pass       0 min  build/signoff-logs/reset-netlist.log
    reset-netlist-demo pass       0 min  build/signoff-logs/reset-netlist-demo.log
    gather-latency   pass       0 min  build/signoff-logs/gather-latency.log
    level-step       pass       0 min  build/signoff-logs/level-step.log
    signoff: some steps failed

The own checks passed on the database: ``check_floorplan`` (every target
met), utilization 50.41%, SLVT 5.73% of 210,874 cells, 8 scan chains of
6,634 and 6,635 flops with no scan enable off ``scan_en``, signals on M1
to M7 with none in a band, M7 use 2,516 of the 4,608 allocated tracks
(54.6%), the LEF's 72 M7 shapes and the clock tree. The scan shift
simulation gave ``SCAN PASS: 8 chains, 6891 cycles`` (2,660 s); the reset
check passed on the RTL and on the final netlist and failed, as it must,
on the netlist's bad-input copy (``s_axil_rvalid`` left unreset); gather
latency 4 cycles on each of the 8 banks; level step within 2 cycles at
every level.

So one ``make signoff`` from a clean checkout of the release tag ran every
step to its end. Every own step passed; the sign-off command gave SIGNOFF
OPEN, not SIGNOFF PASS, so the target failed at its end, as it must while
``rst_n`` stands under its pending row. What it did not show: the stages
before the hand-off views were built in earlier sessions of this clone at
commits 9e1ce22 and 0cd85d3 with keys equal to the tag's, not at the tag
itself, and whether other thread counts give the same databases is not
known.
