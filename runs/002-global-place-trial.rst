Global placement of the 12-bank trial netlist
=============================================

Run: ``make place-global`` with 4 threads on the netlist synthesized at
about 18:30 from the RTL with ``BANKS`` = 12 (21 macros), scan flops swapped
in and stitched into 8 chains, placement driven by wirelength alone. The
12-bank netlist was the one in hand; ``BANKS`` = 8 came later the same day.

From the log::

    floorplan: 83298 um2 of cells and macros in a core of 499.9 x 333.3 um
    scan: chain 0 has 7043 flops
    global_place: 21 macros legal
    global_place: check_setup clean
    Design area 83898 um^2 50% utilization.
    global_place: worst setup slack -1472.5 ps

The worst paths, before any repair of slew, load or timing:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - -1,472
     - ``u_crossbar`` channel slot register
     - ``u_crossbar`` channel register (512 loads unbuffered)
   * - -1,438
     - ``u_insert.pick_lane``
     - ``u_insert.claim_descriptor`` (settle stage)
   * - -1,393
     - ``u_insert.pick_lane``
     - ``u_insert.apply_word``

The crossbar's worst path is a select with 512 loads that repair_design will
buffer. The insert engine's settle stage was restructured after this
netlist (its unit synthesis went from -534 ps to about -80 ps), so the next
placement starts from a different netlist. Timing-driven placement was
turned off because its repair passes ran past 45 minutes at 260,000 cells.

Not run: detailed placement, repair after placement, and any placement of
the 8-bank netlist. The placed timing mark of -50 ps is not met.
