Clock-tree skew and SRAM clock leads
====================================

Run 018's tree cut the insertion delay to 462.6 ps at SS, but by our check
its registers still spread by 80.4 ps at SS and 44.1 ps at FF, and only 6
of the 17 SRAM clocks led the flops by 40 to 80 ps at FF (10 by 80.7 to
94.7 ps, ``u_lookup.u_bank_a`` by 37.0 ps). This run finds the causes on
run 018's placement and rebuilds the tree stage (``flow/cts.tcl``) until
the check passes. The stage and the setup and hold repair after it were
run. Routing and sign-off were not.

Every figure below is from our check (``make check-clock-tree``, func SDC
with its derates, clock wires estimated on M5) unless it is marked as the
stage's own log. Slow is the late arrival at SS, fast the early arrival at
FF.

What the taps did
-----------------

The stage's own log of run 018 read the registers at 386.9 / 410.0 / 446.1
ps after balancing, while our check read 421.9 / 462.6 / 502.3 ps on the
stage's database. We saved the database at three points of the same script
and loaded each again. After the tree builder and after balancing, the
check and the stage agree to 0.1 ps. The taps make the difference::

                                     slow min / mean / max    skew   fast skew
    after balancing, before taps     386.9 / 409.3 / 446.1    59.2     27.8
    after taps (run 018's database)  421.9 / 462.6 / 502.3    80.4     44.1

Each tap's first buffer sat up to 50 um out from the tree cell it was fed
from, on the line to its SRAM. Eight taps hung on the root's output net,
whose half-perimeter went from 70 to 185 um, and five on the west half's
level-1 nets against two on the east's::

    clknet_0_clk   10 loads, 185.1 um   clkbuf_1_0_0_clk  in 121.0  out 153.1 ps
                                         (126.3 ps out before the taps)

So every flop came 53 ps later at SS, and the west half 15 ps later than the
east. The SRAM targets had been taken from the flops' mean before the taps
were built, so at FF the flops moved 36 ps away from where the taps were
aimed. The stage's midway measure against the check's early one differs
by only about 3 ps, since it moves the flops and the SRAM pins alike.
Together the taps led by about 30 ps more than aimed.

Which registers are latest
--------------------------

On the tree builder's output, before any balancing (slow 342.0 / 386.5 /
427.4 ps, fast skew 54.0 ps), we split each register's arrival into its
parts. The tree above the leaf buffers spreads by 21 ps (317 to 338 ps, 4.2
ps standard deviation). A clock gate adds 17 to 38 ps, so the free
registers (342 to 394 ps) and the gated ones (368 to 427 ps) form two
groups. The latest 1% differ from the middle only in the wire from the
last-level net to the leaf buffer::

                  arrival  to leaf input  leaf wire  parent net      leaf from driver
    latest 1%      420.9       333.5        22.0     15 loads, 78 um      45 um
    middle 10%     391.1       327.3         5.1     10 loads, 47 um      13 um

Distance from the root does not matter (correlation -0.01; the latest 1%
lie 98 um from the root, the median register 169 um), since every register
is eleven cells deep. Nor does the leaf's cluster load (0.03 among the gated
registers) or a leaf placed off its cluster (0.5 um on average). The
latest branch, for instance, goes west to x = 83 um and back east to a
register at x = 212 um, and its leaf sits 52 um from its driver on a net of
15 leaves::

    clkbuf_7_21__f_clk   (194,104)  out 332.7 ps
    clkbuf_leaf_1261_clk (213,71)   wire 26.1  cell 33.1  out 391.8 ps
    u_channel_gate.u_icg_copy_12   cell 32.9   register at 427.4 ps

Why balancing moved the top
---------------------------

Run 018 counted a BUFx4_L as 22 ps. Its 2,079 + 962 balance buffers took
28.3 ps (median) driving one clock pin, 31.4 ps into a BUFx16f, and 40.3
to 46.0 ps when a chain's last buffer drove five registers or more, as on
nets where free registers share a leaf with clock gates. Each chain
overshot, and the latest register went from 427.4 to 446.1 ps.

Trials
------

