Second routed pass and the full sign-off run
=============================================

Run 013's build folder was lost with its machine before its sign-off run
ended. This run rebuilds the design from synthesis on a new machine, at
commit c46c3a6, with the two changes made after the freeze (egress
registers on an enable instead of a clock gate, and synthesis that keeps
the RTL's register names), the flow's clock-tree balancing and port-register
taps, and hold repair after the tree, which run 013 left out. It then runs
detailed routing for two rounds, the final stage and the GDS, the hand-off
views, the full sign-off command in both modes and the project's own
checks. The stages ran with ``make`` in one build folder, at 12 threads
through global routing and 14 for detailed routing and the final stage.

Synthesis to placement
----------------------

::

    synth: 171664 cells, 14 buffers, 1 ties, 171649 without buffers and ties, 0.0% SLVT
    scan: 53073 flops swapped to SDFH
    floorplan: 64343 um2 of cells and macros in a core of 439.3 x 292.9 um
    global_place: worst setup slack -72.3 ps, total -1210 ps, 122 failing endpoints
    repair_timing: worst setup slack 0.8 ps, total 0 ps, 0 failing endpoints
    place: worst setup slack 1.2 ps, total 0 ps, 0 failing endpoints
    place: 188402 cells, 16759 of them buffers, 0.1% SLVT

Synthesis took 5 minutes, the floorplan 2 and placement with its
timing-driven global pass and repairs 30. The cell count without buffers
and ties is 140 below the frozen netlist's (171,789). Placed timing at SS
with ideal clocks is +1.2 ps, as in run 012 (+1.4 ps). Our utilization
check on ``2_floorplan.odb``: 50.41%, pass.

Clock trees
-----------

::

    cts_balance: 52909 registers, 635.1 / 757.5 / 810.1 ps (min / median / max), target 791.9 ps
    cts_balance: round 1, 650 branches, 680 buffers
    cts_balance: round 2, 578 branches, 586 buffers
    cts_balance: 750.2 / 786.0 / 812.1 ps (min / median / max)
    cts: clk mean arrival 734.7 ps, axil_clk 725.8 ps after 27 root buffers
    cts: 0 port registers on 0 taps, worst 0.0 ps from the mean

The balancing took the spread of register arrivals at SS from 175.0 to
61.9 ps, with 1,266 buffers. The port-register step moved no register:
every group that it found lay within 15 ps of the mean that it aims at
(``mean_clock_arrival``, 734.7 ps), which sits 51 ps below the flops'
median because the clock gates' own pins are among its sinks. So the port
registers are at that mean, not at the flops' own mean, and the step's
message does not say how many it found. The SRAM taps aim 60 ps below the
same mean; they landed between 596.0 and 719.8 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - TNS
     - Failing
     - Worst hold
   * - tree (``4_1_cts_tree``)
     - -171.7 ps
     - -82.6 ns
     - 1,996
     - n/a
   * - setup repair (``4_2_cts_setup``, 1,029 resized, 18 inserted)
     - -71.8 ps
     - -6.4 ns
     - 539
     - -105.3 ps
   * - hold repair (``4_cts``)
     - -73.0 ps
     - -11.2 ns
     - 724
     - -98.1 ps

Hold repair (``repair_timing -hold``, 10 ps margin, 12 threads) found
21,680 endpoints, took the hold total, counted against that margin, from -488.4 to -26.8 ns in 23
minutes, and added 1.9% of area (70,627 um2, 55%). It stopped on one
endpoint that it can't mend (RSZ-0064): the core reset's first stage
behind ``rst_n``, at -99.1 ps, whose setup misses too (-73.0 ps). Its
window is narrower than the port's budget allows at this insertion delay
(see runs/013, "Clock trees"). The worst setup paths after the tree are
``rst_n`` into that stage, the counters' increment into their top bits
(-67.2 ps) and the writer's arrival flags into its plan (-64.1 ps).

Our clock-tree check on ``4_cts.odb``::

    clock clk: port clk, period 1000 ps, 14235 tree buffers, 52909 flip-flops, 17 macros
      slow: insertion 752.0 / 800.7 / 868.0 ps (min / mean / max), skew 116.0 ps
      fast: insertion 411.4 / 449.0 / 493.6 ps (min / mean / max), skew 82.2 ps
    clock axil_clk: port s_axil_aclk, period 2000 ps, 59 tree buffers, 164 flip-flops, 0 macros
      slow: insertion 775.1 / 776.2 / 777.6 ps (min / mean / max), skew 2.5 ps
      fast: insertion 399.7 / 400.6 / 401.5 ps (min / mean / max), skew 1.8 ps
    clk and axil_clk at the slow corner: mean insertion differs by 24.5 ps
    clk and axil_clk at the fast corner: mean insertion differs by 48.5 ps
    clock_tree: 7 misses

The misses: skew over 50 ps at both corners, and five SRAM clocks that lead
the flops by less than 40 ps at FF (two lookup banks by 2.4 and 2.6 ps, two
fragment banks by 19.0 and 21.3 ps, one by 40.0 ps, just under). The other
twelve lead by 40.0 to 69.9 ps. The tap target counts from
``mean_clock_arrival`` at SS, which is 66 ps below the flops' mean by our
check, and each tap trades timing against 0.2 ps per um of distance, so
taps far from a suitable tree point come out late. A target counted from
the flops' own mean at FF is the next change to the tap step.

Global routing
--------------

Global routing ended without overflow after 6 extra iterations: 2,823,411
um of wire, 218,956 nets, M2 39.9%, M3 35.7%, M4 34.9%, M5 14.9%, M6 19.1%
and M7 5.3% of their resources. With global-route parasitics the worst
setup slack is -150.6 ps (total -88.8 ns, 1,625 failing endpoints), on the
counters' increment paths and the writer's plan, and the worst hold slack
-147.8 ps.

Detailed routing
----------------

``make route ROUTE_ITERATIONS=1`` (14 threads) ran antenna repair, pin
access (4.5 minutes) and two rounds of the router: round 0 in 16.5 minutes
with 103,192 violations (28.9 GB at its peak), round 1 in about 14 minutes
with 18,483. The stage took 39 minutes in all, where the same two rounds took 88 in
run 013 on the machine of that run. No net is left unrouted and
``check_antennas`` finds nothing. The router's markers after round 1::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    387      0    116      0     22      0      8      0
    EOL                  0   1175      0    349      0    251      0     17      0      7      0      0
    Metal Spacing      642    336      0   1854      0    359      0     23      0     90      0      4
    Recheck             17   1979      0   1566      0    199      0      3      0      0      0      0
    Short                0    807     21    452      2    368      1      8      0      9      0      1
    eolKeepOut           0   5190      0   1106      0   1027      0     78      0      6      0      1

The routed wire is 2,378,272 um with 2,882,228 vias. Round 1 is where the
router stops by the cap that we set, not where it converges: at this
machine's speed the remaining rounds are estimated at one to two hours,
which this run did not spend, so that the sign-off run could be made.

Final database and GDS
----------------------

The first final stage wrote a netlist that no reader takes: the 27
buffers of the ``axil_clk`` root delay and their nets had the same names
(``insert_buffer`` appends one number to both), so Yosys and Icarus stopped
on the first sign-off checks and on the scan simulation. ``flow/final.tcl``
now renames any net that shares an instance's name before it writes
anything (27 here). The tree stage keeps its names, so that the
databases of this run still match their stage keys. The final stage was then run again on the
same routed database (14 threads, 9 minutes with the stream-out)::

    final: 27 nets renamed apart from instances of the same name
    final: slow corner, worst setup slack -122.2 ps, worst hold slack -113.3 ps
    final: fast corner, worst setup slack -22.3 ps, worst hold slack -50.1 ps
    final: 160 slew and 0 capacitance violations
    Design area 70627 um^2 55% utilization.
    final: wrote build/flow/6_final.gds (365M)

The setup total at SS is -50.7 ns. The worst setup paths at SS run from an
insert lane's end offset into the apply stage's write data and tail
descriptor (-122.2 ps) and from the writer's arrival flags into its plan
(-113.0 ps). The worst hold paths are ``rst_n`` into the core reset's first
stage (-113.3 ps SS, -50.1 ps FF), then scan shift paths between context
registers of the lookup and between retire-queue slots (-85.8 ps SS, -40.9
ps FF): after routing, the clock wires moved the skew between flops that
are neighbours in a chain but not in the tree. ``doc/layout_route.png`` is
drawn from this GDS by ``scripts/gds_picture.py`` (M2 to M7).

Hand-off views
--------------

``make handoff`` wrote the abstract LEF (the 73 M7 band blockages taken
out, M7 obstructed on 72 strips of 64 tracks, 714 pins), Liberty at the
slow and fast corners, each in an OpenROAD session that loads its corner
alone, SDC for both modes, the netlist, the SPEF and the GDS, in
``build/handoff``. ``doc/integration.rst`` gives the views' use.

Own checks
----------

Run by hand with the commands of ``make signoff`` (``make signoff-own``,
``tests/scan/run``, ``tests/reset/run`` and the two latency scripts), on
this run's databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - utilization
     - ``2_floorplan``
     - 50.41% (49 to 51% accepted), pass
   * - SLVT share
     - ``6_final``
     - 2,085 of 220,792 cells (0.94%, at most 28%), pass
   * - scan balance and scan enables (``check_floorplan``)
     - ``6_final``
     - 8 chains of 6,634 and 6,635 flops, no SE pin off ``scan_en``
   * - routing layers (``check_floorplan``)
     - ``6_final``
     - 218,956 routed nets, none with a segment outside M2 to M7; 399
       with router patches on M1, each a miss, so the check fails
   * - M7 use by track
     - ``6_final``
     - 1,285 of the 4,608 allocated tracks (27.9%), 63,819 um, no track
       in the reserved bands, pass
   * - M7 bands in the LEF
     - ``build/handoff/fru.lef``
     - every allocated track covered, all 2,323 reserved tracks clear, pass
   * - clock tree
     - ``4_cts``
     - 7 misses (above, "Clock trees")
   * - scan shift simulation
     - ``6_final``
     - 8 chains flushed over 6,891 cycles, every flop checked in the last
       256, pass (1,803 s in Icarus)
   * - four-state reset
     - RTL, commit c46c3a6
     - every control output known for 64 cycles after reset, pass
   * - gather read latency
     - RTL, commit c46c3a6
     - 4 cycles on all 8 banks, pass
   * - level step
     - RTL, commit c46c3a6
     - at most 2 cycles on every level, pass

The routing-layer target first missed on every one of the 218,956 nets: it
took the first point of each path, on the cell's M1 pin below the first
via, for a wire on M1. It now judges segments and patches, and a broken
case with a 2 um M1 wire stops it (``tests/flow/run``, 9 of 9 cases stop).

The first scan shift simulation of ``6_final`` failed: four chains came
out 1 to 5 cycles short (20,141 mismatches). The kit's cell models have no
delay, so behind a built clock tree a flop whose clock passes more buffers
than its neighbour's takes the neighbour's new output in the same edge.
The run now gives register outputs (Q and QN of flops and latches, not the
clock gates) a clock-to-output delay of 10 ps. The demo's swap case then
passed (the two swapped flops held equal values in all of the last 32
cycles), so every flop is now checked in each of the last 256 cycles.
With that window the demo (``tests/scan/run --demo`` on ``6_final``) stops
on both broken copies: the swapped one with 338 mismatches, the cut one
too, in about 41 minutes each, side by side.

Sign-off
--------

``signoff run signoff/fru.toml --record -j 10`` on this run's final
database and GDS, both modes (``func``, ``shift``) at SS, TT and FF, with
``patience = 3`` for the design's size. The first start stopped at once on
the netlist's duplicate names (above) and was started again on the renamed
database. Results, in the order they ended (seconds from the start)::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 57 s         171,630 cells against 150,000
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  placement    4 of 4 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 746 s        survivors 23 and 104
    PASS  gatesim      24 of 24 items passed, 1124 s
    PASS  grid         7 of 7 items passed, 1260 s
    PASS  rtl          7 of 7 items passed, 1492 s
    PASS  power        4 of 4 items passed, 3689 s
    PASS  parasitics   3 of 3 items passed, 4120 s
    PASS  corners      11 of 11 items passed, 4131 s
    FAIL  slack        27 of 36 items passed, 4132 s
    PASS  crossings    2 of 2 items passed, 4357 s
    FAIL  drc          3 of 17 items passed, 4863 s
    PASS  exceptions   3 of 3 items passed, 7846 s
    PASS  constrained  19 of 19 items passed, 7847 s
    PASS  clocks       16 of 16 items passed, 7848 s
    PASS  sdc          21 of 21 items passed, 7848 s
    FAIL  ir           1 of 2 items passed, 8313 s
    FAIL  lvs          6 of 7 items passed, 8464 s
    PASS  macros       31 of 31 items passed, 8686 s
    FAIL  electrical   7 of 13 items passed, 4111 s
    FAIL  routing      4 of 39 items passed, 10281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fru (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 2 h 51 min, most of it in the timing audits (29 minutes a
mode at SS) and the routing check's sub-tiles. ``--record`` wrote
``runs/signoff.csv`` (ingress 228.96 Gb/s, 3.965 cycles an insert, power
167.42 mW, setup -0.122 ns, hold -0.099 ns, 2,378,300 um of wire).

The ``rtl`` check, which failed on the frozen netlist (runs/014), passes
on this one, and so do ``equiv`` and ``gatesim`` on the routed netlist.
``clocks`` passes: the port registers lie near the mean arrival by the
command's measure, although our own clock-tree check finds the skew and
five SRAM leads out of their targets.

The misses, each in ``signoff/pending`` with its figure:

* ``slack``: func setup at SS -122.2 ps (1,427 endpoints, -52.6 ns in all);
  hold at SS -99.1 ps (892 endpoints, -21.2 ns), at TT -63.0 ps and at FF
  -45.3 ps in both modes, the worst on ``rst_n`` into the core reset's
  first stage; setup at TT and FF misses only on ``rst_n`` (-41.7 and
  -27.9 ps). Paths through the macros use their typical views.
* ``drc``: 14 of 17 rules fail, on M4 to M6 and V3 to V4, the most on
  M6.W.2 (458), M4.S.1 (238), M4.S.2 (212) and M4.AUX.3 (162). They are
  the faults of a route stopped after two rounds.
* ``lvs``: 833 shorts traced from the GDS, one of them joining VDD and
  VSS. The router's own count of shorts is 1,669.
* ``ir``: static drop on VDD of 4.19% (29.3 mV) at the level-3 memory,
  against 3%, with the grid fed over its 18 M9 pin shapes.
* ``routing``: 35 of 39 rule items, the router's own faults of the
  unfinished route, the most on end-of-line keep-out on M2 (5,190) and M3
  (1,102).
* ``electrical``: slew over the limit on 157 pins at SS (48 at TT, 51 at
  FF), the worst 1.41 ns against 0.32 ns.
* ``size``: as at the freeze.
