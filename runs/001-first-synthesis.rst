First synthesis and the bank count
==================================

Run: ``make synth`` on the RTL of commit fa8a299 with its working-tree
changes of the time, once as written (``BANKS`` = 12) and once with ``BANKS`` =
8, ORFS Yosys at the slow corner with LVT, RVT and SLVT, macros as black
boxes. No scan flops yet. Figures from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cells
     - Flip-flops
     - Area, macros included (um2)
     - Macros
   * - 12
     - 273,081
     - 56,356
     - 79,437
     - 21
   * - 8
     - 266,196
     - 55,049
     - 67,567
     - 17

The specification estimates about 50,000 cells. Both counts are more than
five times that, so the bank count cannot bring the design near the estimate.
We set ``BANKS`` = 8, the count nearest to it, as the requirements allow (8 to
14, capacity at 128 cells per bank), which leaves a buffer of 1,024 cells.
Nothing was padded or cut.

Most of the excess is buffering in flip-flops, from the unit syntheses of the
same day (ASAP7 RVT cells, each unit alone):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Largest register banks
   * - ``fru_insert_engine``
     - 66,939 (after its first timing rework, 86,788 before)
     - four search lanes, context cache, write queues
   * - ``fru_context_lookup``
     - 62,939
     - per-context flags, signatures and pending counts, 16 refused keys
   * - ``fru_gather_engine``
     - 46,000 (about)
     - 8-cell data FIFO, 32-node queue, 1,024-bit accumulator
   * - ``fru_cell_writer``
     - 43,118
     - 32-beat ingress buffer
   * - ``fru_free_list``
     - 18,156
     - prefetch and request queues
   * - ``fru_descriptor_pool``
     - 10,245
     - 512-bit free map and level maps
   * - ``fru_crossbar``
     - 7,134
     - channel stations
   * - ``fru_registers``
     - 4,228
     - counters
   * - ``fru_header_extract``
     - 2,430
     -

The size check of sign-off allows 1.5 times the locked 100,000 cells, so the
design fails it as it stands. This is listed in ``signoff/pending``.
