Repair after global placement
=============================

Run: the new repair stages on the global placement of the 12-bank trial
netlist (run 002: RTL of commit fa8a299 with ``BANKS`` = 12, 21 macros,
263,474 cells at synthesis, of which 22,467 buffers). That database was the
one at hand. The 8-bank netlist of commit 96b2a84 (run 004) was not placed
again, and its figures are not repeated here. OpenROAD ran with 8 threads.
The repair commands ran in scratch sessions with the stages' own command
sequence, and detailed placement ran from ``flow/detail_place.tcl``.

Cause
-----

The worst paths after global placement were not logic depth. ABC had strung
high-fanout selects into chains of ``BUFx2`` (20 in series on a select with
about 200 loads), and nothing had repaired slew or load, so an ``INVx1``
drove 55 fF at 941 ps of slew.

Removing the 22,459 synthesis buffers and running ``repair_design`` gave
25,054 buffers back, placed along their nets. It fixed 4,793 slew and 850
capacitance violations but left the worst slack where it was. The worst
path now starts at the lookup's header queue (``u_lookup.u_queue.oldest``),
whose bits select among 256 contexts spread over the west half of the die.
For a slew fix on such a net, ``repair_design`` puts repeaters along the
Steiner tree, each taking the loads near it, and that is a chain again::

     2    1.8   35.8   62.8   62.8 ^ u_lookup.u_queue.oldest[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   10.0   26.6   29.8   92.7 ^ load_slew12902/Y (BUFx6f_ASAP7_75t_L)
     8    9.7   27.2   38.6  131.2 ^ wire12901/Y (BUFx6f_ASAP7_75t_L)
   (20 more buffers of 8 to 13 loads each)
    11    8.3   30.4   33.3  715.8 ^ load_slew12876/Y (BUFx4f_ASAP7_75t_L)

Setup repair (``repair_timing``) rebuffers such paths with timing in view.
Over all 22,453 failing endpoints it moved the total by about half a percent
in four minutes, so we give it the worst paths only, in rounds of 300
iterations.

Results
-------

Slow corner, ``constraints/fru_flow.sdc``, ideal clocks, placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Instances
     - Buffers
     - Time
   * - Global placement (run 002)
     - -1,472.5
     - -12,290
     - n/a
     - 284,038
     - 22,459
     -
   * - Buffers removed
     - -245,977
     - -979,991
     - n/a
     - 261,579
     - 0
     - 1.3 min
   * - ``repair_design``
     - -1,467.0
     - -13,400
     - 22,453
     - 286,633
     - 25,054
     - 22.5 min
   * - ``repair_timing``, round 1
     - -963.8
     - -10,551
     - 22,319
     - 286,730
     - 25,144
     - 5.5 min
   * - round 2
     - -841.0
     - -9,805
     - 22,302
     - 286,799
     - 25,207
     - 6.0 min
   * - round 3
     - -775.0
     - -8,832
     - 21,815
     - 286,856
     - 25,260
     - 7.1 min
   * - round 4
     - -723.9
     - -8,200
     - 21,566
     - 286,941
     - 25,341
     - 5.7 min
   * - Detailed placement
     - -728.4
     - -8,262
     - 21,613
     - 286,941
     - 25,341
     - 12.8 min

Each ``repair_design`` and ``repair_timing`` session also spent about 2
minutes reading the database and 2 minutes on each estimate of placement
parasitics. Of the 12.8 minutes of detailed placement, legalization and
mirroring took under a minute and ``check_power_grid`` on VDD and VSS about
9 (14 in the first run). Legalization moved cells 0.2 um on average and 19.9 um at most, and cost
4.5 ps of worst slack. SLVT cells went from 9.3% of the netlist to 6.4% of
the placed cells. After detailed placement 92 slew and no capacitance
violations are left.

From the placement log::

    place: 21 macros legal
    place: 573882 supply pins connected
    place: supply grid connected
    place: check_setup clean
    place: 92 slew and 0 capacitance violations
    place: worst setup slack -728.4 ps, total -8261769 ps, 21613 failing endpoints
    place: 266358 cells, 25341 of them buffers, 6.4% SLVT

The five worst endpoints after detailed placement:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - -728.4
     - ``u_insert.u_levels.g_queue[0].u_queue.slot_valid[1]``
     - ``u_insert.context_write_data[57]``
   * - -727.6
     - the same
     - ``u_insert.context_write_data[55]``
   * - -727.0
     - the same
     - ``u_insert.context_write_data[56]``
   * - -724.7
     - ``u_writer.buffer_read[1]``
     - ``u_writer.plan[135]``
   * - -724.5
     - the same
     - ``u_writer.plan[132]``

The worst path has 52 cells, and 30 of them are buffers in chains of 7 to 14
on a few high-fanout nets. The writer's path has the same form (8 buffers in
series on ``buffer_read``, then 9 on a select further on). So the chains are
still the main cost, now built by the slew repair rather than by ABC.

What failed and what is open
----------------------------

The first detailed placement run crashed in OpenSTA's fanout count
(``sta::max_fanout_violation_count``, signal 11) after all its checks had
passed, and wrote no database. The count is left out of the stage reports,
since no fanout limit is set, and the second run passed.

The repair commands of ``flow/repair_design.tcl`` and
``flow/repair_timing.tcl`` were run in scratch sessions, not by make. Those
sessions did not run ``buffer_ports``, which the stage now does before
``repair_design``, and did not connect the new buffers' supplies, which
``flow/detail_place.tcl`` now does first. Neither changes the timing.

Not run: the repair stages on the 8-bank netlist of commit 96b2a84 or on the
synthesis without ABC buffering (commit ee67120, 298,100 cells with 10
buffers). Hold is not judged before the clock trees. The -50 ps mark after
placement is far off.

The clock-tree stage (``flow/cts.tcl``) was started on this placement and
stopped by hand after 30 minutes, to leave time for the flow's own checks.
By then it had held back the 21 SRAM clock pins and built the trees: 200
clock nets (the two roots and the branches behind the clock gates), 7,959
clock buffers and 76 delay buffers to balance the latency of ``clk``. It had
not yet measured the mean arrivals, delayed the ``axil_clk`` root, tapped the
SRAM clocks or repaired setup and hold, so it gives no figures and wrote no
database. Global routing (``flow/global_route.tcl``) was not run.

Next, ``repair_design -buffer_gain`` should build fanout trees for the
high-fanout nets before the slew repair, in place of the repeater chains.
The RTL retiming of the lookup, writer and insert engine that is under way
takes the rest.
