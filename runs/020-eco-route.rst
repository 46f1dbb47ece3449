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
