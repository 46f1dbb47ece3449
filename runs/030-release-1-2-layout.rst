Release 1.2's layout after its last three mends
===============================================

Run 030 lays out release 1.2's RTL at c4ae071 from synthesis with
``make final NUM_CORES=14`` in the main checkout, with the flow of e573ddc,
whose stages write no net that bears an instance's name (runs/028). Two
earlier starts, at 98a2b8e and 03e5dca, were stopped in their global
placement when the netlist mismatch and the Icarus fault of runs/029 were
found.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis
     - 221,041 cells, 67,726 um2 (run 028: 212,789 and 66,383)
   * - Floorplan
     - 73,125 um2 of instances, 56.9% of the core fixed at RTL freeze

Not run or open
---------------

The run had reached global placement when this record was written. The
stages after it, the sign-off command, the hand-off views and the own
checks have not run on release 1.2's final RTL.
