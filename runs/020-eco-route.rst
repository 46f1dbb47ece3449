Post-route ECO from the guides
==============================

Run 018's ECO repaired setup and hold on extracted parasitics, but its
route of the touched nets stalled at 1,164 router violations, 656 of them
shorts on M2 beside the new cells. The router never moved the wires of
nets that the repair had left alone. In this run the ECO's route session
starts with every signal wire destroyed, so the router draws all nets again
from their global-route guides, which the routed database keeps for every
net (211,024 of 211,024). The repair session is the one of run 018's
record, with the tie and slew repair added after it.

The sources are run 018's (commit 4f32a24) with the ECO scripts of main,
on branch ``r018`` at commit f07ef0a, in run 018's build folder, so that
``make eco`` started from run 018's ``5_route.odb`` and rebuilt nothing
before it. Main carries the same ECO change (commit 28ad80f).

Repair
------

On the parasitics extracted from the routed database::

    eco_before: slow corner, worst setup slack -47.3 ps, worst hold slack -37.3 ps
    eco_before: fast corner, worst setup slack -5.7 ps, worst hold slack -30.8 ps
    eco_before: 169 slew and 0 capacitance violations
    [INFO RSZ-0042] Inserted 77 tie TIELOx1_ASAP7_75t_L instances.
    eco: 14 nets over the slew limit on extracted parasitics, 40 buffers
    [INFO RSZ-0094] Found 23 endpoints with setup violations.
    [INFO RSZ-0046] Found 677 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 626 hold buffers.
    eco: 753 cells new, resized or moved, 1418 nets with new global routes
    eco: 210344 further nets unrouted, to be routed from their guides

Setup repair again left only ``rst_n`` (-47.3 ps), and hold repair with
the flow's 10 ps margin likewise. The tie net of 78 loads became 77 tie
cells, one beside each load, and the 14 nets over the slew limit got 40
buffers at groups of at most 16 loads.

Route
-----

The route session ran on 12 threads beside the next run's clock-tree stage
(4 threads)::

    round          0       1      2    3   4   5   6
    violations  77,760  11,786  8,775  160   1   1   0
    minutes       26.4    23.0   15.2  6.0 0.6 0.0 0.2
    [INFO DRT-0267] cpu time = 12:25:43, elapsed time = 01:11:26, peak = 28872.44 (MB)
    eco: 0 router markers, 0 antenna violations
    eco_after: slow corner, worst setup slack -47.9 ps, worst hold slack -36.7 ps
    eco_after: fast corner, worst setup slack -6.3 ps, worst hold slack -30.3 ps
    tns max -479.0
    eco_after: 9 slew and 0 capacitance violations

The rounds follow run 018's first route (77,170 to 0 in 5 rounds, 50
minutes alone on the machine). The redrawn wires are not those that the
repair was timed on, so the flow's total setup miss at SS rose from -52 ps
(``rst_n`` alone, after repair) to -479 ps.

Final database
--------------

``make final ECO=1`` in the same folder::

    final: slow corner, worst setup slack -47.9 ps, worst hold slack -36.7 ps
    final: fast corner, worst setup slack -6.3 ps, worst hold slack -30.3 ps
    final: 9 slew and 0 capacitance violations

Sign-off
--------

``signoff run signoff/fru.toml --record -j 10`` on this final database, from
12:47, took 8,525 s (2 h 22 min)::

    SIGNOFF OPEN fru (not signed off): 26 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group judged passes but ``slack`` and ``electrical``, whose misses
lie under their pending rows. The groups that run 018's sign-off run had
not reached before the session ended pass here: ``ir`` (drop 1.97% on
``VDD`` and 1.39% on ``VSS``, at the level-3 memory), ``macros`` (31 of
31), ``routing`` (0 opens, 0 shorts, 0 rule violations, nothing above M7,
2.36 m of wire) and ``goals``. ``drc`` passes with no stale row.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 018
     - This run
   * - ``func`` setup at SS, worst / total
     - -49.8 ps / -185.5 ps (26)
     - -50.3 ps / -582.4 ps (44)
   * - hold at SS / TT / FF
     - -36.3 / -28.8 / -26.6 ps (FF: 3 endpoints)
     - -36.6 / -28.6 / -26.4 ps (``rst_n`` alone)
   * - setup at TT / FF
     - ``rst_n`` alone
     - ``rst_n`` alone
   * - slew pins over the limit at SS / TT / FF
     - 149 / 89 / 127, worst 1.995 ns
     - 9 / 0 / 0, worst 320.96 ps
   * - clock latency / skew / port skew (sign-off's figures)
     - not recorded
     - 430.2 / 72.7 / 27.6 ps
   * - power
     - not recorded
     - 185.3 mW

Apart from ``rst_n``, the 43 setup misses at SS all run from
``m_axis_tready`` into the load enables of the egress data registers
(``u_gather.u_align.m_axis_tdata``), by 1.7 to 24.2 ps. The ECO's repair
had met them, and the route moved them. The nine slew pins are the enables
of one clock gate and its eight copies (``u_insert.g_tail[7].g_level[0]``),
at most 0.96 ps over. Both moved with the redrawn wires, so the repair now
works to 30 ps of setup and to 90% of the slew limit (commit 3826e12). That
repair has not run.

Own checks on the final database (``make signoff-own``)::

    utilization: 50.41% (target 50%, 49 to 51% accepted)
    SLVT share: 3.80% of 209840 cells (at most 28%)
    routing: 211766 routed signal nets, layers M1 to M7, 0 with wires in the M7 bands
    scan: 53073 scan flops, chains of 6634, 6634, 6634, 6634, 6634, 6634, 6634, 6635
    M7 use: 2528 of the 4608 allocated tracks (54.9%), 122588 um of metal, 0 tracks in the bands
    m7_lef: pass
    clock_tree: 12 misses

The clock-tree check reads run 018's tree, which this run keeps, so its
misses are run 018's (runs/019 finds their causes). The M7 band check read
the abstract written from run 018's final database, since the ECO moves no
pin and no band.

The scan shift simulation of the final database (``tests/scan/run``) passes::

    SCAN PASS: 8 chains, 6891 cycles

Hand-off views
--------------

``make handoff FINAL_GIVEN=1`` and ``make handoff-check`` at commit c86447f,
on this final database in a build folder of their own::

    pin_order: 714 pins, 784 shapes (293 east, 127 north, 292 west, 72 face)
    views: func clk 1206 delays against u_writer.head[40]$_DFF_P_/CLK, +0.1 ps at slow, -0.1 ps at typical, +0.0 ps at fast
    views: shift clk 1206 delays against u_insert.g_lane[2].u_lane.owner_descriptor[5]$_DFFE_PP_/CLK, -0.2 ps at slow, +0.1 ps at typical, -0.2 ps at fast
    compare: latency: slow clk min 253.1 max 456.1 ps, func mean 403.4 reference 403.4, shift mean 407.7 reference 407.6
    compare: latency: fast clk min 173.9 max 326.2 ps, func mean 288.4 reference 288.5, shift mean 290.5 reference 290.4
    handoff_check: every view read back without a difference

The SDC views now take the register nearest the mean at all three corners
(commit 9ab342f), which removes run 018's one difference (5.1 ps at FF).
The integration notes give this run's figures.

Not run
-------

The ECO's repair to margins (commit 3826e12) and a second sign-off run
after it. ``signoff run --release`` was not run.
