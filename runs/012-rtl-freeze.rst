RTL freeze
==========

The RTL was frozen at commit 7ac681c, after the unit rework for placed
timing, and commit 06889f0 fixed the outline that this run computed. The
RTL changes since a09cdad each answer a path of run 010's list, a review row
or a failing test:

* registered decisions and kept copies where one register steered hundreds
  of flops (insert queue, insert engine selects, level write queues,
  descriptor search, free-list pops, lookup probe and phase, writer pops and
  plans, gather rotate and ring mask), from the placed paths of commit
  a09cdad;
* one core reset copy per unit (14 in all), and ``rst_n`` and
  ``s_axil_aresetn`` straight into a flop, from the reset paths at -270 and
  -211 ps;
* the writer's ``verdict_room`` flag, from review row S10;
* a late drop of a pass-through packet keeps its egress flags, from the
  bench's exhaust and registers runs (a descriptor freed that was never
  taken);
* the insert queue at 24 jobs, from the workload run of the merged units (38
  fragments lost with 18 jobs: four searches of 20 to 46 cycles held the
  queue while one datagram sent 16 fragments in order; 20 jobs still lost
  20 fragments).

The run used the flow of runs 010 and 011 (timing-driven global placement,
its repair buffers kept), 8 threads, 73 minutes from synthesis to detailed
placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - TNS
     - Failing endpoints
     - Cells
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 171,804 (171,789 without 14 buffers and a tie), 0.1% SLVT
   * - floorplan
     - n/a
     - n/a
     - n/a
     - 53,122 flops swapped to scan flops; 64,319 um2 of cells and macros
   * - timing-driven global placement
     - -39.7 ps
     - -2.3 ns
     - 370
     - n/a
   * - repair_design
     - -39.7 ps
     - -2.3 ns
     - 373
     - n/a
   * - repair_timing (4 rounds of 300)
     - +0.4 ps
     - 0
     - 0
     - 188,290
   * - detailed placement
     - +1.4 ps
     - 0
     - 0
     - 188,290 (16,507 buffers), 0.1% SLVT, 52% utilization

The flow's constraints leave ``scan_en`` free. The sign-off modes, timed on
the same placed database with placement parasitics and ideal clocks::

    constraints/fru_func.sdc slow: worst setup 1.4 ps, worst hold 11.9 ps
    constraints/fru_func.sdc fast: worst setup 30.1 ps, worst hold -14.4 ps
    constraints/fru_shift.sdc slow: worst setup 4603.1 ps, worst hold 11.9 ps
    constraints/fru_shift.sdc fast: worst setup 4734.7 ps, worst hold -13.9 ps

The func mode first showed -252.4 ps at the eight ``scan_in`` ports: OpenSTA
checks setup at a scan flop's SI pin even with its SE pin held at 0. The
func mode now cuts the paths from ``scan_in``, and ``make check-scan``
(``scripts/check_floorplan``) holds the two conditions that the cut rests
on: each ``scan_in`` reaches one scan input and nothing else, and every SE
pin is driven from ``scan_en`` through buffers. The second condition failed
on its bad input (one SE pin moved to a data net). The scan trace's search
back to a port stopped after 32 buffers, and on a repaired database the
``scan_en`` net is a chain of 36, so every ``scan_out`` gate and SE pin read
as a miss there until the limit was raised. Hold is not judged before the
tree.

The outline that 50% starting utilization at 1.5:1 gives for this netlist is
a core of 439.27 x 292.85 um, a die of 443.59 x 297.17 um. The settings now
give it by size, so later netlists keep it.

Not done on this database within the session: see run 011 for the clock
tree (started here at 09:25 and still in its repairs when the session's
results were written), routing and sign-off. The layout picture
``doc/layout_place.png`` is this run's detailed placement.
