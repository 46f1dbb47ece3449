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

The scan shift simulation (``tests/scan/run``, Icarus, 35 minutes) flushed
a pattern through all eight chains of this placed database::

    chain 7: 6641 flops, scan_out matches over 256 cycles
    SCAN PASS: 8 chains, 6897 cycles

``make check-scan`` on it: chains of 6,640 and 6,641 flops, no SE pin off
``scan_en``, every target met.

Clock tree
----------

The clock-tree stage (``flow/cts.tcl`` through ``make flow-script``, 4
threads) built the trees and the SRAM taps in about 25 minutes, the
``axil_clk`` root delay now in one step::

    cts: clk mean arrival 649.0 ps, axil_clk 654.9 ps after 24 root buffers
    cts_tree: worst setup slack -143.3 ps, total -95400 ps, 2121 failing endpoints
    cts_tree: 201313 cells, 27055 of them buffers, 0.6% SLVT

The worst paths after the tree are ``m_axis_tready`` into the egress clock
gate's enable (-143.3 ps: the gate is clocked 200 ps before the flops'
mean, from which the port budget counts) and the claimed descriptor into a
search lane's word (-141.9 ps, a gated capture clock). Our clock-tree check
on ``4_1_cts_tree.odb``, with clock wires on M5::

    clock clk: port clk, period 1000 ps, 12967 tree buffers, 52958 flip-flops, 17 macros
      slow: insertion 586.7 / 702.3 / 779.8 ps (min / mean / max), skew 193.2 ps
      fast: insertion 324.6 / 398.6 / 444.9 ps (min / mean / max), skew 120.3 ps
      slow: insertion 693.8 / 695.8 / 697.3 ps (min / mean / max), skew 3.5 ps   (axil_clk)
    clk and axil_clk at the slow corner: mean insertion differs by 6.6 ps
    clock_tree: 11 misses

The misses are the ``clk`` skew at both corners and nine SRAM clocks that lead
the flops by less than 40 ps at FF (3.7 to 30.2 ps). The repairs after the
tree were still running when this record was written, and are not counted
here.

To see the frozen design's routing demand before the repairs were done, the
tree database (``4_1_cts_tree.odb``, before any repair after the tree) went
through ``flow/global_route.tcl`` alone at 6 threads, in 9 minutes of
routing. No layer overflows::

    M2             2455998        951299           38.73%             0 /  0 /  0
    M3             3462411       1224385           35.36%             0 /  0 /  0
    Total         15195796       3925024           25.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2716007 um
    global_route: 80 slew and 0 capacitance violations
    global_route: worst setup slack -178.2 ps, total -181245 ps, 3007 failing endpoints
    global_route: worst hold slack -168.3 ps

The setup repair after the tree (300 iterations) ended at -138.1 ps, TNS
-19.8 ns and 683 failing endpoints, its worst at ``u_core_reset.stage[0]``,
behind the ``rst_n`` pin flop: that flop is clocked before the flops' mean,
from which the 900 ps budget counts, and our tree stage does not move port
registers to the mean arrival. The hold repair that followed started from
26,084 failing endpoints and was still running at -137.0 ps worst, -659 ns
total, when this record was written.

Not done on this database within the session: the hold repair, routing,
GDS and the full sign-off run (run 011 shows what those stages did on the
a09cdad placement). A path from a port into a clock gate's enable, as
``m_axis_tready`` here, will need the enable from a flop, which is an RTL
change that this report gives the reason for. The layout picture
``doc/layout_place.png`` is this run's detailed placement.
