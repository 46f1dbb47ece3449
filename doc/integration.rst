Shantou-FRU integration notes
=============================

Shantou-FRU is handed to the chip as one hard block, placed eight times, once
in each 200GbE port slice. Each copy takes fragments from its port's receive
parser on the west edge and sends datagrams to the filter engine on the east
edge. The chip's buses cross the slice over the block on M7, in bands that
the block leaves free. This note gives what the top level needs to place,
connect, time and power a copy. The ports themselves are specified in the
port and register specification.

The block holds 17 SRAM macros, not the 21 of the specification, because the
first synthesis set the bank count to 8 (Shantou-FRU design, section
Memories). Every
figure below that comes from a layout names its run. The views of this note
are release 1.0's, written from run 023's final database and read back in
fresh sessions (runs/023). Run 023 is run 021's routed database with 6
cells swapped to a faster threshold, which moves no wire. The clock
latencies, port timing and M7 figures below came out equal to run 021's.
The release is not signed
off: the ``rst_n`` input misses its budget (README). Run 021 keeps run 018's
placement, so its pins, bands and scan chains are run 018's.

Outline and placement
---------------------

The block is a rectangle of 443.59 x 297.17 um (the LEF's ``SIZE``), with
its origin at the lower left corner. It has a core of 439.27 x 292.85 um
inside a margin of 2.16 um. The outline was fixed at RTL freeze.

The kit's tracks on every layer are counted from the die origin, in the
block as in the chip. The block should therefore be placed with its origin
on a multiple of 2.88 um in x and 4.32 um in y (the least common multiples
of the track pitches of M1 to M9 in each direction), so that its pins, its
reserved bands and its M9 stripes fall on the chip's tracks. The read-back
places it at (28.8, 21.6) um in R0. It has not been read back flipped or
rotated. Mirrored in x, the block would put its band tracks off the chip's
M7 tracks, because its width is not a whole number of M7 pitches.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 8 38

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span along the edge (run 018)
   * - West
     - ``s_axis_*`` (ingress stream)
     - M4
     - 292
     - y = 132.108 to 160.044 um
   * - East
     - ``m_axis_*`` (egress stream)
     - M4
     - 293
     - y = 136.908 to 164.940 um
   * - North
     - ``s_axil_*`` (108, with ``s_axil_aclk`` and ``s_axil_aresetn``),
       ``scan_*`` (17), ``clk``, ``rst_n``
     - M5
     - 127
     - x = 4.044 to 439.500 um
   * - Face
     - ``VDD``, ``VSS``
     - M9
     - 36 stripes
     - see Supply

The south edge has no signal pins. The stream pins lie within the middle
band of the block, between its two bank rows, level with their port
registers, so the parser and the filter engine should sit level with that
band. Pins sit on a 96 nm pitch on M4 and M5.

The pin order view (``fru.pins.txt``) gives every pin shape with its edge,
layer and centre, walking the edges counterclockwise from the lower left
corner and then the M9 stripes from west to east. It is generated from the
final database by ``scripts/pin_order.tcl`` whenever ``make handoff`` runs,
and says so in its header. The pin placer orders pins by wirelength, not by
bit, so buses are interleaved along the edges (on run 018 the west edge runs
from ``s_axis_tdata[4]`` at the top to ``s_axis_tdata[49]`` at the bottom).
The clock pins sit at the middle of the north edge, ``clk`` at x = 221.772
um and ``s_axil_aclk`` at 224.364 um, above the roots of their trees. The
chip's routing should follow the view rather than bus order.

Clocks
------

``clk`` (1.0 GHz) and ``s_axil_aclk`` (500 MHz) must both come from the
chip's core root. ``s_axil_aclk`` is divided from it synchronously, and its
rising edges must fall on every other rising edge of ``clk``. The block has
no synchronizers and times every path between the two clocks as
synchronous, so any skew between the two pins comes out of the margin of
those paths. In scan shift both clocks run at 100 MHz.

The block builds its own clock trees from the two pins. The insertion
delays below are measured from an ideal edge at each pin, with the SPEF and
without derates, as the Liberty views give them. Min and max are the
earliest and latest sink, the SRAM clocks among them (they are tapped ahead
of the flip-flops). The mean is taken over the registers and is the
reference that the port budgets count from.

.. list-table:: Insertion delay in ps (run 023)
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
   * - ``clk``
     - SS
     - 239.8
     - 369.0
     - 413.0
   * - ``clk``
     - TT
     - 201.4
     - 303.4
     - 341.6
   * - ``clk``
     - FF
     - 182.7
     - 271.5
     - 307.1
   * - ``axil_clk``
     - SS
     - 388.7
     - 396.0
     - 404.3
   * - ``axil_clk``
     - TT
     - 289.5
     - 295.0
     - 301.5
   * - ``axil_clk``
     - FF
     - 231.0
     - 235.6
     - 241.2

The ``clk`` pin loads the chip's driver with 26.2 fF at SS, the
``s_axil_aclk`` pin with 2.7 fF. The two trees were balanced with a
``BUFx4_ASAP7_75t_L`` driving each pin, which adds more delay to the
heavier ``clk`` pin. With ideal edges at both pins, as in the table, the
``clk`` registers see their clock 27.0 ps before the ``axil_clk`` registers
at SS, and 8.4 ps after them at TT and 35.9 ps after at FF. The chip's tree must drive the two pins so
that the two means meet, for example by giving both pins the drivers that
the block was balanced with.

Port timing
-----------

The budgets are the specification's. An input delay of 400 ps means that
the data is valid at the pin 400 ps after the mean clock arrival at the
block's registers, that is 369.0 + 400 = 769.0 ps after an ideal ``clk``
edge at the pin at SS in run 023. Output delays count the same way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``clk``
     - 400 ps
     - 400 ps (``s_axis_tready``)
   * - ``m_axis_*``
     - ``clk``
     - 500 ps (``m_axis_tready``)
     - 500 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - 900 ps
     - 900 ps
   * - ``scan_*``
     - ``clk``
     - 900 ps
     - 900 ps
   * - ``rst_n``
     - ``clk``
     - 500 ps in ``func``, 900 ps in ``shift``
     -

Sign-off times the block with ``BUFx4_ASAP7_75t_L`` driving every input and
10 fF on every output, so the chip's drivers and loads must be no weaker and
no heavier. Every stream port is registered inside the edge, and
``s_axis_tready`` comes from a register. In ``func`` the ``scan_out`` pins are
held at 0 by ``scan_en``, so their budget only has to be met in ``shift``.
``rst_n`` has 500 ps in ``func``. It must come from a register of the port
slice's reset distribution, one partition away like the egress, and not
from the slice's north edge logic on the 900 ps of the AXI4-Lite and scan
ports.

The SDC views (``fru_func.sdc``, ``fru_shift.sdc``) hold these budgets with
plain values. Each port delay names a reference register (``-reference_pin``)
whose clock arrival is the mean at SS, TT and FF. The view flow records every
register's arrival in one session per corner and picks the register whose
largest offset from the three means is least. On run 023's final database
that register sits within 0.1 ps of the mean at every corner in both modes,
and the read-back finds no difference (``make handoff-check`` at commit
c173294).

The Liberty views are the chip's timing of the block. Setup and hold are
given at each pin against the edge at the block's clock pin, so they hold
the insertion delay.
Output arcs give the latest arrival against the load. The models were
written without driving cells, because a driver on a clock port would be
counted into every arc, and they are nominal, so the chip's own derates
apply to them as to any cell. Three points matter when they are read:

* The output arcs hold the late arrival only. The early arrival is up to
  85.9 ps sooner at SS, 59.9 ps at TT and 45.5 ps at FF (run 023), so a
  hold check at the chip on a path from the block's outputs reads optimistic
  by up to that much.
* With ideal clocks OpenSTA moves the block's clock pin early by the model's
  clock tree arcs, as the chip's tree will. In a session that loads several
  corners it takes those arcs from the first library read for every corner
  (in run 015 the fast corner got the slow 466.2 ps in place of 327.2 ps). Read each
  corner's model in a session of its own, or time with propagated clocks.
* The supply pins are ``pg_pin`` groups, so a netlist need not connect
  them.

Reserved M7 bands
-----------------

A third of the M7 tracks over the block are the chip's. They are the first
32 tracks of every 96 on the kit's M7 grid (vertical, 64 nm pitch, first
track 16 nm from the origin), counted from the block's origin. Band ``n``
therefore holds the wires from x = 6.144 n to 6.144 n + 2.048 um, over the
full height of the block. The 443.59 um width gives 73 bands, the last of 19
tracks.

