Shantou-FRU integration notes
=============================

Shantou-FRU is handed to the chip as one hard block, placed eight times, once
in each 200GbE port slice. Each copy takes fragments from its port's receive
parser on the west edge and sends datagrams to the filter engine on the east
edge. The chip's buses cross the slice over the block on M7, in bands that
the block leaves free. This note gives what the top level needs to place,
connect, time and power a copy. The ports themselves are specified in the
port and register specification.

The block holds 17 SRAM macros, not the 21 of the specification. The first
synthesis set the bank count to 8, which gives 8 buffer banks and a buffer of
1,024 cells. The outline follows the synthesized area at 50% starting
utilization and about 1.5:1 until RTL freeze, when it is fixed. Until then the
die size changes with each synthesis.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 10 34

   * - Edge
     - Ports
     - Clock
     - Pins
     - Placement
   * - West
     - ``s_axis_*`` (ingress stream)
     - ``clk``
     - 292
     - M4, within the middle band between the two bank rows
   * - East
     - ``m_axis_*`` (egress stream)
     - ``clk``
     - 293
     - M4, within the middle band between the two bank rows
   * - North
     - ``s_axil_*`` (AXI4-Lite, with ``s_axil_aclk`` and
       ``s_axil_aresetn``)
     - ``axil_clk``
     - 108
     - M5, along the whole edge
   * - North
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 17
     - M5, along the whole edge
   * - North
     - ``clk``, ``rst_n``
     - ``clk``
     - 2
     - M5, along the whole edge

The south edge has no signal pins. The stream pins face their port registers,
so the parser and the filter engine should be placed level with the middle
band of the block. The order of the pins along each edge will be given in the
pin order view.

Clocks
------

``clk`` (1.0 GHz) and ``s_axil_aclk`` (500 MHz) must both come from the chip's
core root. ``s_axil_aclk`` is divided from it synchronously, and its rising
edges must fall on every other rising edge of ``clk``. The block has no
synchronizers and times every path between the two clocks as synchronous,
with both arriving together at its pins. Any skew between the two pins
therefore comes out of the margin of those paths, and the chip's clock tree
must balance them. In scan shift both clocks run at 100 MHz.

The block builds its own clock trees from the two pins. The SRAM clocks are
tapped about 60 ps ahead of the flip-flops to cover the hold at the macro
inputs, which is internal to the block and needs nothing from the chip.

On the first routed database (runs/013) the ``clk`` tree has a mean
insertion delay of 745 ps at SS and 422 ps at FF, and the ``s_axil_aclk``
tree, delayed at its root to match, 726 ps and 374 ps. These figures move
with every pass until sign-off, so the chip's tree should take them from the
hand-off timing views of the release, not from this page.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Type
     - Shortest pulse
   * - ``rst_n``
     - core, ``clk``
     - synchronous, active low
     - 4 cycles of ``clk`` (4 ns)
   * - ``s_axil_aresetn``
     - register, ``s_axil_aclk``
     - synchronous, active low
     - 4 cycles of ``s_axil_aclk`` (8 ns)

Each reset is taken by a register at its pin, so it only has to meet the port
budget below. Either can be asserted alone. What each does, and what the ports
show meanwhile, is specified in the port and register specification (section
Clocks and resets). The receive parser must
start at a packet boundary after a core reset, as it does when it is reset
with the port.

Port timing budgets
-------------------

The budgets are the specification's. Input and output delays count from the
mean clock arrival at the block's port registers. The block is timed with
``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output, so the
chip's drivers and loads must be no weaker and no heavier.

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
   * - ``scan_*``, ``rst_n``
     - ``clk``
     - 900 ps
     - 900 ps

Every stream port is registered inside the edge, and ``s_axis_tready`` comes
from a register. In ``func`` the ``scan_out`` pins are held at 0 by
``scan_en``, so the 900 ps on the 1 ns clock only has to be met in
``shift``. ``rst_n`` leaves only 70 ps inside the block after its 900 ps and
the uncertainty, so the chip should drive it from a register close to the
pin.

Reserved M7 bands
-----------------

A third of the M7 tracks over the block are the chip's. They are the first 32
tracks of every 96 on the kit's M7 grid (vertical, 64 nm pitch, first track
16 nm from the origin), counted from the block's die origin. Band ``n``
therefore spans x = 6.144 n um to 6.144 n + 2.048 um, over the full height of
the die. The block puts no wire, via pad or supply on M7 in a band, and its
LEF carries no obstruction there. The number of bands follows from the die
width. The block's M7 use in the other two thirds will be measured track by
track on the routed design and the LEF, and the result recorded in ``runs/``.

Supply and IR drop
------------------

The block's supply pins are ``VDD`` and ``VSS`` on M9, the top of its M8 and
M9 mesh. The M9 stripes are 1.6 um wide, and each net has one every
24.576 um (four band periods), so a chip grid on M9 and above can land on
them. M7 carries no supply over the block, only via stacks outside the bands.

Static IR drop is signed off at 3% per rail from the block's M9 pins, with
these SRAM powers from the specification:

.. list-table::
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
   * - All macros
     - 17
     -
     - 45.5 mW

The drops of the levels add, so the IR limit at a cell is shared between the
chip grid and the block. The chip must hold its own drop at the block's M9
pins to what is left of the chip-level limit after the block's 3%. If the
chip needs a smaller share for the block, the block's limit has to be
tightened and the grid signed off again.

Scan
----

Scan is full scan over 8 balanced chains, ``scan_in[n]`` to ``scan_out[n]``,
shifted with ``scan_en`` high at 100 MHz on both clocks. Chains are stitched
by placement from west to east. A chain runs through core flops first and then
register-domain flops behind a lock-up latch, which covers the skew between
the two clock trees. Each ``scan_out`` is gated by ``scan_en`` and reads 0
while ``scan_en`` is low. Clock gates are open and the SRAMs are disabled
while ``scan_en`` is high. The chip's test logic must hold ``scan_en`` low in
normal operation. The chain lengths will be given with the netlist.

Hand-off views
--------------

The views below are to be built by the Makefile from the signed-off
database. The flow reaches placement so far, so none of the views has been
built yet.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Content
     - Status
   * - GDS
     - Layout of the block. The kit ships no layout for the fakeram macros,
       so how they are merged is still open.
     - not yet built
   * - LEF
     - Abstract with pins, obstructions outside the M7 bands, and supply pins
       on M9
     - not yet built
   * - Liberty
     - Timing model at the SS and FF corners, ``func`` mode
     - not yet built
   * - Netlist
     - Verilog of the placed and routed block, scan included
     - not yet built
   * - SPEF
     - Extracted parasitics at each corner
     - not yet built
   * - SDC
     - Constraints by mode (``func``, ``shift``) with the port budgets
     - sources in ``constraints/``, stand-alone view not yet built
   * - Pin order
     - Pin names, edges, layers and positions along each edge
     - not yet built

The Liberty views must be written one corner per session, from an SDC without
the port driving cells. The timing model writer otherwise counts the clock
port's driver into every arc. The SDC in ``constraints/`` calls a procedure of
the sign-off installation for the mean clock arrival, so the SDC that is
handed over must be written out with plain values.
