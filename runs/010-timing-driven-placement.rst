Timing-driven placement
=======================

The placed netlist of commit a09cdad missed the -50 ps mark by 310 ps, with
9,900 failing endpoints. We listed every failing endpoint with its start
point and read the worst path of each of the 47 start register groups. Most
of them carried 300 to 500 ps of repeaters before or after a few gate
levels. A register that steers hundreds of flops (the core reset's last
stage, 1,296 endpoints; the gather's rotate select, 1,259; the insert
engine's descriptor claim, 1,882) was buffered as a chain of 10 to 20
repeaters of about 30 ps each along the Steiner tree of a net whose sinks
were spread by wirelength-driven placement. For example, after repair and
detailed placement::

    u_core_reset.stage[2]/QN   75.9   75.9
    wire18443 ... wire18239   429.7  505.6   (15 buffers in a row)
    wire12700 ... wire12680   548.6 1069.7   (five BUFx16f/BUFx24, 46 to 96 loads each)
    u_lookup.bank_write/D            1197.2   slack -269.7

We tried two changes in the flow on the same netlist and floorplan, each
judged after electrical repair, and took the second.

.. list-table::
   :header-rows: 1

   * - Placement (a09cdad netlist)
     - Worst slack after repair_design
     - TNS
     - Failing endpoints
     - Cells
   * - wirelength-driven (run 008)
     - -1,108.8 ps
     - -3,198 ns
     - 11,613
     - 209,038
   * - the same, repair_design with gain buffering (``-pre_placement``)
     - -1,168.3 ps
     - -3,533 ns
     - 10,225
     - 256,139 (66,603 buffers)
   * - timing-driven, its repair buffers removed and repair_design again
     - -830.4 ps
     - -2,356 ns
     - 8,951
     - n/a
   * - timing-driven, its repair buffers kept
     - -454.2 ps
     - -80.7 ns
     - 1,301
     - 207,213

Gain buffering built fanout trees without regard to where the sinks were and
added 47,000 buffers, so we dropped it. Timing-driven global placement (two
timing-driven passes, each keeping its repair_design changes) pulls the
sinks of critical nets together, and its own repairs are better than ours:
taking them out and buffering again cost 376 ps. It took 39 minutes at 4
threads against about 10 without.

After repair_timing (4 rounds of 300 iterations) and detailed placement,
only 21 endpoints fail::

    place: worst setup slack -354.0 ps, total -3223 ps, 21 failing endpoints
    place: 207212 cells, 17676 of them buffers, 3.1% SLVT

Of those, 18 are the ``scan_in`` and ``scan_out`` ports, which the func mode
cuts with ``scan_en`` at 0 and the shift mode times at 10 ns, and two are
``rst_n`` into the reset pipeline (-211.1 and -168.3 ps) behind an OR gate
inside the 100 ps that the north budget leaves. The last is an insert engine
path at -0.9 ps. The flow's own constraints now drop setup from
``scan_in`` and to ``scan_out``, and the RTL that followed puts ``rst_n``
straight into a flop (run 011).

Not checked here: hold (the clock tree is not built), and whether the -0.9 ps
path stays within the mark after the tree. The placed database of this run
is the a09cdad netlist, not the frozen RTL.
