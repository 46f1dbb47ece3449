Release 1.2: layout of the mended RTL from synthesis
====================================================

This run lays out release 1.2's RTL as it stands at b0a42ed (no RTL file
has changed since) with ``make final`` in the main checkout, from an
empty flow folder for every stage. It started at 19:33 on 28 December.
At 21:05, once the clock trees were saved, the run was stopped and
started again with one change to the global route stage (commit ca50452):
after the hold repair's legalisation and incremental route, setup is
repaired once more on the new routes. In run 026 that step had taken the
lookup's hint compare from -20.7 to -136.6 ps without a repair to follow.
No earlier stage was redone by the restart.

Stages
------

Times are the dates of the stage logs.

.. list-table::
   :header-rows: 1
   :widths: 24 10 24 42

   * - Stage
     - Ended
     - Setup at SS (WNS / TNS, endpoints)
     - Notes
   * - Synthesis
     - 19:41
     - n/a
     - 212,789 cells, 66,383 um2
   * - Floorplan
     - 19:42
     - n/a
     - 72,002 um2 of cells and macros, 56% of the core
   * - Global placement
     - 20:06
     - -160.8 ps / -46.4 ns, 1,345
     - run 026: -75.5 ps / -28.3 ns, 1,228
   * - Placement and repair
     - 20:21
     - -2.5 ps / -2 ps, 1
     - 234,092 cells, 21,322 buffers
   * - Clock trees and repair
     - 21:05
     - -51.5 ps / -11.8 ns, 932
     - hold +6.0 ps; 259,122 cells, 40,891 buffers, 5.5% SLVT;
       clk flops 432.5 to 469.3 ps late at SS
   * - Global route and repair
     - 22:41
     - -35.8 ps / -396 ps, 70
     - 0 overflow (M2 52.3%, M3 48.7%, M4 50.6%, M7 13.9%); hold
       -7.3 ps; 65 slew misses; 261,547 cells, 43,316 buffers, 6.3% SLVT

The global route's steps, each on the same routes as its report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup at SS
     - Endpoints
   * - Before repair
     - -213.4 ps / -154.7 ns
     - 3,414
   * - After the setup repair
     - -45.9 ps / -14.3 ns
     - 1,325
   * - After the hold repair, legalised and rerouted
     - -75.1 ps / -19.5 ns
     - 1,360
   * - After the second setup repair, legalised and rerouted
     - -35.8 ps / -396 ps
     - 70

Before its repair the worst paths ran inside the insert lanes (lane 3's
``piece_start8`` into ``remainder_offset``), with flop outputs at 290 ps
of slew on long wires and the launch clock 92 ps after the capture clock.
After it the worst endpoints are the address pins of the level-0 memory
(bank 0), fed from lane 7's ``lower_at_most_held``, and the insert
engine's ``apply_write_data`` and ``apply_word``.

This netlist places worse than run 026's (2698c75, 889 cells more):
-160.8 against -75.5 ps at global placement, and -11.8 against -3.6 ns
after the trees. The three loops that b0a42ed rewrote for Icarus are in
the lookup, the crossbar and the gather, while the worst paths here are
in the insert engine, so the difference is taken to come from placement
rather than from those modules' logic. That was not checked.

Detailed route and ECO
----------------------

The detailed route on 12 threads (22:41 to 23:56, 63 min in the router,
peak 32.8 GB) went through 99,974, 15,806, 11,851, 299, 9 and 0
violations in rounds 0 to 5::

    route: 0 router markers, 0 antenna violations, 0 unrouted nets

The ECO's repair on the extracted route started from::

    eco_before: slow corner, worst setup slack -44.9 ps, worst hold slack 0.5 ps
    eco_before: fast corner, worst setup slack 126.7 ps, worst hold slack -13.6 ps
    tns max -3321.9
    eco_before: 584 slew and 4 capacitance violations

