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
STAGE_ROWS

NOT_DONE
