Mutants of e3b1ca6: search shortcuts and restarts
==================================================

The mutant check at e3b1ca6 (``signoff run signoff/fru.toml --only
lock,design,bench,coverage,mutants``, 1,264 s for the mutants group) passed
its bars at 27 of 30 and 16 of 20 in control logic, and left seven
survivors, all in the insert engine. Four of them only make a search slower,
in a lane or a case that no latency limit of the bench looked at, so we
added three cases to the ``searches`` test. One more changes no output,
which a new proof in ``make formal`` shows. The last two were proved
equivalent before and still are.

Survivors at e3b1ca6
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Effect
   * - 24
     - ``rtl/fru_insert_lane.sv:481``, ``!writes_pending`` is 0 in the
       word-check term of lane 4's ``search_ready``
     - A search in lane 4 that goes straight from its word check to the
       search asks for its first slot from ``STATE_SEARCH``, a cycle late.
   * - 25
     - ``rtl/fru_insert_write_queue.sv:120``, ``!slot_valid[slot]`` is 1 in
       the clock-gate enable of slot 0 of the level-1 write queue
     - None. A claim never meets a slot in use.
   * - 29
     - ``rtl/fru_insert_lane.sv:893``, ``candidate_level == 2'd0`` is 1 for
       lane 5's ``succ0_descriptor`` where the bound is reached
     - None. An upper-level node sorted at the bound writes the bound into
       the level-0 successor's descriptor, but only while ``succ0_valid``
       is low, and every write that sets ``succ0_valid`` rewrites it.
   * - 96
     - ``rtl/fru_insert_lane.sv:551``, lane 2's ``next_upper_less_held``
       is 1
     - Lane 2 never ends level 2 at a successor known by its offset, and
       reads that successor instead.
   * - 99
     - ``rtl/fru_insert_engine.sv:880``, ``lane_other_close[6]`` is 1
     - Every apply of an older job of the same datagram makes lane 6's
       search stale, so the lane searches again even when the apply
       changed none of its neighbours.
   * - 102
     - ``rtl/fru_insert_levels.sv:106``, bit 0 of the level slots' pointer
       ``turn`` is 1
     - The pointer takes only the values 1, 3, 5 and 7, so two lanes that
       ask for one slot in the same cycle can be served in the other order.
   * - 108
     - ``rtl/fru_insert_levels.sv:297``, the level-3 memory's enable is 1
     - The memory reads the queue head's address in idle cycles, and no
       lane takes that word.

A copy of the bench with probes bound into the lanes and the level memories
showed that the old ``searches`` test already reached the conditions of 96,
99 and 102: lane 2 ended level 2 at a successor known by its offset in 16
cycles, lane 6 recorded an apply that did not complete its datagram twice,
and the two pointers would have served two starts on one level differently
8 times. None of these moved a latency that a limit held past its limit.

New cases
---------

The three cases run at the end of ``searches``. Each keeps the lowest lanes
busy with the first hole piece of 40-fragment datagrams whose contexts have
left the engine's cache, as the earlier cases do, and completes one datagram
in the lane under test:

* scenario 6: four busy lanes, then a covering fragment (bytes 104 to 208)
  split around a stored fragment in lane 4. Its first search starts from the
  word check, in the same cycle as lane 3's start on level 3 (cycle 15,104),
  and its rest starts once the first piece's node writes have landed. Two
  idle cycles before the busy pieces set that alignment;
* scenario 7: two busy lanes, then hole 11 of a cached 40-fragment datagram
  in lane 2, whose walk ends level 2 at a successor known by its offset;
* scenario 8: five busy lanes, then holes 5 and 30 of one cached datagram,
  searched side by side in lanes 5 and 6. The first apply changes none of
  the second search's neighbours, so that search is applied as found.

Each limit is one cycle over what the design takes, as for the earlier
cases. The figures are the same from the check's own mutant netlist
(``+signoff_mutant=N``, random start) and from the copies below:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Limit
     - Design
     - Mutant 24
     - Mutant 96
     - Mutant 99
     - Mutant 102
     - Mutants 25, 29, 108
   * - 6, lane 4
     - 81
     - 80
     - 96 (fails)
     - 79
     - 80
     - 82 (fails)
     - 80
   * - 7, lane 2
     - 87
     - 86
     - 106 (fails)
     - 101 (fails)
     - 86
     - 97 (fails)
     - 86
   * - 8, lanes 5 and 6
     - 112
     - 111
     - 96
     - 98
     - 124 (fails)
     - 93
     - 111

The level of each new node comes from a free-running LFSR, so once a mutant
has moved one insert by a cycle, the later lists differ, and their
latencies move both ways. That is why 24 and 102 also fail scenario 7, and
why some later figures are lower than the design's.

The searches test now takes 21,721 cycles instead of 14,005, and its run in
the check's mutant bench 3.2 s of CPU instead of 2.5 s. ``make
bench-cases-check`` finds every other case file unchanged.

Copies with the changes by hand
-------------------------------