It put 285 buffers on 225 nets over the slew limit, resized 1,250 cells
(1,116 of them to a faster threshold) and added 770 hold buffers. On its
own estimate, with the 30 ps margin that it repairs to, setup ended at
-10.8 ps on 97 endpoints (worst the aligner's ``m_axis_tdata`` flops)
and hold at +10.0 ps. 2,342 cells were new, resized or moved, and every
signal net was unrouted for the route from the guides, which started at
00:19.

The placement at global route is drawn in ``doc/layout_028_global_route.png``
(``scripts/layout_picture.py`` on ``5_global_route.odb``). Logic fills
the middle band between the north and south banks, and the insert engine
and level memories crowd the east side, where the worst paths of the
global route end.

The route from the guides (00:19 to 01:23) ended clean, and its
extraction read::

    eco: 0 router markers, 0 antenna violations
    eco_after: slow corner, worst setup slack -30.7 ps, worst hold slack 12.0 ps
    eco_after: fast corner, worst setup slack 143.4 ps, worst hold slack -14.6 ps
    eco_after: 0 slew and 0 capacitance violations

The threshold swap took 92 cells to SLVT in five passes (one undone for
hold) and read -17.2 ps at SS on the ECO's extraction, 5.4% SLVT. The
final stage (01:37) wrote the GDS and read, on its own extraction::

    final: slow corner, worst setup slack -40.5 ps, worst hold slack 23.9 ps
    final: fast corner, worst setup slack 143.4 ps, worst hold slack 2.6 ps
    final: 146 slew and 0 capacitance violations

Not run or open
---------------

The final database misses setup by 40.5 ps at SS and has 146 slew
misses, so it is not a candidate for sign-off as it stands, and the
sign-off command, the hand-off views and the own checks did not run on
it. The hold miss of -14.6 ps at FF after the ECO route is met in the
final stage's reading (+2.6 ps). Why the final stage reads 23 ps worse
setup than the swap's session on the same wires, and where the slew
misses are, was found after the work landed (below). Release 1.2's RTL
changed again after this run, so its layout is run again from synthesis
with the flow mended, and this database is not taken further.

Why the ECO read better than the final stage
--------------------------------------------

Both SPEFs hold the same wires (``5_eco.spef`` and ``6_final.spef`` differ
by 1,457 bytes, all of them in net names). The difference is in the
reading. ``insert_buffer`` in the ECO gave each slew buffer and its net
one name (``eco_slew74008`` is both), and the clock tree's ``axil_clk``
delay chain did the same. In a SPEF the inner nodes of such a net
(``eco_slew74070:91``) read as pins of the instance of that name, so
OpenSTA dropped their resistors and capacitors with STA-1652 warnings, and
278 nets, most of them the ECO's own slew buffers' outputs, timed with
almost no wire. The final stage renamed those nets before its extraction
and read them whole.

Both readings were repeated from the saved databases with the flow's
settings (``make flow-script``, 2 threads)::

    5_eco_vt.odb + 5_eco.spef (120 STA-1652 warnings):
      study: slow corner, worst setup slack -17.2 ps, worst hold slack 12.0 ps
      study: fast corner, worst setup slack 143.4 ps, worst hold slack -14.6 ps
      study: 0 slew and 0 capacitance violations
    6_final.odb + 6_final.spef (no warning):
      study: slow corner, worst setup slack -40.5 ps, worst hold slack 23.9 ps
      study: fast corner, worst setup slack 143.4 ps, worst hold slack 2.6 ps
      study: 146 slew and 0 capacitance violations

The worst path of the final reading, ``u_lookup.u_queue.oldest[108]`` to
``u_lookup.u_refused.hit[3]`` at -40.5 ps, runs through ``eco_slew74008``
and its fanout of 11. On the ECO's extraction the worst path to that
endpoint had +29.1 ps. So the ECO repaired slew, setup and hold on wrong
parasitics wherever it had buffered, and its slew buffers' own nets were
the ones it could not see. Every stage now writes its database with such
nets renamed (``separate_net_names`` in ``flow/setup.tcl``), the ECO and
the tree give their new nets names of their own, and each reading of a
SPEF in the ECO stages stops if a net still bears an instance's name. On
this run's ``5_eco_vt.odb`` that check stops with ``278 nets bear an
instance's name, and 5_eco.spef would lose their wires``.
