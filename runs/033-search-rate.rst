Search rate with long shuffled lists: a mend that does not fit the floorplan
============================================================================

Review row P5: seven or eight IPv6 datagrams of 60 shuffled 104-byte
fragments, sent in turn at 200 Gb/s, lose fragments as
``DROP_QUEUE_FULL`` on release 1.2's RTL (ac140a9). This run merges the
change of runs/032 onto that RTL, finds a second cause behind it, and
mends both as far as the orders below show. The mend adds 1,613 um2 of
cells, which takes the floorplan's utilization from 57.3% to 58.5%, over
the 58% band that ``scripts/check_floorplan`` holds in CI, so it is kept
as ``runs/033-search-rate.patch`` and is not in the RTL.

Where the lanes' time went
--------------------------

We built the bench with counters in the lanes, the insert queue and the
descriptor pool (a scratch copy, not committed) and ran orders of 7 and 8
datagrams, each datagram in a set of its own. Three things held the lanes.

On ac140a9, once a datagram's last fragment had arrived, every later job
of it could close the context and so kept it to itself. One search at a
time, 25 to 35 cycles long, against a fragment of the datagram every 29
cycles, filled the queue.

The change of runs/032 lets the second job search beside the first, and
cuts level-1 reads. It merged with one conflict, a comment in
``rtl/fru_pkg.sv``. It still lost fragments in 3 of 25 orders, and in
those the long jobs walked 20 to 40 nodes on one level. The descriptor
pool's counters gave the reason:

.. code-block:: text

   CLAIM drawn 1: 148 -> got 40 108 0 0      (level 0, 1, 2, 3 granted)
   CLAIM drawn 2:  95 -> got 31 13 51 0
   CLAIM drawn 3:  68 -> got 24 8 5 31
   POOL t 1795 free 93 l1free 56 l2free 45 l3free 35

With 420 to 480 descriptors live, the lowest free descriptor that the pool
handed out mostly shared its upper-level entries with a live node, so a
node drawn for level 3 went in on level 0 in 24 of 68 draws, while 35
level-3 entries stood free. Some datagrams' lists kept no level-3 node and
few level-2 nodes, and their searches walked level 1 or 0 end to end.

Level draws of other odds did not help. Drawing level 0 at a quarter in
place of a half passed 76 of 81 orders with the change of runs/032 and
failed on nearly all without it, and thinning level 3 made it worse (29
of 81 failed). Ten or twelve lanes in place of eight lost fragments in 4 and 5 of 25
orders, against 3 with eight, because more lanes wait longer for the same
level slots.

The mend
--------

- The change of runs/032: two jobs of a context search side by side also
  once the total is known, the second stops and is dropped as late when
  the first completes the datagram, a level-2 word carries its level-1
  successor, and a search past the cached level-3 tail starts on level 2.
- The descriptor pool hands out a free descriptor whose level-1, 2 and 3
  entries are all free when any group holds one, and any free descriptor
  otherwise. The claim's cap rule is unchanged, so the choice needs no
  new correctness argument. A tier that prefers free level-1 and 2
  entries next gave the same four failures of the last row below, and one
  that also kept back entries shared with handed-out, unclaimed
  descriptors lost fragments in 7 of the 321 orders of the first three
  rows, so neither went in.

Orders run
----------

Bench, 8 banks, each order from reset. "Own sets" means every datagram in
a set of its own.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Orders
     - ac140a9
     - runs/032 merged
     - this change
   * - 12 of 7 and 12 of 8 datagrams, own sets, and one fixed order
     - 24 of 25 lose
     - 3 of 25 lose
     - none lose
   * - 28 more of 7 and 28 more of 8, own sets
     - not run
     - not run
     - none lose
   * - 120 more of each, own sets
     - not run
     - not run
     - 2 of 240 lose (3 and 5 fragments)
   * - 100 of 7 and 100 of 8, own sets, each from a core reset
     - not run
     - not run
     - 4 of 200 lose, all of 7 datagrams (2 to 8 fragments)

