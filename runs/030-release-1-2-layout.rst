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

The ECO and the final stage
---------------------------

``make final NUM_CORES=14`` went on from ``5_eco_placed.odb``, whose
stage keys were unchanged. The ECO's route routes every net again from
its guides, and that route moved setup at SS from -77.9 ps before the ECO
to -132.1 ps (``u_lookup.u_refused.hit[6]``), with 111 slew misses left,
most of them new long wires on the lookup's refused-key cache. The
threshold swap took 221 cells on the worst paths to SLVT and reached
-38.2 ps. In run 028 the same stages gave -44.9, -30.7 and -17.2 ps, so
here the ECO's own route cost what its buffers gained. An ECO that keeps
the routed wires of untouched nets, and a repair of the slew misses that
the route leaves, are the next steps.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran from 22:58 on the
final database (every stage up to date). The first start, with the
default ``--release --record``, stopped at once: the sign-off command now
compares a release run's figures with ``runs/signoff.csv`` and writes
that record only in a run of its own, so this run writes the record and
the Makefile's default is now ``--release`` alone.

The command gave no verdict. At 02:26, 3 h 28 min after its start, its
``routing`` group was still checking the layout window by window: the
first windows (``tile17`` and its parts, ``tile21``) held 3 to 54 markers
each (end-of-line keep-out, metal and corner spacing, minimum width on
M1 to M3), which the group was checking again in shifted windows, while
the router itself had ended with 0 markers. The session's end stopped
it there, before ``routing``, ``levels``, ``goals``, ``faults`` and
``record`` reported, so ``runs/signoff.csv`` still holds release 1.0's
figures. The groups that reported:

.. code-block:: text

   PASS  lock, size, bench, design, structure, coverage, placement, equiv,
         mutants (survivors 26 and 106), gatesim, rtl, crossings, grid,
         parasitics, corners, drc, power, lvs, ir, exceptions, constrained,
         clocks, sdc, macros
   N/A   rebuilt, frozen, antenna
   FAIL  electrical   slew/func and slew/shift: 101 pins over 0.32 ns at SS,
                      68 at TT, 70 at FF; worst _328600_/B1 and
                      u_lookup.u_refused.g_key[6].value[11]/D at 0.718 ns
   OPEN  slack        setup/func/SS -38.2 ps, gather_bank_last to the
                      level-0 memory's addr_in[0], 10 of 142,457 endpoints,
                      TNS -121.5 ps; hold/func/FF and hold/shift/FF -9.6 ps,
                      cache_word[78] to cache_word[790]/SI

Worst slack by corner in the func mode (the timing group's tables):
setup -38.2 / +109.5 / +153.0 ps and hold +12.2 / +11.2 / -9.6 ps at
SS / TT / FF. Static drop: ``VDD`` 1.98%, ``VSS`` 1.40%. Of the slew
misses, most lie on the refused-key registers' inputs, whose key bits
fan out to 16 entries, and on the compare logic behind them.

The own steps of ``make signoff``:

.. code-block:: text

   views        pass  48 min  Liberty, LEF, netlist, SPEF, SDC; each corner's
                              timing view in an OpenROAD session of its own
   views-check  pass  40 min  every view read back without a difference
   own-checks   FAIL  10 min  utilization 62.9% of the final core is outside
                              the floorplan check's 45% to 58%; SLVT 6.91%,
                              M7 bands, LEF bands and clock tree pass
   scan         pass  95 min  SCAN PASS: 8 chains of 8,377 and 8,378 flops,
                              8,634 cycles
   reset, reset-netlist, reset-netlist-demo, gather-latency, level-step: pass

The clock tree check (on the clock tree stage's database) reads for
``clk`` an insertion of 442.6 to 473.0 ps and a skew of 30.4 ps at SS,
265.0 to 293.0 ps and 28.0 ps at FF, with 10,985 tree buffers for 66,857
flops and 17 macros.

Not run or open
---------------

The sign-off command's ``routing``, ``levels``, ``goals``, ``faults``
and ``record`` groups did not report, and no run with the release bars
was made. ``signoff/pending`` lists ``slack`` and ``electrical`` with
this run's figures. The next run should keep the wires of the nets that
the ECO leaves alone, repair slew after the ECO's route, and put a delay
cell on the scan path that misses hold.
