First full pass
===============

The placed database of commit a09cdad (run 008, wirelength-driven placement,
-377 ps after repair) was taken through the clock tree, global and detailed
routing, the final stage and GDS, with the scripts of commit c4af7be and the
filler lists of commit 798ef2a, every OpenROAD session at 8 threads. Each
stage ran through ``make flow-script`` on the database of the stage before. The
RTL of this database is older than the frozen RTL (run 012), and its
placement misses timing by far, so this pass shows what each later stage
does at full size and which classes of violation come out. It does not
stand for the frozen design.

Clock tree
----------

The tree builder made one tree for ``clk`` (through the clock gates and the
crossbar's channel clocks) and one for ``axil_clk``. Our script then delayed
the ``axil_clk`` root until both mean arrivals agreed, and tapped each SRAM
clock from the tree::

    cts: clk mean arrival 677.4 ps, axil_clk 680.2 ps after 25 root buffers
    cts_tree: worst setup slack -509.4 ps, total -1722415 ps, 10652 failing endpoints
    cts_tree: 221571 cells, 29741 of them buffers, 5.3% SLVT

The insertion delay of 677 ps at SS is more than twice what a plain tree of
this size gives, because the gated branches sit one or two levels below the
gates and the builder balanced them with 199 delay buffers. The gated and the
free branches still end up to 167 ps apart at FF (for example
``u_lookup.g_context[110].state_live`` at 347.7 ps against its own
``tag[0]`` at 515.1 ps, in the same clock-tree run on the timing-driven
placement of run 010), so 21,000 to 26,000 endpoints missed hold after the
tree, most of them scan paths from a free flop into a gated one. Repair
after the tree (300 setup iterations, then hold with a 10 ps margin) took
most of the 163 minutes of the stage and added about 19,600 buffers::

    cts: 49 slew and 0 capacitance violations
    cts: worst setup slack -392.7 ps, total -1893074 ps, 12192 failing endpoints
    cts: 241174 cells, 49344 of them buffers, 5.2% SLVT
    cts: worst hold slack -157.5 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The SRAM taps missed their target of 60 ps ahead of the flops for one bank:
``g_channel[0].g_pair[0].g_bank[1]`` is clocked at 465.9 ps against 677.4 ps
for the flops, because the nearest tree point was that early. The other 16
SRAMs are 11 to 71 ps ahead.

The ``-balance_levels`` option, tried on the timing-driven placement, is
obsolete in this OpenROAD and changed nothing.

Global routing
--------------

No overflow on M2 to M7, with the M7 bands blocked and 25% to 32% of every
layer held back::

    Total         15151131       3613871           23.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2550413 um
    global_route: 1655 slew and 0 capacitance violations
    global_route: worst setup slack -598.4 ps, total -2761687 ps, 13712 failing endpoints
    global_route: worst hold slack -150.1 ps

Detailed routing
----------------

The first attempt stopped before routing: the filler placer found no filler
for the SLVT rows (``DPL-0050 No fillers found for SLVTN``), since the lists
named LVT cells only and the test design of run 009 had no SLVT cell. The
lists now hold decaps and fillers of all three flavours.

The second attempt placed 366,527 decaps and fillers, found no antenna
rule to repair (the kit has none), took 24 minutes for pin access and 5
minutes for track assignment, and reached half of the router's first
iteration after another 30 minutes, at 23.7 GB::

    [INFO DRT-0267] cpu time = 03:08:25, elapsed time = 00:23:42, memory = 4828.82 (MB), peak = 5138.06 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 28955 violations.
        elapsed time = 00:30:00, memory = 23723.29 (MB).

We stopped it there, since it could not finish within the session and the
machine was needed for the frozen design and CI. At that pace the first
iteration alone takes about an hour, and the later ones, each over what is
left of 29,000 markers, several more.

Own clock-tree check
--------------------

``make check-clock-tree`` on the repaired tree (``4_cts.odb``, func mode,
placement parasitics, with the platform's clock wire estimate, which the
check used until commit f4930e8)::

    clock clk: port clk, period 1000 ps, 12379 tree buffers, 50412 flip-flops, 17 macros
      slow: insertion 710.7 / 941.6 / 1051.5 ps (min / mean / max), skew 340.8 ps
      fast: insertion 430.5 / 599.3 / 671.7 ps (min / mean / max), skew 241.2 ps
    clock axil_clk: port s_axil_aclk, period 2000 ps, 56 tree buffers, 164 flip-flops, 0 macros
      slow: insertion 720.1 / 723.8 / 727.7 ps (min / mean / max), skew 7.6 ps
    clk and axil_clk at the slow corner: mean insertion differs by 217.8 ps
    clock_tree: 17 misses

The misses are the skew of ``clk`` at both corners (over 50 ps) and 15 SRAM
clock leads outside 40 to 80 ps at the fast corner (-23.1 to 96.2 ps). The
two trees' means, balanced to 3 ps by the stage on its own estimate, read
218 ps apart here, because the check's clock wires were 2.7 times as
resistive as the stage's.

What failed or was not checked
------------------------------

* No routed database exists, so there is no GDS, no hand-off view, no
  extraction and no full ``signoff run`` in either mode. ``make signoff``
  was not run. Every layout and timing check of the sign-off command is
  still to be seen on the design.
* The clock tree's skew between gated and free branches (up to 341 ps at SS
  by our check) is the largest fault found. It costs hours of hold repair
  and tens of thousands of buffers, and it has to be solved in the tree
  (the gates' own subtrees balanced against the free flops, or the gates
  placed and clustered by hand) before a routed design is worth having.
* Detailed routing at this size needs more than the hours left in a session
  after placement and the tree: on 8 threads, pin access alone took 24
  minutes.
* The M7 use by track, antenna, DRC and LVS counts were not reached.