In the four orders that
still lose, a few jobs hold their lane for 70 to 110 cycles, mostly where
the second job of a datagram has to search again after the first one's
apply (27 such searches in 392 jobs of one order). Row P5 stays open in
part for them, and the bench run ``longmisses`` holds two of them.

Area
----

``make final NUM_CORES=14`` at the mend's commit (47e4355, in a separate
checkout) synthesized to 69,278 um2 of cells and macros against 67,726 um2
at c4ae071, and its floorplan read:

.. code-block:: text

   outline: core 439.2 x 292.7 um, aspect 1.50, utilization 58.5% (macros 32149 um2, cells 43082 um2)
   MISS utilization 58.5% is outside 45% to 58%

Run 031, of the same RTL as ac140a9, had 41,469 um2 of cells there (57.3%). The unit
synthesis of ``scripts/unit_timing`` gives the insert engine 14,430 um2
against 13,080 um2 at ac140a9 (1,222 more flip-flops, most of them the
lanes' level-2 successor, level-3 tail and offset registers and the settle
stage's wider inputs) and the descriptor pool 1,097 against 963 um2. Each
part pays its way: without the level-3 tail start, 36 of the 200 orders
of the last row below lose fragments, and with seven lanes in place of
eight (about 640 um2 less) 10 of them. The band is the project's own and
CI holds the placed design to it, so the mend waits for an area saving
elsewhere or a leaner form of the same change. A lane alone synthesizes to
505 um2 at ac140a9 and 641 um2 with the mend, and still 589 um2 with the
level-2 shortcuts tied off, so dropping those would not bring the mend
under the band either.

Tests
-----

- ``longlists`` now holds, besides its two earlier orders, a fixed order
  and five random ones with each datagram in a set of its own, each from a
  core reset. It fails on ac140a9 (8 errors, datagrams missing) and passes
  with the change. With the change it runs beside ``train`` and
  ``outoforder``; without it, it stays out of the sign-off bench runs.
- With the change, ``longmisses`` holds two orders that still lose
  fragments, and fails.
- The descriptor pool's unit bench counts the admissions taken while 16
  or more free descriptors have all their level entries free and the
  lowest free one has not, and requires 95% of them to have free entries:
  358 of 365 with the change, 58 of 246 on the pool of ac140a9, which
  fails it.
- The ``searches`` limits are one cycle over what the design takes, and
  with the change they move: 67, 95, 70 and 68 cycles in its four scenarios
  (74, 94, 78 and 61 on ac140a9 with the same traffic), so its limits
  there are 68, 96, 71 and 69.
- The insert unit bench passes all 18 cases on seeds 1 to 8. Its
  ``rate_long`` stays at 4.89 to 5.26 cycles per insert, since its
  descriptors come from the bench's own model and its completions wait on
  the bench's gather.

The patch
---------

``runs/033-search-rate.patch`` (``git diff`` against ac140a9, the case
files left out) holds the RTL, the formal harness, the unit benches, the
level step check's bad input, the bench generator and the plan as they
stood at 94c4018. It applies at ac140a9, and ``make bench-cases`` then
writes the cases. With it, ``make bench`` passes 12 of 12 runs (27 tests,
145 s), ``make ci-own`` passes, the insert unit bench passes 18 cases on
seeds 1 to 8 and the level step check reads 2 cycles on every level.
``make formal`` passes 13 of 13 runs in 2,809 s, each bad input failing at
its own check, with the harness brought back to the lanes' per-level slots
and a cover for the move from level 2 straight to level 0. Its two
idle-read miters took 1,414 and 826 s against the script's 1,800 s
time-out (about 674 and 408 s before the change), because the level-2
write queue's word grew from 23 to 60 bits, so on a loaded machine the
first can time out.

Not done
--------

The layout at 47e4355 was stopped in its global placement once the
floorplan check had failed, so the level-step and pool search paths have no
placed timing figure. Unit synthesis gives the insert engine 76.1 ps of
slack between registers and 14.8 ps on a port path (89.1 and 47.4 ps at
ac140a9), under the 150 ps margin of ``scripts/unit_timing`` as before, and
the pool's combinational claim path -99.5 ps against -61.5 ps at ac140a9
with the script's port budgets. The 14-bank build was not run on these
orders.
