Reworked clock tree through routing
===================================

This pass takes the clock-tree stage of runs/019 through global and
detailed routing, the post-route ECO, the final stage, a full sign-off run,
the own checks and the hand-off views, on run 018's placement. The
placement databases and their keys were copied from run 018's build folder
into a fresh one, so ``make`` started at the tree stage, with the sources
of main at commit ce6aa8e (the tree stage of commit f105cb4 and the
clock-tree settings).

Tree and repair
---------------

The stage reproduced the trial of runs/019 line for line::

    cts_balance: 423.1 / 436.2 / 451.3 ps (min / median / max)
    cts: 17 SRAM taps, 7 delay buffers on them
    cts_setup: worst setup slack -61.2 ps, total -13733 ps, 827 failing endpoints
    [INFO RSZ-0046] Found 6698 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8798 hold buffers.
    cts: worst setup slack -61.3 ps, total -13513 ps, 821 failing endpoints
    cts: worst hold slack -38.4 ps

Our check on the tree stage's database (``make check-clock-tree``, after the
hold repair, where runs/019 read the tree before it)::

    clock clk: port clk, period 1000 ps, 7428 tree buffers, 52909 flip-flops, 17 macros
      slow: insertion 424.1 / 437.9 / 452.9 ps (min / mean / max), skew 28.8 ps
      fast: insertion 255.5 / 262.8 / 272.8 ps (min / mean / max), skew 17.3 ps
    clock axil_clk: port s_axil_aclk, period 2000 ps, 46 tree buffers, 164 flip-flops, 0 macros
      slow: insertion 431.4 / 433.0 / 435.2 ps (min / mean / max), skew 3.8 ps
      fast: insertion 224.6 / 225.8 / 227.6 ps (min / mean / max), skew 3.0 ps
    clock_tree: pass

Every SRAM clock leads the flops at FF by 47.8 (``u_lookup.u_bank_c``) to
66.4 ps. Run 018's tree, on the same placement, read 81.4 ps of skew at SS,
45.0 ps at FF and 12 misses.

Global route and repair
-----------------------

::

    global_route_before_repair: worst setup slack -110.9 ps, total -37101 ps, 1396 failing endpoints
    global_route: 10 slew and 0 capacitance violations
    global_route: worst setup slack -55.1 ps, total -82 ps, 17 failing endpoints
    global_route: 209797 cells, 33417 of them buffers, 5.6% SLVT
    global_route: worst hold slack -42.3 ps

Against run 018 at the same point:

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 018
     - This pass
   * - setup before repair, worst / total
     - -96.7 ps / -45.2 ns (1,378)
     - -110.9 ps / -37.1 ns (1,396)
   * - setup after repair, worst / total
     - -50.0 ps / -62 ps (6)
     - -55.1 ps / -82 ps (17)
   * - hold after repair
     - -39.2 ps
     - -42.3 ps
   * - cells / buffers
     - 209,098 / 32,718
     - 209,797 / 33,417
   * - SLVT
     - 3.8%
     - 5.6%

