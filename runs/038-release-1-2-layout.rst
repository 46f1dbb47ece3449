Release 1.2's layout with the mends of rows P5 to P7
====================================================

Run 038 lays out the RTL of bbaddb0, which holds the mends of review rows
P5 and P6 and the partial mend of P7, with ``make final NUM_CORES=14`` in
a separate checkout, from synthesis. The flow is that of run 035: the kit's
small-drive cells allowed, and the clock tree stage's slew repair before
its setup repair. A first start at e3b1ca6, before the per-node cut mark
of runs/036, was stopped in its global placement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis
     - 230,381 cells, 64,883 um2 with macros (run 035 at a4a3a10: 228,243
       and 64,570)
   * - Floorplan
     - 70,877 um2 of instances, 55% of the core
   * - Global placement
     - 259,212 cells, -295.3 ps worst setup over 4,289 endpoints;
       ``check_floorplan`` 57.7%, every target met, 8 chains of 8,608 and
       8,609 flops
   * - Placement after repair
     - 260,101 cells, -13.7 ps worst setup over 69 endpoints (TNS
       -234 ps), 74,261 um2, 58% (run 035: -34.1 ps over 1,248)

Placement reads better than run 035's (-13.7 against -34.1 ps) on a
netlist 313 um2 larger. We did not read the paths of either run to find
out why.

The figures above are those that the run had written when this record was
committed. The clock tree stage was running then, and global route, the
detailed route, the ECO rounds, the final stage and ``make signoff`` had
not started, so this RTL has no routed timing, no electrical or clock tree
figures and no sign-off verdict yet.

