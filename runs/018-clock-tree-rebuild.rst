Clock tree rebuilt, and the third routed pass
=============================================

Run 015's tree had 752 to 868 ps of insertion at SS with about 14,000
buffers, its registers spread by 116 ps at SS after balancing, and setup
went from +1.2 ps with ideal clocks to -122 ps after routing. This run
finds where that depth came from, rebuilds the tree to a written plan
(doc/plan.rst, "Clock trees"), and takes the design through placement, the
new tree, repair on global-route parasitics and detailed routing again, with
the new power grid of run 016.

Where the depth came from
-------------------------

We traced the clock paths of run 015's tree database (``4_1_cts_tree.odb``)
from register clock pins back to the port, at SS with the clock wires
estimated on M5. Three causes stand out.

* The ``clk`` pin sat at (401, 287) um, near the north-east corner. The tree
  builder puts its root buffer at the middle of the sinks, (230, 165) um, and
  the 290 um wire between them is not buffered. The first buffer's input
  saw the edge 195 ps after the port.
* The 816 clock gates went onto a tree of their own, and the builder built a
  second tree below each gate: 3 or 4 levels for the large gates (the insert
  engine's apply gate clocks 875 registers over 190 x 100 um, each channel
  gate 515 registers over the die's height). Gates sat 9 to 21 buffers
  deep, gated registers 15 to 24 and free registers 25 to 27.
* To balance the two trees, the builder put chains of delay buffers at the
  roots, 11 on the register tree and 9 on the gate tree in the traced paths,
  about 17 to 24 ps each.

::

    clk (in)                                   0.0
    clkbuf_0_clk        BUFx12f   (230,165)   195.5   port wire
    clkbuf_1_1_0_clk    BUFx12f   (265,165)   257.7
    ...                                               5 levels
    delaybuf_22_clk .. delaybuf_30_clk                 9 delay buffers, 402.5 -> 560.6
    clkbuf_leaf_119_clk BUFx8     (386,254)   630.4
    u_insert...g_slot[1].u_gate.u_icg  ICGx1  689.9   gate, then its own tree

Trials
------

Each trial builds the tree on run 015's placement (``3_place.odb``) with
the SRAM clock pins held back, and reads the register arrivals at SS (late)
before any balancing. Tree cells count the builder's buffers, not the gate
copies. Pin slew is the worst register clock pin at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree cells
     - Registers min / median / max (ps)
     - Pin slew (ps)
   * - B
     - run 015's call with ``-no_insertion_delay``
     - 12,963
     - 503.5 / 649.7 / 758.8
     - n/a
   * - C
     - B with clusters of 30 within 60 um
     - 8,039
     - 529.6 / 690.6 / 816.2
     - n/a
   * - D
     - clusters of 30 within 60 um, ``repair_clock_nets`` at 60 um
     - 8,139
     - 550.0 / 692.3 / 771.2
     - n/a
   * - E
     - gates split into copies of at most 24 registers within 40 um
       (ICGx4), one tree per clock, no tree below a gate
     - 4,797
     - 550.0 / 611.0 / 644.1
     - 86.8
   * - F
     - E with 100 um between buffers
     - 4,771
     - 513.4 / 577.0 / 628.9
     - 86.8
   * - G
     - E with 32 registers within 50 um (ICGx5)
     - 4,461
     - 549.6 / 613.4 / 643.1
     - 90.3
   * - J
     - E with the clock pins at the middle of the north edge
     - 4,797
     - 375.8 / 436.8 / 469.9
     - 86.8
   * - K
     - J with SLVT clock cells
     - 4,843
     - 375.4 / 430.8 / 460.8
     - 75.1
   * - L
     - K with 16 registers within 30 um and BUFx16f
     - 5,636
     - 380.4 / 426.4 / 460.0
     - 49.9

Splitting the gates took the spread of the arrivals from 255 to 94 ps and
the tree cells from about 13,000 to 4,800. Moving the clock pins took 175 ps
off every arrival. SLVT cells gave little. Smaller gate groups kept the
clock pin slew at SS under 50 ps, where E's 87 ps would come close to the
60 ps limit at TT. The flow takes L (``flow/cts.tcl``, ``flow/pins.tcl``,
the clock-tree settings). F's longer buffer spacing was not taken: each
level then cost 60 to 90 ps.

The reset input
---------------

On trial J's tree, with the SDC read after the tree, the path from
``rst_n`` into the core reset's first stage read at SS::

                                   early     late
    reference register clock       365.3    421.6
    u_core_reset.stage[0] clock    344.7    396.9
    hold  -14.8 ps (data 28.7 ps, hold time 3.9, uncertainty 8.0)
    setup -67.2 ps (data 31.7 ps, setup time 28.5, uncertainty 30.0)
    clock reconvergence pessimism  0.0

The input delay takes the reference register's clock latency, and OpenSTA
credits no common path to it, although both clocks pass the same root
buffer. The window for the data is what is left of the 100 ps after the
900 ps budget: 30 ps setup and 8 ps hold uncertainty, 28.5 ps setup and
3.9 ps hold time, and the early-to-late spread of both clock latencies
(56.3 and 52.2 ps here, about 13% of the latency at SS with the 5% derates
and the slew spread). The spreads must add up to less than about 27 ps, so
both checks can pass only with under about 100 ps of insertion. No tree
for 53,000 registers over 440 x 290 um reaches that, and moving the first
stage in time only trades setup for hold. The requirements budget 900 ps to
the AXI4-Lite and scan ports (clocks of 2 and 10 ns); ``rst_n`` has that
budget only through the limits' catch-all port entry. It stays in
``signoff/pending`` with this reason.

Clock tree stage on run 015's placement
---------------------------------------

The new ``flow/cts.tcl`` was run on run 015's placement (clock pin still
in the corner) before the pass, to test its steps::

    cts: 816 clock gates, 3729 copies added
    cts_balance: 52909 registers, 512.7 / 557.2 / 600.8 ps (min / median / max), target 575.2 ps
    cts_balance: round 1, 1329 branches, 1738 buffers
    cts_balance: round 2, 748 branches, 748 buffers
    cts_balance: 546.3 / 566.3 / 605.4 ps (min / median / max)
    cts: 19 port registers on 16 clock nets