The worst setup and hold are ``rst_n`` into the core reset's first stage
in both passes (the repair's last line names it). Setup repair left 16
other endpoints missing by -27 ps in all here, against 5 by -12 ps in run 018.

Detailed routing
----------------

The first start, on 8 threads beside run 020's sign-off run, was stopped by
the kernel for memory in its third round (76,727 violations after round 0,
11,773 after round 1): the router's 28 GB and the sign-off command's 14 GB
with a 4 GB timing session came to about 47 GB. A second start on 10
threads repeated those rounds exactly and ended with its session.

The third start ran alone, ``make route NUM_CORES=12`` in the same build
folder with the sources of main at commit 9e1ce22, whose keys for every
stage up to global routing equal those of the saved databases, so it began
from ``5_global_route.odb``::

    round          0       1      2    3   4   5
    violations  76,727  11,773  8,564  238   1   0
    minutes       18.2    17.9   10.2  4.4 0.5 0.0
    [INFO DRT-0267] cpu time = 09:02:07, elapsed time = 00:51:11, peak = 29485.73 (MB)
    route: 0 router markers, 0 antenna violations, 0 unrouted nets
    Design area 70254 um^2 55% utilization.

The rounds took run 018's course (77,170 to 0 in 5 rounds) in about the
same time.

Post-route ECO
--------------

``make eco NUM_CORES=12`` followed in the same folder, with the ECO's
repair to margins of commit 3826e12 (30 ps of setup, slew to 90% of the
320 ps limit). On the parasitics extracted from the route::

    eco_before: slow corner, worst setup slack -56.5 ps, worst hold slack -36.1 ps
    eco_before: fast corner, worst setup slack -12.2 ps, worst hold slack -32.6 ps
    eco_before: 151 slew and 0 capacitance violations
    [INFO RSZ-0042] Inserted 77 tie TIELOx1_ASAP7_75t_L instances.
    eco: 42 nets over the slew limit on extracted parasitics, 108 buffers
    [INFO RSZ-0094] Found 465 endpoints with setup violations.
    [INFO RSZ-0051] Resized 308 instances: 60 up, 0 up match, 0 down, 248 VT
    [INFO RSZ-0032] Inserted 892 hold buffers.
    eco: 1368 cells new, resized or moved, 2826 nets with new global routes

The 465 endpoints are those within the 30 ps margin. Setup repair took the
total of the ones that miss from -453.8 ps to -56.5 ps, which is ``rst_n``
alone, mostly by swapping cells to a faster threshold, and moved the total
under the margin only from -12,071 to -11,962 ps. Hold repair again left
only ``rst_n``.

The route session drew every signal net again from its guide::

    round          0       1      2    3   4   5   6   7
    violations  77,467  11,772  8,463  182   4   1   1   0
    minutes       19.9    19.1   10.5  4.3 0.4 0.0 0.0 0.2
    [INFO DRT-0267] cpu time = 09:40:15, elapsed time = 00:54:31, peak = 29150.80 (MB)
    eco: 0 router markers, 0 antenna violations
    eco_after: slow corner, worst setup slack -59.3 ps, worst hold slack -33.3 ps
    eco_after: fast corner, worst setup slack -15.2 ps, worst hold slack -29.9 ps
    tns max -68.0
    eco_after: 0 slew and 0 capacitance violations

Unlike run 020, the redrawn wires left no slew violation, and the flow's
total setup miss at SS grew only from -56.5 to -68 ps.

Final database
--------------

``make final`` in the same folder took the ECO's database::

    final: slow corner, worst setup slack -59.3 ps, worst hold slack -33.3 ps
    final: fast corner, worst setup slack -15.2 ps, worst hold slack -29.9 ps
    final: 0 slew and 0 capacitance violations
    Design area 70336 um^2 55% utilization.

Sign-off
--------

``signoff run signoff/fru.toml --record -j 10`` on this final database, from
19:14, alone on the machine but for the hand-off views, the own checks and
the scan simulation below, took 8,036 s (2 h 14 min)::

    PASS  lvs          7 of 7 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 1923 s
    FAIL  electrical   13 of 14 items passed, 2747 s
        fail pending/*: nothing fails under the pending row fru:electrical: remove the row
    OPEN  slack        27 of 36 items passed, 2758 s
    PASS  grid         7 of 7 items passed, 2851 s
    PASS  power        4 of 4 items passed, 4948 s
    PASS  clocks       16 of 16 items passed, 6409 s
    PASS  ir           2 of 2 items passed, 6951 s
    PASS  macros       31 of 31 items passed, 7309 s
    PASS  routing      6 of 6 items passed, 8015 s
    SIGNOFF FAIL fru (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL only because the ``fru:electrical`` row of
``signoff/pending`` had nothing under it any more: ``electrical`` passed
every item at every corner. With that row removed and the ``fru:slack`` row
rewritten for this run, ``signoff run signoff/fru.toml --only
electrical,slack --out build/signoff/fru-electrical021 -j 3`` on the same
database gave::

    PASS  electrical   13 of 13 items passed, 1969 s
    OPEN  slack        27 of 36 items passed, 1975 s
    SIGNOFF PARTIAL fru (not signed off): 1 passed; open: slack; ...

The ``slack`` items that fail are ``rst_n`` into the core reset's first
stage, setup in ``func`` and hold in both modes at every corner, and one
``func`` setup endpoint at SS::

    setup/func/SS: -0.058661 ns, rst_n to u_core_reset.stage[0]$_DFF_P_/D; 2 of 113469 endpoints miss, by 0.06653 ns in all
    hold/func/SS: -0.035266 ns, rst_n to u_core_reset.stage[0]$_DFF_P_/D
    setup/func/TT: -0.031197 ns    hold/func/TT: -0.031016 ns
    setup/func/FF: -0.017355 ns    hold/func/FF: -0.028791 ns
    hold/shift/SS, TT, FF: as in func

The second SS endpoint is ``m_axis_tready`` into
``u_gather.u_align.m_axis_tdata[0]`` (-7.9 ps): after the 500 ps budget
its path passes a NOR2, an OR2, a ``BUFx24`` that drives 64 loads, an
``OR4x1`` (91.6 ps) and an OA21. The ECO's repair met it (the repair's
total miss was ``rst_n`` alone), but its 30 ps margin raised few of the
465 paths inside it, so the route from the guides took this one below
zero.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 020
     - Run 021
   * - setup, ``func`` SS, worst / total
     - -50.3 ps / -582.4 ps (44)
     - -58.7 ps / -66.5 ps (2)
   * - hold SS / TT / FF (``rst_n``)
     - -36.6 / -28.6 / -26.4 ps
     - -35.3 / -31.0 / -28.8 ps
   * - slew over the limit at SS
     - 9 pins, 0.96 ps at most
     - none
   * - clock latency / skew / port-register skew (``clocks``)
     - 430.2 / 72.7 / 27.6 ps
     - 405.0 / 52.4 / 20.8 ps
   * - static drop ``VDD`` / ``VSS`` (``ir``)
     - 1.97% / 1.39%
     - 1.97% / 1.39%
   * - power (workload, TT)
     - 185.3 mW
     - 193.3 mW
   * - wire length, routed nets
     - 2.36 m
     - 2.37 m, 212,835 nets, 0 opens, 0 shorts
   * - cell area
     - 37,355 um2
     - 37,727 um2

Own checks, scan and hand-off views
-----------------------------------

``make signoff-own NUM_CORES=2`` on the final database passed every check:
utilization 50.41% at the floorplan; SLVT 5.73% of 210,874 cells; 8 chains
of 6,634 and 6,635 flops with every scan enable on ``scan_en``; signals on
M1 to M7, none in a band; M7 use 2,516 of the 4,608 allocated tracks
(54.6%) and the LEF's bands clear. The clock-tree check passed on the tree
stage's database and, run again on the final database (``make
check-clock-tree CTS_DB=build/flow/6_final.odb``), gave the same figures,
since the ECO added no clock buffer. ``tests/scan/run`` on the final
database::

    chain 7: 6635 flops, scan_out matches over 256 cycles
    SCAN PASS: 8 chains, 6891 cycles

The four-state reset check ran on the final netlist that the scan
simulation wrote (``tests/reset/run --netlist``, new in this pass, with the
kit's cell models in Icarus, 76 s)::

    reset check: PASS, every control output known for 64 clk cycles after reset

Its testbench is the one that the RTL check uses, which ``make
reset-check-demo`` shows failing on an unreset ``s_axil_rvalid``. The
netlist mode itself was seen to fail only on a missing netlist, not on a
broken one.

``make handoff FINAL_GIVEN=1 NUM_CORES=4`` wrote the views in 35 minutes
and ``make handoff-check`` read each back in fresh sessions::

    compare: latency: slow clk min 239.8 max 413.0 ps, func mean 369.0 reference 369.0, shift mean 369.4 reference 369.3
    compare: latency: fast clk min 182.7 max 307.1 ps, func mean 271.5 reference 271.4, shift mean 271.2 reference 271.1
    compare: compared: 210891 instances in the netlist and the database
    handoff_check: every view read back without a difference

Not run
-------

The ``--release`` run, which the sign-off command allows only after the
recording run, in a run of its own. A new ECO for the one ``m_axis_tready``
endpoint. The detailed route, ECO and final stage from a clean checkout
(runs/022).
