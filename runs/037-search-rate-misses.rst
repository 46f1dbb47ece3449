Search rate with long shuffled lists: searches done twice
=========================================================

With the mend of runs/033 in the RTL (a4a3a10), 4 of 200 random orders of
seven IPv6 datagrams of 60 shuffled 104-byte fragments, sent in turn at
200 Gb/s from a core reset, still lost fragments as ``DROP_QUEUE_FULL``
(review row P5). The run ``longmisses`` holds two of them:

.. code-block:: text

   ERROR longmisses: cycle 2131, scenario 1: counter 9 is 4, expected 0
   ERROR longmisses: cycle 6331, scenario 1: missing egress packet: 107 beats, tuser 00, ...
   BENCH FAIL: 5 errors, egress packets missing

Its second order, run alone, lost 15 fragments and all seven datagrams.

Cause
-----

We bound monitors into a scratch copy of the bench (not committed) that
logged why a second job of a datagram searched again. In the four losing
orders, 20 to 27 of about 400 jobs searched twice, and those jobs held
their lane for 64 to 80 cycles on average (27 to 135). The older job's
apply made the younger search stale in three ways:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Order (seed)
     - Search reached the new node, or a second apply came
     - A level-0 neighbour found had been rewritten
     - Only an upper neighbour had changed
   * - 1133
     - 11
     - 11
     - 5
   * - 1154
     - 12
     - 5
     - 6
   * - 1156
     - 9
     - 6
     - 5
   * - 1187
     - 11
     - 4
     - 5

The first two were mostly needless. The search stops at the new node
because the pointer to it can land in its memory before the node, yet in
40 of the 43 cases the read of the new node was issued after every write
of the apply had left the level write queues:

.. code-block:: text

   MON abort_reach fru_tb.dut.u_insert.g_lane[3].u_lane.u_mon t=669 level=1 pend_issue=0 pend_now=0
   MON order_exit fru_tb.dut.u_insert.g_lane[3].u_lane.u_mon t=671 stale=1 rs=1 rv=1 lc=0110

Likewise most rewritten level-0 neighbours had been read after the apply's
writes had landed, so the lane already held their new contents (with the
fix, 0 or 1 search per order is redone for a level-0 neighbour). The third
kind never needs a new search for the level-0 place, since level 0 around
the piece is as it was found.

Fix
---

A lane notes for each read whether the recorded apply still had writes in
the queues (``tag_pending`` of the entry) when the read was issued, and
keeps that mark with every predecessor and successor that it finds. A
neighbour read fresh shows the apply, and a search that reaches the new
node on a fresh read goes on. The younger job now searches again only for
a level-0 neighbour found on a stale read that the apply rewrote, a new
level-0 head while it found no predecessor, a second apply, or the new node
reached on a stale read. When only an upper predecessor was rewritten, the
lane keeps its result and offers the piece as ``level0_only``. The engine
then draws it level 0, so it claims no upper entry from the pool, writes
only its level-0 predecessor and its own node, and leaves the entry's upper
tails alone.

Only the older job of the context applies while the younger searches, and
both searched the same lists, so a level whose predecessor the apply did
not rewrite is unchanged around the piece. A fresh read includes every
write of that apply, and a later apply marks the search stale anyway.

Checks
------

A scratch checker bound into the engine keeps an image of the level
memories from the commit writes and, after every apply, walks every level
of the context from its heads. It checks that each level is sorted, that
every upper node is on the level below with the same offset, the node's
level field, each level-2 word's successor offset and level-1 successor,
and the cached tails. It found no fault in the 600 orders below or in the
29 bench runs (``cutruns`` still fails on its egress gaps, as before). It
does catch the faults of a wrong rule. With the upper
levels kept (``level0_only`` tied low) it reports stale level-2 tails in
seed 1133, whose bench run still passes:

.. code-block:: text

   LISTCHECK ERROR t=682000 entry 3 level 2 tail 46, list ends at 155

With reads taken as fresh once an apply is recorded, whatever the queues
hold, it reports 11 faults in seed 1133, and seed 1154 loses a datagram.

Before and after
----------------