Each trial ran the stage's script from the tree builder's output on run
018's placement (saved by the same script, 342.0 / 386.5 / 427.4 ps as in
run 018's log). Trial E is ``make`` of the stage from run 018's placement.
Leads are counted over the 17 SRAM clocks at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, and the cause it tested
     - Tree buffers
     - Slow min / mean / max, skew (ps)
     - Fast min / mean / max, skew (ps)
     - SRAM leads of 40 to 80 ps
   * - 018
     - run 018's stage
     - 5,736
     - 421.9 / 462.6 / 502.3, 80.4
     - 253.9 / 277.1 / 298.0, 44.1
     - 6 (10 above, 1 below)
   * - A
     - run 018's stage saved before the taps (what the taps add)
     - 5,653
     - 386.9 / 409.3 / 446.1, 59.2
     - 230.2 / 241.5 / 258.1, 27.8
     - no taps
   * - B
     - chains counted at 31 ps, registers on a gate's net given a BUFx16f
       first (overshoot); taps start beside the tree cell, aimed by early
       arrivals at FF on the flops' mean taken after each change (tap
       loads, measure)
     - 7,080
     - 385.4 / 409.9 / 431.8, 46.4
     - 230.7 / 243.5 / 262.3, 31.6
     - 10 (7 below, 14.0 to 39.3)
   * - C
     - B with long last-level nets split (latest branches), a third
       balance round, a branch's children counting only the delay its
       chain gives, BUFx16f taps with the last buffer at the SRAM pin
       (a 50 um wire into the 25 fF pin took 30 to 35 ps at FF)
     - 6,415
     - 401.2 / 415.7 / 428.6, 27.4
     - 237.5 / 247.1 / 258.1, 20.6
     - 15 (``u_bank_a`` 38.6, ``u_bank_c`` 34.8)
   * - D
     - C with the port net as a tap point beside the root buffer (the west
       lookup SRAMs too far from the root buffer's output)
     - 6,419
     - 415.4 / 433.7 / 451.3, 35.9
     - 249.4 / 260.3 / 270.7, 21.3
     - 17 (46.0 to 69.5)
   * - E
     - D with two fine balance rounds after the SRAM taps (tap loads left
       the east half 8 to 10 ps behind the west)
     - 7,428
     - 423.1 / 436.4 / 451.3, 28.2
     - 254.2 / 261.8 / 272.0, 17.9
     - 17 (47.4 to 67.2)

Trial B took the overshoot out. The latest register stayed at 431.8 ps
against 427.4 before balancing, and the earliest chains came short by
less than a step. Its taps were late because the last BUFx8 drove 50 um of
wire into the SRAM pin, and a BUFx8 stage took 20 ps at FF. In C the
split nets took the latest register before balancing from 427.4 to 414.0
ps, and the BUFx16f taps take about 17 ps per 50 um at FF. The two lookup
SRAMs in the west corners were still late, hung on the root buffer's
output at 59 ps. From the port net they start 20 ps earlier. Their three
BUFx16f pins slowed the port net, so every register in D came 18 ps later,
and taps on the east half's level-1 nets left that half 8 to 10 ps behind
the west.

In E the two rounds after the taps brought the west half up to the east
(805 and 203 branches), and the taps were padded again for the later
flops. The stage took 25 minutes with ``NUM_CORES=3``::

    cts: 13 tree nets split, the slowest wire to a tree cell 27.5 ps
    cts_balance: 52909 registers, 342.0 / 391.1 / 414.0 ps (min / median / max), target 409.1 ps
    cts_balance: 383.2 / 396.3 / 410.4 ps (min / median / max)
    cts_balance: 52909 registers, 415.4 / 433.6 / 451.3 ps (min / median / max), target 447.8 ps
    cts_balance: 423.1 / 436.2 / 451.3 ps (min / median / max)
    cts: u_lookup.u_bank_c.g_256x128.u_macro clock leads the clk flops by 47.4 ps (early arrivals at FF)
    cts: 17 SRAM taps, 7 delay buffers on them
    cts: port registers on 0 taps, the worst of those tapped 0.0 ps from the mean

Our check on its ``4_1_cts_tree.odb``::

    clock clk: port clk, period 1000 ps, 7428 tree buffers, 52909 flip-flops, 17 macros
      slow: insertion 423.1 / 436.4 / 451.3 ps (min / mean / max), skew 28.2 ps
      fast: insertion 254.2 / 261.8 / 272.0 ps (min / mean / max), skew 17.9 ps
    clock axil_clk: port s_axil_aclk, period 2000 ps, 46 tree buffers, 164 flip-flops, 0 macros
      slow: insertion 427.1 / 429.1 / 431.7 ps (min / mean / max), skew 4.5 ps
    clock_tree: pass

.. list-table::
   :header-rows: 1

   * - Clock tree, by our check
     - Run 018
     - Run 019 (trial E)
   * - clk insertion at SS, min / mean / max (ps)
     - 421.9 / 462.6 / 502.3
     - 423.1 / 436.4 / 451.3
   * - clk skew at SS / FF (ps)
     - 80.4 / 44.1
     - 28.2 / 17.9
   * - SRAM clocks leading by 40 to 80 ps at FF
     - 6 of 17
     - 17 of 17 (47.4 to 67.2)
   * - Tree buffers on clk / axil_clk
     - 5,736 / 45
     - 7,428 / 46

The 1,700 more buffers are the balance chains and drivers (4,707 cells in
all, against 3,041 in run 018) and the BUFx16f taps (89 cells). The three
taps on the port net made every register 18 ps later at SS (the root
buffer's input went from 63.9 to 82.3 ps), so the latest register lies 24
ps after the tree builder's 427.4 ps.

The committed stage (f105cb4) was then run again with ``make`` from run
018's placement and gave the same log lines and the same check report.

Repair after the tree
---------------------

Setup and hold repair (``make cts``) ran on the new tree::

    cts_setup: worst setup slack -61.2 ps, total -13733 ps, 827 failing endpoints
    [INFO RSZ-0046] Found 6698 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8798 hold buffers.
    cts: worst setup slack -61.3 ps, total -13513 ps, 821 failing endpoints
    cts: worst hold slack -38.4 ps

Hold repair found 6,698 endpoints against run 018's 7,022 and inserted
8,798 buffers against 9,723. The worst setup and hold slack are on
``rst_n`` into the first reset stage, as in run 018, and every other hold
endpoint meets. The total setup slack is worse than run 018's (-9,455 ps
over 577 endpoints). The difference lies in paths between flops, which
fail at 684 endpoints (-11.5 ns) against 388 (-7.7 ns) in run 018. The
SRAM inputs fail at 3 endpoints in both, the gate enables at 89 (131), and
paths out of the SRAMs no longer fail (8). The worst path between flops,
from ``u_insert.claim_descriptor[6]`` to ``u_insert.cache_word[66]``
(-45.1 ps), is launched from the east half of the tree and captured in the
west half. Only the root buffer is common to both, and the 5% derates on
about 400 ps of separate clock path take some 35 ps. Before repair the new
tree failed fewer endpoints than run 018's (1,823 for -137.7 ns, against
2,141 for -159.1 ns, most of it at the apply gate's enable), so the
difference arises in the repair. That repair works on the worst endpoint
alone (``-repair_tns 0``), which is ``rst_n`` once the gate enable is
buffered. It resized 306 cells here and 602 on run 018's tree, mostly
threshold swaps along the way, so its totals show what it happened to
reach as much as the tree. The repair on global-route parasitics works on
20% of the failing endpoints and has not been run on this tree.

What failed or was not run
--------------------------

Global and detailed routing and sign-off were not run on the new tree.
The setup misses between flops after the tree stage's repair are larger
than run 018's, and whether they stay so after the repair on global-route
parasitics is open. The stage's own setup figure before repair
(-575.0 ps in trial E, -604.2 ps in run 018) is the enable of the insert
engine's apply gate, whose 91 copies hang on one AO21x1 (175 fF, 612 ps)
until setup repair buffers it. The three taps on the port net add about
7 fF to the ``clk`` pin, which the integration notes don't yet show. Trials
A to D ran from a saved database, not through ``make``, with the stage's
script as it stood at each trial.