The chip may run M7 wires on the band tracks, straight across the block at
the kit's minimum width. The block puts no wire, via pad or supply there,
and its LEF carries no obstruction there. Every other M7 track, and M1 to M6,
M8 and M9 over the whole outline, is obstructed. A band wire therefore can't
change layer over the block, and the chip's vias to it must stand outside
the outline. The tracks at a band's edges keep the kit's 32 nm spacing to
the obstruction next to them. In run 023 the block used 2,516 of the 4,608
M7 tracks left to it (54.6%), and no shape of its GDS lies in a band
(runs/023).

Supply
------

The block's supply pins are ``VDD`` and ``VSS`` on M9, 36 stripes each, 1.6
um wide, from y = 2.151 to 294.849 um. Each net repeats every 12.288 um
(two band periods). The ``VSS`` stripes start at x = 3.044 + 12.288 k um and
the ``VDD`` stripes at x = 9.188 + 12.288 k um, for k = 0 to 35 (left
edges). The chip's grid must land on every stripe of both nets, since the
block's drop was analysed with all 72 fed. M8 and M9 are otherwise
obstructed over the block.

In run 023's sign-off power analysis (the workload's activity, TT, 0.7 V)
the block draws 193.3 mW, which is 276 mA on each rail (run 015: 167.4 mW). With the present
grid, rebuilt on run 015's database and fed at all 72 M9 stripes, the
block's own static drop is 1.96% on ``VDD`` and 1.38% on ``VSS`` (runs/016).
On run 023's final database sign-off's drop analysis reads 1.97% on
``VDD`` and 1.39% on ``VSS`` (runs/023). The drops of the levels add, so the chip must hold
its own drop at the stripes to what is left of the chip-level limit after
the block's.

