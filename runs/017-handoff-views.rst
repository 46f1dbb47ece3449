Hand-off views of run 015 and their read-back
=============================================

This run writes the hand-off views from run 015's final database and reads
each of them back as the chip's owner would. The views are run 015's, so
they carry its open misses (runs/015). The views for the release will be
written from a later run by the same ``make handoff`` and checked by the same
``make handoff-check``.

Run 015's final files (``6_final.odb``, ``.gds``, ``.v``, ``.spef``) were
hard-linked into a build folder of their own, and ``make handoff
FINAL_GIVEN=1 NUM_CORES=3`` wrote the views from them in 19 minutes at commit
6def867. Without
``FINAL_GIVEN`` the target still builds every stage first, and ``make -n``
showed it would have rebuilt the flow from synthesis here, since the other
stages' databases were not in the folder. ``make handoff-check NUM_CORES=3``
at commit 2183c8b then took 30 minutes, most of it in the three sessions
that time the block at each corner.

What is read
------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Session
     - Views read
     - Compared with
     - Result
   * - ``abstract``
     - LEF, pin order, in OpenROAD with the block placed at (28.8, 21.6) um
       in a small top
     - The plan's pin sides, layers and counts, the middle band, M9 stripe
       pitch, the M7 bands from ``flow/settings.mk`` on the top's track grid,
       the obstruction of M1 to M9
     - 0 differences
   * - ``gds``
     - GDS, LEF, in KLayout
     - LEF outline against the die area, every LEF pin shape against a GDS
       pin shape and label, every M1 to M9 shape under the LEF's
       obstructions
     - 0 differences
   * - ``liberty_slow``, ``_typical``, ``_fast``
     - LEF and one Liberty view each, in OpenROAD on the same top
     - The LEF's pins, then setup and hold of every input, the output
       arrival at the SDC's 10 fF, and the insertion delay, each written out
     - 0 differences
   * - ``block_slow``, ``_typical``, ``_fast``
     - Final database, one SPEF view each, the ``func`` SDC view
     - Parasitics on every driver with a load, then the same figures timed
       on the block, and the SDC's reference registers against the mean
       clock arrival
     - 0 differences
   * - ``netlist_func``, ``_shift``
     - Netlist, one SDC view each, in OpenROAD
     - The LEF's pins, every name of the SDC found, the plan's clocks,
       ``scan_en`` case and every port's budget
     - 0 differences
   * - ``compare``
     - the figures above
     - Model against block at each corner within 0.5 ps, instance counts
     - 0 differences, 2,068 figures a corner, 0.01 ps at most

The run ends::

    compare: compared: slow, 2068 values, largest difference 0.01 ps
    compare: latency: slow clk min 466.2 mean 653.7 max 712.7 ps, reference register 653.0 ps
    compare: latency: fast clk min 327.2 mean 426.8 max 459.1 ps, reference register 428.5 ps
    compare: compared: 220809 instances in the netlist and the database
    handoff_check: every view read back without a difference

``make handoff-check-demo`` moves ``s_axis_tvalid`` 5 um in from the west
edge and obstructs band 10 in a copy of the LEF. The read-back names both,
and the GDS session the moved pin, so the demo passes::

    abstract: differ: pin s_axis_tvalid is on inside M4 at 5.042 159.948 um, the plan puts s_axis_* on west M4
    abstract: differ: band 10 (x 61.440 um) is covered on 32 of its tracks by obstruction
    gds: differ: pin s_axis_tvalid: LEF shape on M4 (5,159.936;5.084,159.96) has no pin shape in the GDS

What the views got wrong
------------------------

The same sessions on the views as run 015 first wrote them
(``FLOW_BUILD``'s ``handoff`` folder of that run, compared with this run's
block figures, at SS and FF since there was no TT view) found the following.
Each was fixed in the scripts that write the views.

* The LEF left a 2.05 um strip along the south edge unobstructed on every
  layer (8 differences). The writer obstructs the span of the block's
  shapes, and with the band blockages taken out that span began at the
  lowest rail. ``flow/abstract.tcl`` now writes M1 to M9 over the whole
  outline, and M7 on the strips between the bands.
* The pin order had no generated mark and no line that the check could read
  (1,438 differences). It is now written by ``scripts/pin_order.tcl``, one
  line a shape, the supplies' 36 M9 stripes included.
* Each Liberty view gave ``VDD`` and ``VSS`` as signal inputs. They are now
  ``pg_pin`` groups with a voltage map.
* Setup came out 4.3 to 12.2 ps pessimistic and hold 4.0 to 11.9 ps
  optimistic at SS (2.0 to 5.4 ps at FF). The SDC's ``BUFx4_ASAP7_75t_L``
  on the data inputs went into every arc, on top of the chip's own driver.
  The models are now written without any driving cell.
* Output arcs came out 21.7 to 29.6 ps late at SS (11.4 to 13.7 ps at FF).
  The writer had run after a full timing update with parasitics, which the
  SDC's reference registers start, and the error matches the gap between
  the latest clock sink and each output's own register (28.6 ps on
  ``m_axis_tvalid``). The model now reads the SDC before the SPEF, so that
  the writer does the first timing with parasitics. Its output tables then came out 0.4 to 1.2 ps early at SS, without
  the wire from each output's driver to its pin, and are moved to the timed
  arrival at the SDC's load, as a reader adds the pin's own capacitance.

.. list-table:: Read-back of run 015's views
   :header-rows: 1

   * - Figure
     - As first written
     - This run
   * - Liberty corners
     - SS, FF
     - SS, TT, FF
   * - LEF layers obstructed over the whole outline
     - none
     - M1 to M6, M8, M9, and M7 outside the bands
   * - Pin order lines read
     - 0 of 714
     - 748 of 748 (one a shape)
   * - Setup and hold, model against block, SS
     - 4.0 to 12.2 ps
     - 0.01 ps
   * - Output arrival, model against block, SS
     - 21.7 to 29.6 ps
     - 0.01 ps
   * - Insertion delay, model against block
     - 0.00 ps
     - 0.00 ps
   * - GDS against LEF
     - 0 differences
     - 0 differences

Other findings
--------------

In one OpenROAD session with several models loaded and ideal clocks,
OpenSTA moves the block's clock pin early by the clock tree arcs of the
first library read, at every corner: with run 015's slow and fast views,
the fast corner took 466.2 ps in place of its own 327.2 ps. With propagated
clocks each corner reads its own arcs. The check therefore reads one model
a session, and the integration notes tell the chip the same.

The SPEF leaves 4,929 drivers without parasitics: 4,894 dummy loads of the
clock trees, 17 unused SRAM outputs, 9 unread ports and 9 gate outputs, none
of them with a load.

``check_setup`` on the netlist with the SDC views is not clean and is not
one of the read-back's criteria. In ``func`` it lists 8 scan inputs of the
first flop of each chain, cut by the false path from ``scan_in``. In
``shift`` it lists 57,221 endpoints, because OpenSTA passes no edge through
a clock gate whose test enable is held at 1. Sign-off times both modes
itself.

Not checked
-----------

The read-back places the block in R0 only. The Liberty tables are compared
at the SDC's 10 fF and not along their whole load range, and the output
arcs give only the late arrival (the early one is up to 103.3 ps sooner at
SS). The fakeram cells of the GDS are empty, as in the kit, and are not
compared. The SPEF's values are not compared beyond their use in the
block's own timing. No router was run on the chip's side of the bands.