Balancing to the 97th percentile left 59 ps between the earliest and the
latest register, 7 ps less than to the 90th. The SRAM taps' first two
versions missed their target at FF: aimed with a cost per um from the
tree point's driver, they landed 20 to 41 ps ahead of the flops, or after
them at the lookup banks; with the tap buffer moved to the tree point, its
long output wire made them late. The taps now search tree nets within a
radius of the SRAM that grows from 40 um.

The pass
--------

The pass ran with ``make route`` in one build folder at 10 threads, from
commit d81fd70 (the new grid merged) through placement, and from commit
3d22c17 for the tree stages, after two tree runs with the earlier tap
versions were stopped. One of those left its global-route process
running when its ``make`` was stopped; it ran beside this pass's tree and
hold stages from 02:25 to 03:20 on 10 threads, in the same build folder,
until it was found and stopped before it wrote a database. The grid took
the floorplan again, so everything was placed anew::

    scan: 53073 flops swapped to SDFH
    floorplan: 64343 um2 of cells and macros in a core of 439.3 x 292.9 um
    global_place: worst setup slack -33.9 ps, total -64 ps, 9 failing endpoints
    repair_timing: worst setup slack 2.4 ps, total 0 ps, 0 failing endpoints
    place: worst setup slack 0.8 ps, total 0 ps, 0 failing endpoints
    place: 188470 cells, 16827 of them buffers, 0.0% SLVT

Our utilization check on ``2_floorplan.odb``: 50.41%, pass. Placement took
39 minutes, the tree stage 31::

    cts: 816 clock gates, 3693 copies added
    cts_balance: 52909 registers, 342.0 / 391.1 / 427.4 ps (min / median / max), target 416.1 ps
    cts_balance: round 1, 1595 branches, 2079 buffers
    cts_balance: round 2, 962 branches, 962 buffers
    cts_balance: 386.9 / 410.0 / 446.1 ps (min / median / max)
    cts: clk mean arrival 381.9 ps, axil_clk 379.0 ps after 13 root buffers
    cts: 19 port registers on 16 clock nets
    cts: 18 taps, 7 delay buffers on them
    cts: port registers on 1 taps, the worst of those tapped 14.2 ps from the mean
    cts_setup: worst setup slack -58.9 ps, total -9574 ps, 572 failing endpoints

