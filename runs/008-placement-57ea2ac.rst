Placement of the reworked netlist
=================================

Run: commit 57ea2ac, the first netlist with every unit reworked (runs/007).
Synthesis, floorplan and global placement came from the CI rehearsal of that
commit (``.ci/run`` in a fresh clone with an empty home, 12 threads, 39 min 49
s in all, every stage passed). The repair stages and detailed placement ran
from that global placement with ``make place NUM_CORES=8`` in 36 min 21 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
     - Buffers
   * - Synthesis
     - n/a
     - n/a
     - n/a
     - 188,576
     - 10
   * - Global placement (unbuffered)
     - -88,616
     - -264,113
     - 29,765
     - 188,561
     - 2
   * - ``repair_design``
     - -1,644.5
     - -3,636
     - 11,640
     - 208,045
     - 19,486
   * - ``repair_timing``, rounds 1 to 4
     - -761.8 / -530.6 / -421.7 / -358.7
     - -1,544
     - 9,878
     - 208,227
     - 19,666
   * - Detailed placement
     - -375.2
     - -1,542
     - 9,894
     - 208,227
     - 19,666

Slow corner, ``constraints/fru_flow.sdc``, ideal clocks, placement
parasitics. The core is 438.6 x 292.4 um at 50% (53% after repair), 17
macros, 4.2% SLVT, 148 slew violations left after legalization.

Against commit 96b2a84 (runs/004) the netlist has 139,000 fewer cells, and
the placed worst slack is -375 ps where global placement alone was at
-2,005 ps.

After ``repair_design`` the worst paths started at a few registers whose
loads spread across the die, each buffered as a chain of about 30 repeaters
before any logic (``u_insert.pick_lane``, the 2-bit select of the settle
stage's lane mux, -1,644.5 ps over 627 endpoints). By start point, from the
3,000 worst endpoints of the repaired database:

::

    -1644.5  627  u_insert.pick_lane
    -1149.1  310  u_insert.blocked_context
     -793.3  254  u_writer.buffer_read
     -764.5  953  u_insert.claim_descriptor
     -691.4   10  u_lookup.probe_set
     -665.9   68  u_free_list.tag_result
     -607.9  377  u_insert.u_levels queue counts
     -567.0  294  u_insert.d1_valid

``repair_timing`` rebuffers them with timing in view and brought the worst
slack to -358.7 ps. After detailed placement the worst paths start at the
gather's retire queue (-375.2 ps), an insert lane's job register (-365.9 ps)
and ``u_insert.pick_lane`` again (-362.6 ps).

The two worst endpoints after detailed placement are ``scan_out[1]`` and
``scan_out[2]``: the flow's constraints leave ``scan_en`` free, so the last
flop of a chain reaches its gated ``scan_out`` with the 900 ps port budget.
In the ``func`` mode ``scan_en`` is held at 0 and the gate cuts that path
(review row R9), so the worst path of the function is the lane pick at
-362.6 ps.

Not met: the -50 ps mark.

Copies of the high-fanout registers
-----------------------------------

The fix that followed from the report is in the RTL: copies of those
registers, each driving the loads of one group (commit a09cdad). The insert
engine's lane pick has four more copies, one per group of settle inputs, and
``d1_valid`` one; the writer's beat array is read in four 68-bit slices,
each through its own copy of the read index; the free list's result tag is
one registered flag per use; the lookup's probe set has three copies. Each
copy is kept apart from synthesis merging. All 12 bench runs pass with the
same workload figures.

The CI rehearsal of a09cdad (fresh clone, empty home) passed in 33 min 58 s
and gave the synthesis and global placement, and ``make place NUM_CORES=8``
took 34 min 5 s from there.

.. list-table::
   :header-rows: 1

   * - Stage
     - 57ea2ac WNS (ps)
     - a09cdad WNS (ps)
     - a09cdad TNS (ns)
     - a09cdad failing endpoints
   * - ``repair_design``
     - -1,644.5
     - -1,108.8
     - -3,198
     - 11,613
   * - ``repair_timing``, round 4
     - -358.7
     - -360.2
     - -1,327
     - 9,871
   * - Detailed placement
     - -375.2
     - -377.0
     - -1,344
     - 9,900

Synthesis gave 189,553 cells (189,542 without buffers and ties), and 209,136
after repair, 5.1% SLVT, 77 slew violations left, core 439.0 x 292.6 um at
50% (53% after repair). The copies took 536 ps off the worst slack after
``repair_design`` and 200 ns off the total after detailed placement, but
``repair_timing`` had already reached the same worst slack without them. The
worst endpoints are again the two ``scan_out`` ports (-377.0 ps), then the
insert engine's retire read into the bank C write data (-360.2 ps) and the
lookup's probe set into the bank enable (-352.9 ps). These and the
``claim_descriptor``, ``blocked_context`` and level write-queue paths are
logic depth across units, not fanout, and are the next RTL work. ``signoff run --early`` passed on
``3_place.odb`` (lock, placement with taps only judged, exceptions,
constrained with 209,900 timed endpoints, sdc: SIGNOFF PARTIAL), as it did
on the global placement in the CI rehearsal. Not run: the clock tree and routing of
this netlist.
