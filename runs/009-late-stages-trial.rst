Late stages on test inputs
==========================

The stages after global routing (``make route``, ``make final``, ``make
handoff``) and ``make signoff`` were written at commits 41c4067 to 1caf722.
The design itself was not routed. The full netlist has 260,000 to 330,000
cells, and the clock tree alone had not finished in 30 minutes (run record
"Repair after placement"). So the scripts ran on two inputs only, every
OpenROAD session at 2 threads:

* a test netlist of 48 flops and one ``fakeram7_256x32`` on an 80 x 80 um
  die, with our taps, M7 bands and power grid (``flow/pdn.tcl``), placed by a
  scratch script in the build folder and taken by make from ``3_place.odb``
  through every later stage;
* the placed 12-bank database of run record "Repair after placement" (RTL
  of commit fa8a299 with edits, 280,000 cells, no clock tree, no routes),
  read without change, for the steps that need no routes: the abstract LEF,
  the pin order, the DEF and GDS, one Liberty view and one SDC view.

Test design
-----------

Every stage ran through make with small settings given on the command line
(``FLOW_BUILD``, ``FLOW_SDC`` and a hold margin of 0, since 10 ps of margin
on 48 flops hit the repair's buffer limit, RSZ-0060)::

    cts: worst setup slack 639.4 ps, total 0 ps, 0 failing endpoints
    global_route: worst hold slack 0.7 ps
    route: 0 router markers, 0 antenna violations, 0 unrouted nets
    final: slow corner, worst setup slack 639.5 ps, worst hold slack 35.1 ps
    final: fast corner, worst setup slack 660.3 ps, worst hold slack -3.3 ps
    final: wrote build/tiny/6_final.gds (2.5M)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Clock tree, global and detailed routing, final, GDS (make)
     - 3.5 min
   * - Detailed routing alone
     - 1.2 min (2.4 min of CPU)
   * - Hand-off views (make)
     - 47 s

Three faults were found and fixed on the way:

* The first fill after routing put 174,748 fillers into the test die. The
  rows now get decaps first and fillers only in the gaps, before routing
  (16,897 cells), because decaps dropped in after routing can break spacing
  to the wires.
* The SRAM clock tap and its net had the same name, and OpenSTA's SPEF
  reader took the net's inner nodes for the tap's pins::

      [WARNING STA-1652] build/tiny/6_final.spef line 20470, pin clock_tap_u_ram:4 not found.

  The net is now ``clock_tap_u_ram_clock`` (commit 7bacb52), and the
  warnings are gone.
* The scan shift simulation modelled only the tap cell, so the final
  netlist stopped Icarus (``Unknown module type: DECAPx10_ASAP7_75t_L``). It
  now models every tap, decap and filler in the netlist (commit 5831644).

The checks that we added were each seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - GDS stream-out warnings
     - ``.lyt`` written in another folder than the DEF
     - ``Cannot determine routing layers for via``, ``Macro not found in LEF
       file``, ``Invalid via name``
   * - ``check_m7_lef`` on our abstract
     - OpenROAD's abstract with and without the band blockages
     - every band covered (``MISS band of tracks 0 to 31``); ours passes with
       418 of 418 reserved tracks clear
   * - Clock ports undriven for the Liberty view
     - SDC with ``set_driving_cell`` on every input
     - clock-to-output of ``q`` 113.3 ps against 96.6 ps undriven, slow
       corner, 0.72 fF

12-bank placed database
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Memory
     - Result
   * - Abstract LEF and pin order
     - 25 s
     - 0.8 GB
     - 83 band blockages taken out, M7 obstructed on 82 strips, 714 pins
   * - ``check_m7_lef``
     - 3 s
     - 0.4 GB
     - pass, 2,630 of 2,630 reserved tracks clear
   * - DEF
     - 7 s
     - 0.4 GB
     - 81 MB
   * - GDS (make recipe)
     - 13 s
     -
     - 43 MB, no lost vias or cells
   * - Liberty, slow corner
     - 18.9 min
     - 12.6 GB
     - written, 714 pins and 1,052 arcs
   * - SDC of the functional mode
     - 10.5 min
     - 13.0 GB
     - written, 1,420 port delays with a reference pin, derates kept

The Liberty and SDC views were written with placement parasitics in place of the SPEF,
which a placed database does not have. With no clock tree, ``clk`` drives
every flop directly, so its figures are meaningless (25.7 ns of
clock-to-output on ``m_axis_tvalid``). Only the run time and memory carry
over. At 18.9 minutes a corner, the two Liberty views of the routed design
will take 40 minutes or more.

Not run
-------

Nothing of the design was routed, and no figure here is of the design. Not
run: ``make route``, ``final`` and ``handoff`` on the design, the fast-corner
Liberty and the shift-mode SDC of the 12-bank database, and ``make signoff``
as a whole. The summary and the collected statuses of ``make signoff`` were seen
once on an unbuilt tree, where ``make -n`` ran the recipe because it calls
make: the sign-off command gave SIGNOFF FAIL for want of a layout and the
scan step found no database. The antenna repair found no rule to apply,
since the kit's technology LEF has no antenna rules and its library no diode
cell (``GRT-0246``).

``scripts/check_m7_tracks.tcl`` stopped on the routed test database
(``Wrong number of arguments :odb::dbWireDecoder_getRect``, line 112, on a
router patch), so M7 use by track on a routed layout is still unmeasured.