Bench, 8 banks, each order from a core reset with every datagram in a set
of its own. "Jobs held" is the count that admission holds to 28 (queued and
in the lanes).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - a4a3a10
     - This change
   * - Orders of 7 and 8 (seeds 1100 to 1199 and 2100 to 2199) that lose
     - 4 of 200 (1, 2, 4 and 15 fragments)
     - none
   * - More orders of 7 and 8 (seeds 3000 to 3199 and 4000 to 4199) that lose
     - 7 of 400 (4 of 7, 3 of 8, 1 to 15 fragments)
     - none
   * - Peak jobs held, 600 orders
     - 28 in 11 orders
     - 25 in one (seed 1156), 20 or fewer in the rest
   * - Searches done twice, four losing orders
     - 20 to 27
     - 0 to 3
   * - Pieces put in on level 0 alone, four losing orders
     - none
     - 3 to 11
   * - Mean cycles in a lane, four losing orders
     - 26.9 to 28.1
     - 24.3 to 26.6
   * - Jobs of 60 cycles or more, four losing orders
     - 18 to 29
     - 2 to 10
   * - Insert unit bench ``rate_interleaved``, seeds 1 to 8
     - 3.36 to 3.53
     - 3.22 to 3.43
   * - Insert unit bench ``rate_long``, seeds 1 to 8
     - 4.89 to 5.26
     - 4.87 to 5.11
   * - Level step check, searches started again
     - 142
     - 99
   * - Unit synthesis of ``fru_insert_engine``, cell area
     - 12,249.8 um2
     - 12,289.5 um2
   * - Flip-flops
     - 21,148
     - 21,204
   * - Worst slack of that synthesis (byte count into a cache word)
     - -54.0 ps
     - -31.5 ps
   * - Slack into the lanes' ``continue_if_before``
     - 70.2 ps
     - 74.7 ps

The 56 flip-flops are seven freshness marks in each of the eight lanes, and
a lane alone synthesizes to 541.9 um2 against 538.8 um2. In the losing
orders the longest jobs left take 60 to 96 cycles with 6 to 23 reads of 2
cycles, so much of their time now goes to waiting for a level slot.

``longmisses`` passes and joins the sign-off bench runs beside ``train``,
``outoforder`` and ``longlists``. ``longlists`` gains a second fixed order
of seven datagrams, which passes on both RTLs. ``make bench`` passes 12 of
12 runs (149 s), ``make ci-own`` and ``make reset-check`` pass (the latter
after a select in the engine was rewritten for Icarus), the insert unit
bench passes its 18 cases on seeds 1 to 8 and the level step check reads 2
cycles on every level.

Proofs
------

``make formal`` passed 12 of its 13 runs in 3,984 s, every bad input
failing at its own check. The miter of the search lanes against a copy
whose level-3 memory is enabled in every cycle (``idle_reads``) ran into
the script's 1,800 s limit while the machine's load average stood at 7 to
12 from other jobs:

.. code-block:: text

   PASS idle_levels: PASS as expected, 1325 s
   FAIL idle_reads: ERROR, expected PASS, 1800 s; see .../build/formal/idle_reads.log
   PASS idle_reads_demo: FAIL as expected, 649 s (failed assertion ...copies_equal at  step 4)
   formal: 1 of 13 failed

Run alone with a longer limit, side by side with the harness and RTL of
a4a3a10, it proved in 2,137 s against 1,815 s for a4a3a10, so the freshness
marks make the induction about a sixth longer. A second try with the
script's limit, at a load average of 8 to 13, timed out again (1,801 s). The lane's mark changed form
while the runs were under way, so the six runs that read the lanes or the
engine (``engine_claims``, ``slots`` and their covers and bad inputs) were
repeated on the final RTL and passed.

What was not done
-----------------

The layout was not run, so there is no placed timing or utilization figure.
The unit figures above spread with the mapping. A first form of the change,
which took the freshness mark only in cycles with a read, gave -94.4 ps on
the same byte count path, which neither form touches. The lane alone gave
105.9 ps of slack on its port paths at a4a3a10, 79.1 ps with the first form
and 28.9 ps with the final one, on paths that do not pass through the mark.
Every engine synthesis here fails the 150 ps margin of
``scripts/unit_timing``, as a4a3a10 does. The list checker stays in a
scratch copy, so the committed bench still cannot see a fault on an upper
level that leaves the datagrams whole. ``idle_reads`` has no pass within
the script's limit on this RTL, and the 14-bank build was not run on these
orders.
