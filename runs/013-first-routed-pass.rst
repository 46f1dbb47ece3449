First routed pass of the frozen RTL
===================================

This run takes the frozen RTL (commit 7ac681c) from its placed database of
run 012 through the clock trees, setup repair, global and detailed routing,
the final database and the GDS, and then through the full sign-off run in
both modes. The flow is that of commit 2f7e6a1, started stage by stage with
``make flow-script`` on the placed database, at 4 threads for the trees, 8
for the setup repair and 14 for routing.

Clock trees
-----------

On the frozen placement the tree builder left the registers behind clock
gates about 90 ps later at SS than the free ones (run 012: 193 ps of skew,
26,084 hold misses after the tree). We walked the ``clk`` tree of that
database from its root and took each leaf net's arrival at SS::

    free leaves:  1,500 nets, 12,087 flops, mean 633.7 ps, 492.7 to 663.9 ps
    gated leaves: 4,857 nets, 41,039 flops, mean 722.4 ps, 639.7 to 779.8 ps

The builder's ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132),
and its own 203 delay buffers were already in. The tree stage now delays
the early branches itself, right after the builder: from the root down,
every branch whose latest register is earlier than a target (the 90th
percentile of all register arrivals) by a step or more gets a chain of
buffers at its input, rounded down so that no register is pushed past the
target, and a second round tops up what the first left short. With a
nominal step of 15 ps a trial on the old tree pushed the latest register
from 779.8 to 844.4 ps, since a buffer stage takes more than 15 ps at SS,
so the step is 22 ps::

    cts_balance: 52958 registers, 586.7 / 701.2 / 777.8 ps (min / median / max), target 737.9 ps
    cts_balance: round 1, 373 branches, 431 buffers
    cts_balance: 692.1 / 726.1 / 771.7 ps (min / median / max)
    cts_balance: round 2, 414 branches, 417 buffers
    cts_balance: 693.3 / 729.5 / 771.8 ps (min / median / max)
    cts: clk mean arrival 682.5 ps, axil_clk 679.0 ps after 25 root buffers

The spread of register arrivals at SS fell from 191.1 to 78.5 ps, for 848
buffers. The mean that the port budgets count from (``mean_clock_arrival``)
is 682.5 ps, below the flops' median, because the clock gates' own pins are
among the sinks that it averages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - TNS
     - Failing
     - Worst hold (FF)
     - Hold misses
   * - tree, run 012 (no balance)
     - -143.3 ps
     - -95.4 ns
     - 2,121
     - -137.0 ps
     - 26,084
   * - tree, this run
     - -195.0 ps
     - -54.6 ns
     - 1,461
     - -78.0 ps
     - 20,141
   * - setup repair (300 iterations)
     - -95.5 ps
     - -3.7 ns
     - 277
     - n/a
     - n/a
   * - detailed placement, no hold repair
     - -97.1 ps
     - -4.6 ns
     - 414
     - -81.1 ps
     - n/a

Hold is judged with a 10 ps margin. The worst setup paths after the repair
are ``rst_n`` into the core reset's first stage (-95.5 ps, the stage clocked
at 649.6 ps against the 753.6 ps from which the budget counts) and
``m_axis_tready`` into the egress clock gate's enable (-91.3 ps, the gate
clocked about 240 ps before the mean). The gate balancing made the second
path worse (-143.3 to -195.0 ps before repair), since the free flops that
launch into gate enables now arrive later.

The hold repair of this database started from 20,141 endpoints (-78.0 ps,
-335 ns). At the pace of run 012 (26,084 endpoints, still running after 48
minutes) it would not have left time to route within the session, so the
routed pass below was made without it (``HOLD_REPAIR=0``), and the repair
ran beside it at low priority on a copy of the database, to measure it for
the next pass.

Global routing
--------------

No overflow after 10 extra iterations (14 threads)::

    M2             2453172        950197           38.73%             0 /  0 /  0
    M3             3462411       1231515           35.57%             0 /  0 /  0
    Total         15192970       3983457           26.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2760210 um
    global_route: 111 slew and 0 capacitance violations
    global_route: worst setup slack -98.4 ps, total -30581 ps, 1121 failing endpoints
    global_route: worst hold slack -84.0 ps

