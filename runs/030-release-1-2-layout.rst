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
   * - Global placement
     - 241,967 cells, -168.7 ps worst setup, 1,920 failing endpoints (run
       028: -160.8 ps, 1,345)
   * - Placement after repair
     - 242,692 cells, +0.2 ps worst setup (run 028: -2.5 ps)
   * - Clock tree and hold repair
     - 270,285 cells, 43,062 buffers, -46.0 ps worst setup over 1,333
       endpoints, -0.2 ps worst hold (run 028: -51.5 ps over 932, +6.0 ps)
   * - Global route
     - no overflow; -122.9 ps before repair, -30.5 ps after the hold repair
       and legalisation, then -1.5 ps over 3 endpoints, hold +7.0 ps, 69
       slew misses left for the ECO (run 028: -35.8 ps over 70 endpoints,
       hold -7.3 ps)
   * - Detailed route
     - 0 markers, 0 antenna violations, 0 unrouted nets after 5 rounds
       (107,968, 17,287, 13,307, 7 and 0 markers), 75 minutes on 12
       threads, 33.9 GB peak
   * - Extraction before the ECO
     - -77.9 ps worst setup at SS, -7.3 ps worst hold at FF, 752 slew and
       6 capacitance misses (run 028: -44.9 ps, -13.6 ps, 584 and 4)
   * - ECO placement
     - 358 nets over the slew limit, 489 buffers; 3,716 cells new, resized
       or moved, 7,626 nets given new global routes and 269,440 left to
       route from their guides
   * - ECO route
     - every net routed again from its guides: 0 markers and 0 antenna
       violations after 7 rounds (109,726 markers after the first), 79
       minutes of routing on 12 threads, 33.8 GB peak; -132.1 ps worst
       setup at SS (``u_lookup.u_refused.hit[6]``), -9.6 ps worst hold at
       FF, 111 slew misses
   * - Threshold swap
     - 221 cells to SLVT in 5 passes, none undone for hold; -38.2 ps at
       SS, hold unchanged, 110 slew misses; 5.6% of the cells SLVT
   * - Final stage
     - 80,806 um2 of instances, 63% of the core; -38.2 ps worst setup
       and -121.5 ps TNS at SS, +12.2 ps hold at SS, +134.3 ps setup and
       -9.6 ps hold at FF, 110 slew misses; GDS of 439 MB

Global route read -1.5 ps, and the first extraction of the routed
database -77.9 ps, against run 028's gap of about 9 ps (-35.8 to -44.9).
We read the worst paths at SS on the routed database with the ECO's own
extraction, in an OpenROAD session of the flow's setup that loaded
``5_route.odb``, called ``read_parasitics 5_eco_routed`` of
``flow/eco_common.tcl`` and ran ``report_checks -path_delay max -corner
slow``. TNS is -2,268.3 ps. The worst endpoints are in the lookup:

.. code-block:: text

   u_lookup.u_refused.hit[3]$_DFFE_PP_/D           -77.9 (VIOLATED)
   u_lookup.found[0]$_SDFF_PN0_/D                  -55.1 (VIOLATED)
   u_lookup.found[3]$_SDFF_PN0_/D                  -55.0 (VIOLATED)
   u_insert.u_levels.u_level0_bank0...addr_in[1]   -53.5 (VIOLATED)

The worst path starts at a lookup queue register (``u_queue.oldest[104]``)
whose scan flop (``SDFHx1``, the kit's only scan flop) drives 15.3 fF at
197 ps of slew. A buffer and an ``INVx2`` with a fanout of 11 and 39 fF
follow at 200 and 240 ps, and an ``OR4x1`` drives 19.5 fF at 187 ps just
ahead of the endpoint. Those stages take about 370 ps of the path. The
path to ``found[0]`` starts the same way (``oldest[171]``, 357 ps of slew
on 28.2 fF). These nets are among the 752 slew misses that the ECO
buffers, so the gap comes from wires that placement estimated short and
extraction found long behind a few weak drivers. Buffering the lookup
queue's outputs, or a slew margin at global route that buffers such nets
before routing, are the fixes to try next.

Not run or open
---------------

The ECO's detailed route was stopped in its first round, to free the
memory for reading the paths above, since the session's end would have
stopped it before it finished. The ECO's result, the threshold swap, the final stage and its GDS, the
sign-off command, the hand-off views and the own checks have not run on
release 1.2's final RTL. The stages are kept in the build folder, and a
stage is redone only when its inputs' content changes.