Balancing to the 99th percentile left 59 ps of spread, as the 97th did on
run 015's placement: each round's buffers moved the latest registers later
too (427.4 to 446.1 ps), so the top of the spread is not reached by delaying
the rest. Setup repair after the tree left -58.9 ps (run 015: -71.8 ps,
-6.4 ns), on ``rst_n`` and on the writer's job flag into the insert queue's
blocked flags. Hold repair found 7,022 endpoints (run 015: 21,680).

Our clock-tree check on ``4_1_cts_tree.odb`` (func SDC, its derates)::

    clock clk: port clk, period 1000 ps, 5736 tree buffers, 52909 flip-flops, 17 macros
      slow: insertion 421.9 / 462.6 / 502.3 ps (min / mean / max), skew 80.4 ps
      fast: insertion 253.9 / 277.1 / 298.0 ps (min / mean / max), skew 44.1 ps
    clock axil_clk: port s_axil_aclk, period 2000 ps, 45 tree buffers, 164 flip-flops, 0 macros
      slow: insertion 401.6 / 403.6 / 406.2 ps (min / mean / max), skew 4.5 ps
    clock_tree: 12 misses

.. list-table::
   :header-rows: 1

   * - Clock tree, by our check
     - Run 015
     - Run 018
   * - clk insertion at SS, min / mean / max (ps)
     - 752.0 / 800.7 / 868.0
     - 421.9 / 462.6 / 502.3
   * - clk skew at SS / FF (ps)
     - 116.0 / 82.2
     - 80.4 / 44.1
   * - Tree buffers on clk
     - about 14,000
     - 5,736
   * - SRAM clocks leading by 40 to 80 ps at FF
     - 12 of 17
     - 6 of 17 (10 lead by 80.7 to 94.7, one by 37.0)

The flow aims the SRAM taps 55 ps ahead with its own measure, midway
between the early and late arrival at FF on the flow's SDC, and there it
read 29.6 to 66.1 ps for 14 taps (the lookup banks at the west edge 4.3 to
24.9). Our check reads early arrivals on the func SDC with its derates,
where the same taps lead by up to 94.7 ps. The two measures must agree
before the next tree run, and the skew at SS needs the latest branches
sped up rather than the rest delayed.

Hold repair after the tree found 7,022 endpoints (run 015: 21,680) and
inserted 9,723 buffers; the worst hold left is -34.4 ps on ``rst_n`` into
the first reset stage, which setup bounds from the other side::

    cts: 4428 slew and 9 capacitance violations
    cts: worst setup slack -59.0 ps, total -9455 ps, 577 failing endpoints
    cts: 207667 cells, 31287 of them buffers, 3.4% SLVT
    cts: worst hold slack -34.6 ps

The 4,428 slew violations came with the hold buffers and are left to the
repair on global-route parasitics.

Global route
------------

With more of M2 to M4 held back (0.55, 0.45 and 0.3 against 0.25 on every
layer), the global router needed 9 extra iterations and ended without
overflow. Demand moved up::

    Layer   run 015 demand   run 018 demand   run 018 usage
    M2          978,790          595,037          43.86%
    M3        1,236,273          968,098          40.93%
    M4          927,679        1,032,350          43.59%
    M5          434,092          658,787          20.79%
    M6          402,740          629,461          26.08%
    M7           84,470          185,841           8.94%
    Total wirelength 2,848,129 um (run 015: 2,823,411)
    global_route_before_repair: worst setup slack -96.7 ps, total -45182 ps, 1378 failing endpoints

Setup at global route before its repair read -96.7 ps (run 015: -150.6 ps
with no repair). The repair on global-route parasitics then fixed 160 slew
violations with 398 buffers and took setup to -50.0 ps, all of it on
``rst_n`` (total -45.2 to -11.9 ns); its hold repair found 1,026 endpoints,
the worst again on ``rst_n`` (-39.3 ps). After legalisation and the
incremental route::

    global_route: 2 slew and 0 capacitance violations
    global_route: worst setup slack -50.0 ps, total -62 ps, 6 failing endpoints
    global_route: 209098 cells, 32718 of them buffers, 3.8% SLVT
    global_route: worst hold slack -39.2 ps

Besides ``rst_n``, five endpoints miss setup by up to 4.7 ps, from
``m_axis_tready`` into the egress data registers. The database is
``5_global_route.odb`` in the build cache, with keys that match this
commit's sources, so ``make route`` resumes from detailed routing. The
stages took 31 minutes for the tree, 5 for setup repair, 4 for hold repair
and 56 for global routing with its repair, the last two beside a stray
process (see above) and a CI rehearsal.

