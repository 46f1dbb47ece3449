Mutants of release 1.2: lane timing and two equivalent survivors
=================================================================

The mutant check at 8122a4c left four survivors, all in the insert engine.
Two of them only slow a search in an upper lane, and the bench never looked
at search timing in those lanes, so we added a test that does. The other two
change no output, which ``make formal`` proves.

Survivors at 8122a4c
--------------------

We ran each of the four from the check's own mutant netlist (``mutated.v``
of ``signoff run ... --out build/signoff/base`` on 834bc9d, built with our
bench as the check builds it), and a copy of the bench with probes on the
RTL counted how often each run reaches the changed condition.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Mutant
     - Change
     - Effect
   * - 21
     - ``rtl/fru_insert_levels.sv:52``, the memory of a level-3 read is 6
       instead of 4, for lane 5's address and enable only
     - Lane 5's level-3 reads never reach the memory, but its result select
       still names level 3, so it takes the word that the memory left. That
       word lies past the piece, so the lane goes down at the head of level
       3 and walks level 2 from its head.
   * - 23
     - ``rtl/fru_insert_lane.sv:276``, ``!writes_pending`` is 0 in lane 4's
       ``search_ready`` in ``STATE_CHECK``
     - Lane 4 issues its first read from ``STATE_SEARCH`` instead, 2 cycles
       late when the word check falls in the lane's phase.
   * - 24
     - ``rtl/fru_insert_write_queue.sv:120``, ``!slot_valid[slot]`` is 1 in
       the clock-gate enable of slot 0 of the level-1 write queue
     - None. A claim never meets a slot in use, so the enable is the same.
   * - 105
     - ``rtl/fru_insert_levels.sv:227``, the level-3 memory's enable is 1
     - The memory reads the queue head's address in idle cycles, and no
       lane takes that word.

The bench reached the condition of 23 in 82 word checks (25 in
``workload``, 31 in ``interleaved``) without a change at the ports, and the
workload ended in the same cycle (9,765). In our first form of the new test,
too, a later wait for level 0 took up the 2 cycles. Lane 5 read level 3 in
69 cycles of ``workload``, ``completions`` and ``interleaved``. In 4 of them
a queued level-3 write took the port, so that lane 5 got the old word at the
write's address, which can belong to another datagram. None of these changed
an output. The condition of 24 was never met, and the level-3 memory is idle
in 95% of the workload's cycles.

New test
--------

A job goes to the lowest idle lane, so lanes 4 and 5 only search behind four
or five busy lanes. The new test ``searches`` (in the run
``signatures,interleaved,searches``) keeps lanes 0 to 3 busy with holes of
four 40-fragment datagrams, and then completes a datagram of 4 fragments in
lane 4. Its context has left the engine's cache behind 20 new keys, so the
fetch from bank C puts its word check in lane 4's phase. It then does the
same with lanes 0 to 4 busy and a datagram of 56 fragments whose hole lies
behind several level-3 nodes, which lane 5 completes. The lanes below the
measured one that share its phase search near the head of their datagram,
so they are off level 0 before the measured lane gets there. A new bench
record (``OP_LATENCY``) waits for the expected packets and fails when the
last one started more than a given number of cycles after the last beat in.
The limits are one cycle over what the design takes.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Limit
     - Design
     - Mutant 21
     - Mutant 23
     - Mutants 24, 105
   * - 1, lane 4
     - 69
     - 68
     - 68
     - 70 (fails)
     - 68
   * - 2, lane 5 from level 3
     - 100
     - 99
     - 107 (fails)
     - 99
     - 99

The figures of the design and of mutants 21 and 23 are the same from zeros,
ones and random starts. The check's own runs fail with::

    ERROR searches: cycle 2151, scenario 2: last packet started 107 cycles after the last beat in, expected 100 at most
    ERROR searches: cycle 1635, scenario 1: last packet started 70 cycles after the last beat in, expected 69 at most

The test takes 3,569 cycles and 0.9 s, and ``make bench`` passes all 12 runs
in 108.6 s with the workload's figures unchanged (228.96 Gb/s, 3.977 cycles
per insert, no egress gap or lost fragment). ``make bench-cases-check``
finds every other case file unchanged.

Proofs of 24 and 105
--------------------

The proofs in ``tests/formal`` were written for these two changes when they
were drawn as 23 and 104 (runs/005). ``claims`` proves that no claim of a
level write queue meets a slot in use, with the engine's claim rule proved
by ``engine_claims``, so mutant 24's enable equals the design's in every
state that reset reaches. ``idle_reads`` and ``idle_levels`` are miters of
mutant 105 against the design, over the levels and lanes and over the level
memories with their write queues, and find no difference in what the rest of
the engine sees. Lines of ``make formal`` on 834bc9d, whose RTL and proofs
are the same at 04c9b01::

    PASS claims: PASS as expected, 3 s
    PASS claims_demo: FAIL as expected, 2 s (failed assertion formal_levels_claims._witness_.check_4735 at queue_checks.sv:59.7-59.64 step 5)
    PASS engine_claims: PASS as expected, 17 s
    PASS idle_levels: PASS as expected, 721 s
    PASS idle_reads: PASS as expected, 1126 s
    PASS idle_reads_demo: FAIL as expected, 827 s (failed assertion formal_idle_reads._witness_.check_17360 at  step 5)
    formal: all 12 passed

Every bad input failed as it must. The whole run took 45 min on the shared
machine, against 17 min for the four-lane RTL (runs/005), so it stays out of
CI. The check's own prover gives up on these two within its time on a design
of this size, so it still counts them as survivors. Mutant 105 adds reads of
the 64x28 macro in idle cycles, which costs power, but no document sets a
bound on that macro's activity, and no port shows it.

Mutant check
------------

``signoff run signoff/fru.toml --only lock,design,bench,mutants --out
build/signoff/m -j 3`` on 04c9b01 (839 s, three jobs because ``make formal``
ran beside it)::

    PASS  mutants      2 of 2 items passed, 839 s
            note: survivor 24 (all): rtl/fru_insert_write_queue.sv:120: '!slot_valid[slot]' stuck at 1 ...
            note: survivor 105 (control): rtl/fru_insert_levels.sv:227: u_insert.u_levels.u_level3.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - Commit
     - All
     - Control
     - Survivors
   * - 834bc9d
     - 27 of 30
     - 19 of 20
     - 21, 23, 24, 105
   * - 04c9b01
     - 29 of 30
     - 19 of 20
     - 24, 105

Not checked: coverage, gate-level simulation and the rest of the sign-off
groups were not run on these commits. The limits hold the frozen RTL's
timing in this test, so a later change of the insert engine, the lookup or
the gather has to measure them again.