.. list-table:: SRAM powers of the specification, in the figures above
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram7_256x256``
     - 8
     - 4.0 mW
     - 32.0 mW
   * - ``fakeram7_2048x39``
     - 1
     - 2.5 mW
     - 2.5 mW
   * - ``fakeram_256x128``
     - 3
     - 2.0 mW
     - 6.0 mW
   * - ``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_128x64``,
       ``fakeram7_64x28``
     - 5
     - 1.0 mW
     - 5.0 mW

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Type
     - Shortest pulse
     - Out of reset
   * - ``rst_n``
     - core, ``clk``
     - synchronous, active low
     - 4 cycles of ``clk`` (4 ns)
     - 3 cycles after the pin rises
   * - ``s_axil_aresetn``
     - register, ``s_axil_aclk``
     - synchronous, active low
     - 4 cycles of ``s_axil_aclk`` (8 ns)
     - 3 cycles after the pin rises

Each reset is taken by a register at its pin, so it only has to meet its
port budget and its setup and hold in the Liberty view. The budgets are
500 ps for ``rst_n`` in ``func`` and 900 ps for ``s_axil_aresetn`` (section
Port timing). Either can be
asserted alone. What each does, and what the ports show meanwhile, is
specified in the port and register specification (section Clocks and
resets). The receive parser must start at a packet boundary after a core
reset, as it does when it is reset with the port.

Scan
----

Scan is full scan over 8 chains, ``scan_in[n]`` to ``scan_out[n]``, shifted
with ``scan_en`` high at 100 MHz on both clocks. In run 018 seven chains hold
6,634 flops and one 6,635. Chains are stitched by placement from west to
east, each through its core flops first and then its register-domain flops.
Where a chain passes from ``clk`` to ``s_axil_aclk`` it goes through a
lock-up latch, which covers the skew between the two trees. In run 018 that
is chains 0 and 6 (``scan_lockup_0`` and ``scan_lockup_6``), so those chains
hold one latch each in addition to their flops.

Each ``scan_out`` is gated by ``scan_en`` and reads 0 while ``scan_en`` is low.
Clock gates are open and the SRAMs are disabled while ``scan_en`` is high.
The chip's test logic must hold ``scan_en`` low in normal operation. In
``func`` the SDC view holds ``scan_en`` at 0 and cuts the paths from
``scan_in``. ``fru_shift.sdc`` leaves ``scan_en`` free, so it times every
path from ``scan_en`` (SE pins, the clock gates' test enables, the SRAM
enable gating and the ``scan_out`` gates) at 100 MHz on the north edge's
900 ps, so the chip must bring ``scan_en`` to the pin within that budget.
No layout has been timed with this view yet, so its slack is not given
here.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow, and ``make handoff-check`` reads each of them back in
fresh sessions and fails on any difference (runs/017, runs/021, runs/023). ``make handoff
FINAL_GIVEN=1`` takes a final database already in the build folder without
running the flow.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - File
     - Content
     - Made from
   * - ``fru.gds``
     - Layout. The kit ships no layout for the fakeram macros, so their
       cells are empty, as in the kit.
     - run 023, ``6_final.gds``
   * - ``fru.lef``
     - Abstract: 714 pins, M7 obstructed outside the bands, M1 to M6, M8
       and M9 over the whole outline
     - run 023, ``6_final.odb``
   * - ``fru_slow.lib``, ``fru_typical.lib``, ``fru_fast.lib``
     - Timing models of ``func`` at SS, TT and FF, each written in a session
       of its own
     - run 023, ``6_final.odb`` and SPEF
   * - ``fru.v``
     - Netlist without taps, decaps and fillers, scan included (210,891
       instances)
     - run 023, ``6_final.v``
   * - ``fru_slow.spef``, ``fru_typical.spef``, ``fru_fast.spef``
     - Parasitics. The kit has one set of extraction rules, so the three
       files hold the one extraction.
     - run 023, ``6_final.spef``
   * - ``fru_func.sdc``, ``fru_shift.sdc``
     - Constraints of each mode with plain values
     - run 023, ``6_final.odb`` and SPEF
   * - ``fru.pins.txt``
     - Pin order, generated by ``scripts/pin_order.tcl``
     - run 023, ``6_final.odb``
