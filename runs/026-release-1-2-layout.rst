Release 1.2: first layout of the mended RTL
===========================================

This run lays out release 1.2's RTL (runs/025) with the flow and settings
of release 1.1 (run 024), from synthesis, in the main checkout at commit
2698c75's RTL (``make final``, every stage on its pinned thread count,
started at 15:38 on 28 December beside bench and review work). It had not
finished when the work landed, so it is a trial judged at the stages it
reached. The sign-off command has not run on it. The RTL changed once more
after it started (b0a42ed, three loops rewritten so that Icarus compiles
them), which synthesizes to 212,789 cells instead of 213,678, so release
1.2's layout has to start again from synthesis.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Stage
     - Log date
     - Setup at SS (WNS / TNS, endpoints)
     - Notes
   * - Synthesis
     - 15:56
     - n/a
     - 213,678 cells, 66,428 um2
   * - Floorplan
     - 15:58
     - n/a
     - 71,586 um2 of cells and macros in the fixed core
   * - Global placement
     - 16:22
     - -75.5 ps / -28.3 ns, 1,228
     - ``check_floorplan``: 57.9% of the core, every target met
   * - Placement and repair
     - 16:34
     - -5.1 ps / -31 ps, 18
     - 235,060 cells, 21,401 buffers
   * - Clock trees and repair
     - 17:24
     - -35.6 ps / -3.6 ns, 362
     - hold +1.1 ps; 257,581 cells, 38,564 buffers, 4.6% SLVT
   * - Global route and repair
     - 18:59
     - -136.6 ps / -710 ps, 70
     - 0 overflow on every layer (M2 49.0%, M3 47.2%, M4 50.7%,
       M7 13.8%); before its repair -197.8 ps / -64.3 ns, 1,375
       endpoints; -20.7 ps on 56 after the setup repair, hold +6.2 ps

After the clock trees, the worst paths start at the gather aligner's
``flight_valid`` flops and end at the writer's event flops, with a
launch clock 77 ps later than the capture clock. The global route's setup
repair then stalled at -39.2 ps on ``u_insert.route_select[8]``, the
insert engine's settle select for its eight search lanes, for most of its
iterations, and ended at -20.7 ps on 56 endpoints, the worst into the
lookup's ``probe_hinted`` flop. The placed design fills 57.9% of the
core (run 023: 50.4%), and the 1,024 link flags of the free list add about
700 um2 to the synthesis.

The stage's log, read after the work had landed, shows that the hold
repair finished at 18:57. It worked 1,740 rounds, most of them at -6.7 ps
on the scan inputs of the lookup's hint keys, and put in 21 buffers. After
its legalisation and the incremental route, the worst setup was -136.6 ps
on the same ``probe_hinted`` endpoint, 70 endpoints in all. On that path
the lookup's ``decide_busy`` selects the key to compare, and one buffer
drives nine compare gates up to 55 um apart, the farthest of which
takes 201 ps on the slow edge at its input. A fresh global route of the
saved database in a session of its own read -149.9 ps and -20.6 ns, so
the estimates at this stage move by tens of ps from one route of the
same cells to the next.

Not run
-------

The detailed route started at 18:59 and was in its first round (10%
done, 21 GB) when the session stopped it. The ECO stages, the final
stage, the sign-off command, the hand-off views and the own checks did
not run. Release 1.2's layout restarts from synthesis in run 028.