Detailed routing
----------------

``make route NUM_CORES=12`` at commit 4a6d912 resumed from
``5_global_route.odb``: antenna repair on the global routes, decaps and
fillers, then the router with no cap on its rounds. It converged in five
rounds and 50 minutes (59 for the stage), with a peak of 29.0 GB::

    round   violations   minutes
      0       77,170       16.7
      1       11,919       17.7
      2        8,341       10.6
      3          212        4.6
      4            6        0.4
      5            0        0.0
    route: 0 router markers, 0 antenna violations, 0 unrouted nets
    Design area 69910 um^2 54% utilization.

Run 015's route had 103,192 violations after its first round and 18,483
after its second. Holding back more of M2 to M4 at global route, which
moved demand onto M5 to M7, is the change between the two, besides the
smaller tree.

To judge the route before the ECO stage, the final stage's script was run
on a copy of ``5_route.odb`` in a separate build folder (extraction with
the kit's rules, both corners)::

    final: slow corner, worst setup slack -47.3 ps, worst hold slack -37.3 ps
    final: fast corner, worst setup slack -5.7 ps, worst hold slack -30.8 ps
    final: 169 slew and 0 capacitance violations
    tns max -152.0

Setup came out 2.7 ps better than at global route. The worst setup and
hold paths are ``rst_n`` into the core reset's first stage.

Post-route ECO
--------------

The ECO stage took three starts. The first, in one session, was killed by
the kernel for memory once its router started: 32 GB for the router
beside the session's timing data and parasitics, with other jobs on the
machine. The stage was split so that the route runs in a session of its
own (``5_eco_placed.odb`` between the two). The second start's router then
found the pins of about a third of the nets unconnected after its first
round ("pin not visited" on 73,377 lines, and a connectivity break on
``s_axis_tvalid``). The cause is the extraction: it rewrites the wires in
memory and drops the router's patches, and the repair session had
extracted before writing its database. Extraction for the repair now runs
in a session of its own that writes no database (``flow/eco_extract.tcl``),
and the route session writes ``5_eco.odb`` before it extracts, as the final
stage already did.

The repair, on the extracted parasitics of the routed database::

    eco_before: slow corner, worst setup slack -47.3 ps, worst hold slack -37.3 ps
    eco_before: fast corner, worst setup slack -5.7 ps, worst hold slack -30.8 ps
    eco_before: 169 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0094] Found 23 endpoints with setup violations.
         final |  0 |  10 |  0 |  0 |  3 | +0.0% | -47.279 | ... | -47.3 |  1 | u_core_reset.stage\[0\]$_DFF_P_/D
    [INFO RSZ-0046] Found 677 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 626 hold buffers.
    eco: 649 cells new, resized or moved, 1313 nets to route again

Setup repair took the total from -152.0 to -47.3 ps, so only ``rst_n``
misses, and hold repair left only ``rst_n`` too. ``repair_design`` saw 14
of the 169 slew violations: it estimates the wires of the nets it judges
from placement (``EST-0027``), not from the parasitics that were read. The
rest are in the section below.

The route session stopped once with ``DRT-1231`` on the scan enable pin
of ``u_insert.cache_word[1712]``, a cell that the repair did not touch, as
the kit's tool notes warn. The stage unrouted that net as well and routed
again.

The route session's router then stalled::

    round          0      1      2      3   4 to 64
    violations  2,860  1,303  1,230  1,164    1,164
    eco: 1164 router markers, 0 antenna violations
    eco_after: slow corner, worst setup slack -47.3 ps, worst hold slack -37.3 ps
    eco_after: 53 slew and 0 capacitance violations
    tns max -52.1

Of the 1,164 markers, 656 are shorts, 355 end-of-line keep-out and 67
metal spacing, 654 of them on M2 and 275 on M3; 451 involve a net of a new
hold buffer, and 11 shorts are against VDD or VSS. From round 3 on the
router changed nothing, so it does not rip up the wires it was given
around the new cells. The stage's database is therefore not used: the
final stage now takes ``5_route.odb`` unless ``ECO=1``, and the ECO stays
open. Two fixes are to be judged next, each on its own: the route of the
ECO from the guides with every signal wire destroyed (the kit's tool notes
report 20 minutes and slack within 7 ps on a smaller block), and fewer
hold buffers in the middle band's rows.

