Small-drive cells and the clock tree stage's slew repair
========================================================

The search-rate mend of runs/033 took the floorplan to 58.5%, over the 58%
band that ``scripts/check_floorplan`` holds. Its RTL went into the tree at
a4a3a10 together with two flow changes, and run 035 lays that commit out in
a separate checkout with ``make place`` and then ``make cts`` (10 threads
for placement, 6 for the clock tree stage, beside simulation and proofs),
to see whether both fit before the layout of the release.

Changes
-------

- ``DONT_USE`` no longer bars the kit's small-drive cells (``xp33``,
  ``xp5``, ``xp67`` and the like), which the platform leaves out by
  default. With them, synthesis gives 64,570 um2 of cells and macros,
  against 69,278 um2 for the same mend without them (runs/033).
  ``scripts/unit_timing`` maps with the same list.
- ``flow/cts_setup.tcl`` runs ``repair_design`` before the setup repair.
  The clock tree stage copies clock gates and every copy keeps the
  original's enable net, which run 034 found at 735 ps of slew on 31
  copies, and no stage repaired that net before global route.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 034 (ac140a9, no mend)
     - Run 035 (a4a3a10)
   * - Synthesis, cells and area with macros
     - not read
     - 228,243 cells, 64,570 um2
   * - Floorplan utilization (``Design area``)
     - 57.3%
     - 55%
   * - Global placement, ``check_floorplan``
     - 59.3% (timing-driven)
     - 57.4%, every target met
   * - Global placement, worst setup
     - not read
     - -352.1 ps, 3,623 endpoints
   * - Placement after repair
     - -3.9 ps, 19 endpoints
     - -34.1 ps, 1,248 endpoints (TNS -16.8 ns), 57.5%
   * - Clock tree, before setup repair
     - not read
     - -813.8 ps, 5,091 endpoints
   * - After the stage's ``repair_design``
     - none run
     - 302 slew and 82 capacitance violations, 1,387 buffers; -207.6 ps
   * - After the setup repair (300 iterations)
     - -82.9 ps
     - -83.1 ps, 2,988 endpoints

The small cells keep the mend's logic inside the band: 41,699 um2 of cells
at global placement against 43,082 um2 in the stopped run of runs/033. The
price is weaker drivers. Placement ends at -34.1 ps where run 034 ended at
-3.9 ps, with the worst endpoints on the insert engine's level queues
(``u_insert.u_levels.write_space``), ``u_insert.d2_tail_descriptor`` and
the engine's cache words.

After the clock tree is built, the worst paths end on the enables of clock
gates (``u_gather.u_releases``, ``u_writer.u_words``, the insert engine's
tail and word gates), whose clocks arrive early in the tree. The stage's
new ``repair_design`` buffers the copied gates' enable nets, and the setup
repair, which works on the worst endpoint only (``-repair_tns 0``), leaves
-83.1 ps. Global route's repair took run 030 from -46.0 ps after the clock
tree to -1.5 ps, so the release's layout goes on with the same flow.

Not run
-------

The run was stopped in the clock tree stage's hold repair, which had
buffered 1,396 scan-in pins and still read -5.3 ps at FF, to free the
machine for the release's layout (run 038). Global route and the later
stages were not run on a4a3a10, whose RTL lacks the mends of runs/036 and
runs/037.