Detailed routing
----------------

Pin access took 14 minutes at 14 threads. The first iteration ended with
100,791 violations after 47 minutes (28.3 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 100791.
    [INFO DRT-0267] cpu time = 09:07:24, elapsed time = 00:47:27, memory = 26251.54 (MB), peak = 28274.48 (MB)

With 20 rounds allowed, the router would have run past the session, and the
detailed router saves nothing until it ends. We stopped it in its second
iteration and started it again with ``ROUTE_ITERATIONS=1``, to have a
routed database to sign off, however dirty. In this OpenROAD
``-droute_end_iter 1`` runs iterations 0 and 1. The restarted run gave the
same first iteration (100,791 violations, 40 minutes), and the second left
17,358 markers after 34 more minutes (1 h 14 min with pin access, 29.4 GB
at its peak)::

    [INFO DRT-0199]   Number of violations = 17358.
    route: 17358 router markers, 0 antenna violations, 0 unrouted nets

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - Lef58EolKeepOut
     - 6,884
   * - Recheck
     - 3,586
   * - Metal Spacing
     - 3,100
   * - Lef58SpacingEndOfLine
     - 1,704
   * - Short
     - 1,567
   * - Lef58CutSpacingTable
     - 492
   * - Cut Short
     - 24
   * - Corner Spacing
     - 1

By layer, 9,036 are on M2, 5,029 on M3, 1,918 on M4 and 642 on M1, the rest
above. They are spread over the whole core, at most 1,504 in any 50 um
square, with no cluster at the macros' pins, so we read them as the work of
rounds not yet run rather than as a blocked region. That is not proven:
only a router run to its end can show it.

Final database and GDS
----------------------

``flow/final.tcl`` (14 threads, 11 minutes) extracted the routed database
with the kit's rules and timed it at both corners with the flow's
constraints::

    final: slow corner, worst setup slack -103.3 ps, worst hold slack -73.2 ps
    final: fast corner, worst setup slack -55.5 ps, worst hold slack -77.2 ps
    final: 216 slew and 0 capacitance violations
    Design area 69189 um^2 54% utilization.

The setup total at SS is -19.8 ns. The stream-out with KLayout wrote a GDS
of 352 MB in about a minute. ``doc/layout_route.png`` is drawn from it by
``scripts/gds_picture.py`` (M2 to M7).

Our clock-tree check on ``4_cts.odb``::

    clock clk: port clk, period 1000 ps, 13815 tree buffers, 52958 flip-flops, 17 macros
      slow: insertion 699.6 / 744.8 / 797.2 ps (min / mean / max), skew 97.6 ps
      fast: insertion 389.2 / 421.5 / 457.4 ps (min / mean / max), skew 68.2 ps
      slow: insertion 723.9 / 725.9 / 727.6 ps (min / mean / max), skew 3.8 ps   (axil_clk)
    clk and axil_clk at the slow corner: mean insertion differs by 19.0 ps
    clk and axil_clk at the fast corner: mean insertion differs by 47.2 ps
    clock_tree: 12 misses

The skew at both corners is still over 5% of the period (193.2 and 120.3 ps
in run 012), and nine SRAM clocks lead the flops by less than 40 ps at FF
(14.6 to 37.3 ps), one by 88.2 ps. The SRAM taps aim at the mean of
``mean_clock_arrival`` (682.5 ps), which is below the flops' own mean
(744.8 ps by our check), since the balancing moved the flops and not the
gates' pins.

Sign-off
--------

The full sign-off run (``signoff run signoff/fru.toml``, both modes) was
started on this GDS together with the hand-off views, the scan shift
simulation of ``6_final.odb`` and the reset and latency checks. The machine
stopped before any of them ended, and the build folder went with it, so
this run has no sign-off verdict. The next pass (run 015) rebuilds from
synthesis with the changes made after the freeze.