Slew on the routed database
---------------------------

With the routed database's parasitics at SS, 149 pins on 15 nets break the
320 ps limit (169 counted over both corners)::

    _278940_/A     320.0  1994.7  -1674.7   tie net, 78 loads over 245 x 183 um
    u_gather.u_releases.g_entry[38].g_gated.u_gate.u_icg/SE   320.0  381.7  -61.7
    u_lookup.u_refused.g_key[8].u_gate.u_icg_copy_2/SE        320.0  360.6  -40.6

One ``TIELOx1`` drives 78 constant inputs across the die, among them the
buffers of two constant outputs (``s_axil_bresp[0]``, ``s_axil_rresp[0]``),
as in run 015 (1.41 ns there). Six nets are the scan enable's
``BUFx16f`` branches with 56 to 92 clock-gate enables each over 58 to 121
um, made larger by the gate copies of the tree stage. The rest are four
``SDFHx1`` outputs with 4 to 7 loads over 45 to 60 um and two enable
gates. Placement-based estimates put these pins at a third to four fifths
of their routed slew (1.25 to 3.8 times lower), so no repair before
routing saw them, and ``repair_design`` in the ECO estimates the same way.
The fix (tie cells split to one per load, and buffers at groups of 16
loads on each net that the extracted parasitics show over the limit) is
written but has not yet run through a converged ECO route.

Final database
--------------