We applied each change by hand to a copy of the RTL under ``build/`` and
ran ``make bench`` on it (``BENCH_RTL`` and ``BENCH_BUILD`` set to the
copy). The changes of one lane go through a lane index parameter that only
the copies have. The copy of 25 drops the term in every slot of every level
write queue, a superset of the drawn slot.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``make bench``
     - Failing run
   * - RTL at 8643125
     - 12 passed, 166.2 s
     - none
   * - 24
     - 11 passed
     - ``searches``, scenario 6 (96 cycles)
   * - 96
     - 11 passed
     - ``searches``, scenario 7 (101 cycles)
   * - 99
     - 11 passed
     - ``searches``, scenario 8 (124 cycles)
   * - 102
     - 11 passed
     - ``searches``, scenario 6 (82 cycles)
   * - 25, 29, 108
     - 12 passed each
     - none

Our first copy of 24 dropped ``!writes_pending`` from the wait-for-writes
term of ``search_ready`` (line 482), not the word-check term that the check
names, so that the rest of a split starts a cycle late. Scenario 6 fails
on it too, at 82 cycles. The workload's figures are unchanged (228.96 Gb/s,
3.974 cycles per insert, no egress gap or lost fragment, 9,761 cycles).

Proof of 29
-----------

``tests/formal/successor.sv`` binds a checker into every lane of the
levels-and-lanes harness that ``slots`` uses. It asserts that a node read is
sorted exactly in the settle cycle of its search (``candidate_valid`` equals
``settling``) and only in ``STATE_SEARCH``, and that no lane in
``STATE_SEARCH`` holds ``succ0_valid``. A search clears ``succ0_valid`` at
its start and leaves ``STATE_SEARCH`` in the cycle in which it sets it,
since a level-0 successor always ends the search. So the sort of an
upper-level node, the only place where the mutant writes, always finds
``succ0_valid`` low. ``succ0_descriptor`` is read only under
``succ0_valid``, in the stale check, and every write that sets
``succ0_valid`` also writes the descriptor, so the mutant's value is never
read. The cover run reaches an upper-level node sorted at the bound, the
mutant's case, at step 7. The bad input is a lane whose search start no
longer clears ``succ0_valid``, which fails at step 3.

25 and 108
----------

``claims`` and ``engine_claims`` prove that no claim of a level write queue
meets a slot in use, so mutant 25's enable equals the design's, and the
miters ``idle_levels`` and ``idle_reads`` find no difference that mutant
108 makes in what the rest of the engine sees (runs/005, runs/027). Neither
RTL nor proof has changed since. ``make formal`` on 8643125, beside the
mutant check and other work on the machine (76 min)::

    PASS claims: PASS as expected, 6 s
    PASS engine_claims: PASS as expected, 38 s
    PASS slots: PASS as expected, 53 s
    PASS successor: PASS as expected, 102 s
    PASS successor_cover: PASS as expected, 18 s
    PASS successor_demo: FAIL as expected, 14 s (failed assertion formal_successor._witness_.check_9821 at successor.sv:26.7-26.48 step 3)
    PASS idle_levels: PASS as expected, 1707 s
    FAIL idle_reads: ERROR, expected PASS, 1800 s; see build/formal/idle_reads.log
    PASS idle_reads_demo: FAIL as expected, 704 s (failed assertion formal_idle_reads.\g_level3[0].genblk1.copies_equal at  step 4)
    formal: 1 of 16 failed

Every other run, the covers and the bad inputs among them, went as
expected. ``idle_reads`` passed its base case after 21 minutes and was
stopped by the script's 30-minute time-out in its induction, against 1,126 s
in runs/027. Run again by ``sby`` with a 70-minute limit, the same proof
passed by k-induction in 2,905 s. The script's limit is an hour on the
merged tree, where ``make formal`` passed 13 of 13 runs at bbaddb0 with
``idle_reads`` in 2,450 s.

Mutant check
------------

``signoff run signoff/fru.toml --only lock,design,bench,coverage,mutants
--out build/signoff/ci-function -j 4`` on 8643125 (18 min 33 s; bench 16
of 16, coverage 99.25% of lines and 99.13% of branches) drew the same
mutants and caught the four slower searches in
``signatures,interleaved,searches,sharedsig``::

    PASS  mutants      2 of 2 items passed, 1110 s
            note: survivor 25 (all): rtl/fru_insert_write_queue.sv:120: '!slot_valid[slot]' stuck at 1 ...
            note: survivor 29 (all): rtl/fru_insert_lane.sv:893: 'candidate_level == 2'd0' stuck at 1 ...
            note: survivor 108 (control): rtl/fru_insert_levels.sv:297: u_insert.u_levels.u_level3.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - Commit
     - All
     - Control
     - Survivors
   * - e3b1ca6
     - 27 of 30
     - 16 of 20
     - 24, 25, 29, 96, 99, 102, 108
   * - 8643125
     - 28 of 30
     - 19 of 20
     - 25, 29, 108

The check's own prover gives up on the three equivalent survivors within
its time on a design of this size, so it still counts them.

Not checked: the new limits, like the earlier ones, are the design's own
latency plus one cycle and not figures of the specification, so a later
change of the insert engine, the lookup or the gather has to measure them
again. Gate-level simulation and the other sign-off groups were not run.
The proofs run on the memory model and in the func mode, as before.