The final stage (``make final`` at commit 4f32a24, which takes
``5_route.odb`` while the ECO stage is open) was first run on a copy of the
routed database in a separate build folder, and its files were copied into
the run's build folder for the sign-off run. ``make final`` at 4f32a24 was
then run again from ``5_route.odb``: the netlist, DEF and SPEF came out the
same (the SPEF's date line aside), and the GDS differs only in 1,344 bytes of
timestamps. The flow's own report on the final database::

    final: slow corner, worst setup slack -47.3 ps, worst hold slack -37.3 ps
    final: fast corner, worst setup slack -5.7 ps, worst hold slack -30.8 ps
    final: 169 slew and 0 capacitance violations

Our checks on the final database (``make signoff-own``)::

    SLVT share: 3.81% of 209098 cells (at most 28%)
    routing: 211024 routed signal nets, layers M1 to M7, 0 with wires in the M7 bands
    scan: 53073 scan flops, chains of 6634, 6634, 6634, 6634, 6634, 6634, 6634, 6635
    scan: 0 SE pins off scan_en
    check_floorplan: every target met
    M7 use: 2521 of the 4608 allocated tracks (54.7%), 122819 um of metal, 0 tracks in the bands
    m7_lef: pass
    clock_tree: 12 misses

The clock-tree check reads ``4_cts.odb``: skew 81.4 ps at SS and 45.0 ps at
FF, and 11 SRAM clocks outside 40 to 80 ps of lead at FF, the misses that
runs/019 works on. The scan shift simulation of the final database passed
(``tests/scan/run``: 8 chains, 6,891 cycles, every ``scan_out`` matching
over the last 256 cycles), and so did the four-state reset check.

Hand-off views
--------------

``make handoff FINAL_GIVEN=1`` wrote every view from the final database
(714 pins, 293 east, 127 north, 292 west, and 72 M9 stripes on the face),
and ``make handoff-check`` read them back. The first read-back stopped on
the M9 stripes: the abstract's check still expected one stripe of each net
every four band periods, as in run 015, where the grid of run 016 draws one
every two. The check now expects two (the views were right). The second
read-back::

    abstract         0 differences
    gds              0 differences
    liberty_slow     0 differences
    liberty_typical  0 differences
    liberty_fast     0 differences
    block_slow       0 differences, 735 s
    block_typical    0 differences, 767 s
    block_fast       0 differences, 843 s
    netlist_func     0 differences
    netlist_shift    0 differences
    compare          1 differences
    compare: differ: fast: the SDC's reference register of clk is at 293.4 ps, +5.1 ps from the mean arrival

The SDC view's reference register for ``clk`` is picked at the mean
arrival at SS, and at FF it lies 5.1 ps after the mean, past the 5 ps that
the read-back allows (3.2 ps at TT). The fix is to pick a register close
to the mean at all three corners; it is open. The Liberty views agree with
the block's own timing within 0.01 ps at every corner. Insertion delay
from an ideal edge at the pins, by the read-back::

    slow     clk 252.8 / 403.1 / 456.3 ps    axil_clk 364.2 / 371.4 / 379.9 ps
    typical  clk 202.9 / 327.4 / 369.6 ps    axil_clk 271.4 / 276.9 / 283.6 ps
    fast     clk 173.7 / 288.2 / 327.2 ps    axil_clk 216.7 / 221.2 / 227.1 ps

Sign-off
--------

``signoff run signoff/fru.toml --record -j 11`` on the final database, both
modes at SS, TT and FF, from 07:54. Results in the order they ended
(seconds from the start)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s          171632 of the 344000 cells planned
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 541 s
    PASS  placement    4 of 4 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 930 s
    PASS  lvs          7 of 7 items passed, 1820 s
    PASS  grid         7 of 7 items passed, 2009 s
    PASS  rtl          7 of 7 items passed, 2038 s
    FAIL  drc          3 of 4 items passed, 2111 s        only: nothing fails under the pending row fru:drc
    OPEN  electrical   7 of 13 items passed, 3639 s
    PASS  parasitics   3 of 3 items passed, 3651 s
    OPEN  slack        27 of 36 items passed, 3663 s
    PASS  corners      11 of 11 items passed, 3663 s
    PASS  exceptions   3 of 3 items passed, 7968 s
    PASS  constrained  19 of 19 items passed, 7971 s
    PASS  clocks       16 of 16 items passed, 7972 s
    PASS  sdc          21 of 21 items passed, 7972 s
    PASS  crossings    2 of 2 items passed, 8146 s
    PASS  power        4 of 4 items passed, 8370 s

The run was still in ``ir``, ``macros``, ``routing`` and ``goals`` when
this state landed, so those four are not judged and the run has no verdict.
``drc`` fails only on its pending row, which had been left in place before
the route was judged: the deck finds no rule broken beyond the 17 rules
that stock blocks break too (157,574 markers there, not judged), so the row
is removed. ``lvs`` passes, so its row went before the run; the ``routing``
and ``ir`` rows went too. ``slack``::

    setup/func/SS  -49.8 ps, rst_n to u_core_reset.stage[0]; 26 of 113469 endpoints miss, -185.5 ps in all
    hold/func/SS   -36.3 ps, rst_n; 1 endpoint
    setup/func/TT  -23.4 ps, rst_n; 1 endpoint
    hold/func/TT   -28.8 ps, rst_n; 1 endpoint
    setup/func/FF  -11.5 ps, rst_n; 1 endpoint
    hold/func/FF   -26.6 ps, rst_n; 3 endpoints, -29.1 ps in all
    hold/shift     as in func at each corner; shift setup passes everywhere

Besides ``rst_n``, the setup misses at SS are insert lane words
(``u_insert.g_lane[1].lane_word[117]``, -15.4 ps) and ``m_axis_tready``
paths (-14.1 ps). ``electrical``: 149 slew pins at SS, 89 at TT and 127 at
FF in each mode (section above). To read the drop before the session ended,
``signoff run signoff/fru.toml --only ir`` was started beside the main run
on the same database with its own output folder::

    PASS  ir           2 of 2 items passed, 2180 s
            note: static, with ideal supplies: VDD over its 36 pin shapes on M9; VSS over its 36 pin shapes on M9

``VDD`` drops 1.97% (13.8 mV, worst voltage 0.686 V) and ``VSS`` 1.39%.

What failed or was not run
--------------------------

* The ECO stage's route stalled at 1,164 router violations, so the final
  database is the routed one without the ECO's repair. The tie and slew
  repair added to the ECO afterwards ran once in its repair session on this
  run's routed database (77 tie cells, 40 buffers on 14 nets, 753 cells and
  1,418 nets to route again) and was stopped there; its route did not run.
* ``slack`` and ``electrical`` fail on items under their pending rows.
* The clock-tree check misses on this run's tree (runs/019 has the fix,
  not yet routed).
* The hand-off read-back finds the SDC view's reference register for
  ``clk`` 5.1 ps after the mean at FF.
* Sign-off's ``macros``, ``routing`` and ``goals`` on this run (``ir``
  passed in a run of its own), and so the run's verdict and ``--record``'s
  figures.
* ``make signoff`` was not run from a clean checkout; the stages ran one by
  one in the build cache as recorded above.
