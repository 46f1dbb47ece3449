Mutants
=======

Run: ``signoff run signoff/fru.toml --only mutants -j 4`` on commit 4314961,
after every bench run passed on the RTL and on the RTL as Yosys reads it.
It took 933 s.

::

    PASS  mutants      2 of 2 items passed, 933 s
    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

The survivors, each still owed a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Change
   * - 10
     - ``fru_context_lookup.sv`` line 917
     - ``chosen_hot[35]`` inverted in the signature write
   * - 94
     - ``fru_insert_engine.sv`` line 983
     - ``settle_valid`` stuck at 0 for ``apply_trimmed_any_next``
   * - 100
     - ``fru_context_lookup.sv`` line 407
     - ``refusal_mark`` stuck at 0 for ``refusal_time``
   * - 111
     - ``fru_insert_engine.sv`` line 1327
     - the write-tag wait of the queue head stuck open

Before this run the mutant check stopped without drawing: the workload run
failed on the RTL as Yosys reads it, because a variable part-select write in
the cell writer was written back by Yosys as a select starting below bit 0,
which Verilator placed at bit 0. Commit 4314961 replaced it with a per-byte
select.

Survivors after the unit rework (2026-12-25)
--------------------------------------------

On commit 57ea2ac we applied each of the four changes by hand to a copy of the
RTL under ``build/``, and ran against each copy its unit bench and the
top-level bench, built with Verilator as ``make bench`` builds it. The same
hand build of the unmodified RTL passes 12 of 12 runs, the insert unit bench
passes 16 of 16 cases on seeds 1 to 8, and the gather unit bench 11 of 11
runs. The full mutant check was not run, so we can't say whether its
mutants are exactly these changes.

.. list-table::
   :header-rows: 1

   * - Change on the copy
     - Top-level runs failing
     - Unit bench cases failing
   * - ``fru_insert_engine.sv`` line 1462, the retire queue head's wait for
       ``tag_pending`` held open
     - ``workload``
     - insert ``busy_bank`` (new), 26 of seeds 1 to 30; ``split``,
       ``overlap_v6``, ``interleaved`` on some of seeds 1 to 3
   * - ``fru_gather_fifo.sv`` line 67, ``write_pointer[2]`` inverted in the
       retire queue's head-flag bypass
     - ``ordered``, ``invalid``, ``exhaust``
     - gather mode 5 (new), seeds 1, 3 and 4 of 6; mode 1 seed 2 and mode 2
       seed 1, which hung before the watchdog was added
   * - ``fru_insert_engine.sv`` line 1131, ``apply_trimmed_any_next`` never
       loaded (starts at 0)
     - ``overlap``
     - insert ``split`` on 8 of 8 seeds, ``overlap_v4``, ``stress``
   * - ``fru_insert_levels.sv`` line 347, ``lane_read_last[3]`` stuck at 1
     - ``workload``, ``collision``
     - insert ``shuffled`` on 8 of 8 seeds

Some lines from the top-level runs::

    ERROR workload: cycle 28946, scenario 1: missing egress packet: 32 beats, tuser 00, ...   (write wait)
    ERROR ordered: cycle 3671, scenario 7: read of 0x014: 0x000003f6, expected 0x00000400     (retire bypass)
    ERROR overlap: cycle 6821, scenario 3: counter 15 is 43, expected 54                       (trim register)
    ERROR workload: cycle 1341, scenario 1: unexpected egress packet: 23 beats, tuser 00, ... (lane 3)

The write wait keeps a completion's gather job back until its node writes
have left the level write queues. The gather's level-0 reads go ahead of
queued writes until a queue is half full, so without the wait the gather can
read a new head before it is written. The top-level workload shows this once.
The ``busy_bank`` case makes it common: every descriptor is in level-0 bank
0, every level claim is answered with level 0, six in-order datagrams of 32
fragments keep node writes queued at that bank, and short datagrams between
them complete with their offset-0 fragment last (seed 2)::

    FAIL cycle 92: datagram 6: offset-0 node is not the first-arriving header
    FAIL cycle 92: datagram 6: emitted 0 of 192 bytes
    FAIL cycle 92: gather released cell 0 twice

The retire queue's head-flag bypass matters when the queue pops and pushes in
one cycle with one entry (or five, with the change), and the new entry's
flags differ from the stale ones. Gather mode 5 hands over 16 short jobs of
every kind back to back with every port ready. Its watchdog now ends a run
that makes no progress for 20,000 cycles, where the bench used to hang
(mode 5, seed 1)::

    cycle 476: cell 876 released 2 cycles after its read
    gather mode 5 seed 1: 0 passed, 1 failed

The two set down as equivalent are not equivalent from a zero start.
``apply_trimmed_any_next`` is read only when a split's remainder is loaded
into its lane, where the right value is always 1. A register that is never
loaded keeps its start value, and from 0 a split whose remainder is not cut
again loses its ``TRIMMED`` count (insert ``split``, seed 1: ``counter
TRIMMED is 64, expected 83``). From 1 the change is equivalent, and since the
register has no reset no test can choose. With ``lane_read_last[3]`` stuck at
1, lane 3 also sees a result in the cycle after each compare and takes a
second step on stale data. Each job goes to the lowest idle lane, so lane 3
works only while lanes 0 to 2 are busy.

Open: the next mutant check on this commit will show whether its survivors
are the changes above. A survivor that the hand builds catch would point to a
different mutant at the same line (a ``fru_gather_fifo`` with another depth,
whose ``fast_data`` is unused, or a start value of 1 for the trim register).

The mutant check in the CI rehearsal of commit 57ea2ac (``make ci`` from a
fresh clone, 422 s at ``-j 12``) passed with 26 of 30 caught (86.7%, 3 others
proved equivalent) and 16 of 20 in control logic (80%). It draws its mutants
from the netlist as Yosys reads it, so its survivors are other changes than
the hand-built ones above, and each is still owed a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Change
   * - 8
     - ``fru_clock_gate.sv`` line 9
     - test enable inverted at one clock gate of the insert engine's tails
   * - 16
     - ``fru_insert_lane.sv`` line 222
     - a constant bit inverted in ``level == 2`` of lane 2's down cursor
   * - 19
     - ``fru_gather_fifo.sv`` line 67
     - ``write_pointer[2]`` inverted in ``fast_advance`` of the retire queue
   * - 21
     - ``fru_lookup_queue.sv`` line 42
     - the index test inverted in the load of the lookup queue's entry 3
   * - 93
     - ``fru_insert_lane.sv`` line 270
     - ``partner_held_level == level`` stuck at 0 in lane 3
   * - 97
     - ``fru_insert_lane.sv`` line 244
     - ``state == STATE_WAIT_WRITES`` stuck at 0 in lane 3
   * - 103
     - ``fru_insert_levels.sv`` line 208
     - the level-3 memory's enable stuck at 1
   * - 108
     - ``fru_insert_engine.sv`` line 394
     - ``apply_tail_write[1]`` stuck at 0 for ``d2_tail_descriptor``

At commit a09cdad (the second CI rehearsal, 382 s) the check passed with 26
of 30 caught (86.7%, 2 others proved equivalent) and 17 of 20 in control
logic (85%). Its survivors are the ones above at the same places, less the
``partner_held_level`` mutant of lane 3, which was caught.

Survivors of commit a09cdad
---------------------------

We applied each of the seven changes by hand to a copy of the RTL of commit
a09cdad under ``build/``, each switched on by its own plusarg, so that one
Verilator build served them all. The mutant check starts its runs with every
flip-flop and memory at 1 (``+verilator+rand+reset+1``), so we ran the copies
from that start as well as from zeros. The start matters for the retire queue
change. From zeros it fails ``ordered``, ``invalid`` and ``exhaust``, as the
hand build of 57ea2ac did, but from ones it passes every run, because then the
stale entries that the wrong bypass picks hold the same flags. This is why the
check counted it as a survivor while the earlier hand build was caught.

Two survivors now have a test that catches them. The other five change
nothing that the ports show in any run we made, and we give the reason for
each below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test
     - Copy from ones, new cases
   * - 9
     - test enable inverted at the level-3 tail gate of cache entry 19
     - ``train``, new scenario 4
     - fails ``train``
   * - 20
     - ``write_pointer[2]`` inverted in the retire queue's ``fast_advance``
     - ``overlap``, new scenario 5
     - fails ``overlap``
   * - 17
     - bit 0 of the constant inverted in ``level == 2'(upper)`` for
       ``upper`` = 3, lane 2
     - none
     - passes, 18 cycles longer in ``workload``
   * - 22
     - the index test inverted in the load of the lookup queue's entry 3
     - none
     - passes
   * - 97
     - ``state == STATE_WAIT_WRITES`` stuck at 0 in lane 3's ``cursor_start``
     - none
     - passes
   * - 103
     - the level-3 memory's enable stuck at 1
     - none
     - passes
   * - 108
     - ``apply_tail_write[1]`` stuck at 0 in the ``d2_forward`` branch of the
       lookup stage's tails (line 409)
     - none
     - passes

The failing lines of the copies::

    ERROR train: cycle 6163, scenario 4: unexpected egress packet: 81 beats, tuser 00, ...
    ERROR overlap: cycle 23543, scenario 5: read of 0x014: 0x000003f8, expected 0x00000400

Mutant 9 keeps the gate of one tail register open in every cycle, so cache
entry 19's level-3 tail follows the apply stage's value, which is the tail of
whichever datagram was applied last. The workload reads such a stale tail for
an append 29 times (probe on the copy) without a visible effect. The new
``train`` scenario makes it show. Nineteen datagrams wait with one fragment
each, so the next new key takes entry 19. That datagram appends in turn with a
duplicate of the first datagram's tail, so its level-3 appends link from the
first datagram's last level-3 node. When the first datagram's holes are then
searched, a search crosses into the other list and a fragment is lost from its
own datagram. Every datagram must still leave whole. With the check's own
build of this mutant from the CI rehearsal of a09cdad, an earlier form of the
scenario failed on each of the nine seeds that we tried.

Mutant 20 matters when the retire queue pops in the cycle after a push and pop
at one entry (or five, with the change) and the two entries' flags differ.
Nodes of a discarded datagram have nothing to read, so the queue then pops one
node a cycle. The new ``overlap`` scenario completes six overlapping IPv6
datagrams back to back, and their discards follow one another. The copy then
misses a run release and a context free, and ``CELLS_FREE`` and
``CONTEXTS_LIVE`` are wrong once the block is idle, from either start.

Mutant 17 changes only the path of a search. At level 3 the lane goes down at
the node that it read, which lies past the piece, and at level 2 it goes down
from the level-3 predecessor or the head of level 2. Each of these lies before
the piece or leads down to the head of the level below, so the level-0
predecessor, which sets the order of the datagram, is the same. Only the
upper levels and the number of steps can differ. The copy passes every run,
and the workload takes 9,837 cycles against 9,819. The specification gives no
bound on one search that a port test could hold it to.

Mutant 22 changes only what entry 3 of the lookup's header queue holds while
it is empty. The push that makes entry 3 valid always loads it, and only the
two oldest entries are read, so no output can differ.

Mutant 103 reads the level-3 memory in idle cycles. A lane takes a memory's
result only in the cycle after its own read, through a select registered with
that read, so the extra reads are never used. The check can set such a
mutant aside as an idle RAM read, but here it did not.

Mutant 97 stops lane 3 from starting its search again when it leaves
``STATE_WAIT_WRITES``, so it keeps the cursor, level and flags that it set in
``STATE_CHECK``. They come from the lane's own copy of the context word, which
changes only when the apply stage writes that entry. Mutant 108 leaves the
level-1 tail of a job held in the lookup stage as it was before an apply to
the same entry. That happened 7 times in the workload (probe on the copy). A
stale level-1 tail links the new node from an older level-1 node, which only
takes a node out of the level-1 list. Both copies end every one of the 12
runs in the same cycle as the design. We could not build a case in which
either one changes an output, and both stay open.

The full check on commit 5a721a0, which has the new scenarios (``signoff run
signoff/fru.toml --only mutants -j 4``, 690 s)::

    PASS  mutants      2 of 2 items passed, 690 s
    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Commit
     - All
     - Control
     - Survivors
   * - a09cdad
     - 26 of 30
     - 17 of 20
     - 9, 17, 20, 22, 97, 103, 108
   * - 5a721a0
     - 28 of 30
     - 17 of 20
     - 17, 22, 97, 103, 108
   * - 06889f0 (frozen RTL)
     - 29 of 30
     - 17 of 20
     - 23, 93, 97, 104

Not done: no unit bench was changed. The line numbers are those of commit
a09cdad, and since the RTL of every unit is being reworked, the next check
may draw other mutants at these places.

At the frozen RTL (the CI rehearsal of commit 06889f0, ``make ci`` from a
fresh clone, 505 s at ``-j 12``) the check drew four survivors, each still
owed a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Change
   * - 23
     - ``fru_insert_write_queue.sv`` line 120
     - ``!slot_valid[slot]`` stuck at 1 in the enable of a slot's clock
       gate, so the slot's clock runs while it is full
   * - 93
     - ``fru_insert_lane.sv`` line 281
     - ``partner_held_level == level`` stuck at 0 in lane 3's
       ``stay_blocked``
   * - 97
     - ``fru_insert_lane.sv`` line 255
     - ``state == STATE_WAIT_WRITES`` stuck at 0 in lane 3's
       ``cursor_start``
   * - 104
     - ``fru_insert_levels.sv`` line 225
     - the level-3 memory's enable stuck at 1

Mutant 97 and the level-3 enable (103 before, 104 now) are the changes
that the hand copies above could not show at the ports. Mutant 23 lets a
full slot of a level write queue take a new write, and 93 was caught at
a09cdad and is not caught at the frozen RTL. Neither was analysed further,
and no new test was written for any of the four.

Survivors of the frozen RTL
---------------------------

We applied the four changes by hand to a copy of the frozen RTL under
``build/``, each behind its own plusarg, and built it as ``make bench`` does
but with ``--no-assert``, because the mutant check reads the RTL without its
assertions. With them the lane 3 change of mutant 97 stops at the levels'
assertion that two lanes of a phase never read one memory. Each of the 12
runs was made with each change from a zero and from an all-one start
(``+verilator+rand+reset+0`` and ``+1``). The copy also printed a line in
every cycle in which the condition that a change alters was met, so that we
could see whether any run reaches it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Copy, from zeros and from ones
     - Condition met after reset
   * - 97
     - ``overlap``, new scenario 6
     - fails ``overlap`` (cycle 24,072), passes the other 11
     - in ``workload`` and ``overlap``
   * - 23
     - none
     - passes every run
     - never
   * - 93
     - none
     - passes every run
     - never
   * - 104
     - none
     - passes every run
     - in every idle cycle

The failing lines, the same from either start::

    ERROR overlap: cycle 24072, scenario 6: unexpected egress packet: 3 beats, tuser 00, first beat fdf6efe8...
    ERROR overlap: cycle 24132, scenario 6: unexpected egress packet: 3 beats, tuser 00, first beat e8e1dad3...
    ERROR overlap: cycle 28226, scenario 6: missing egress packet: 3 beats, tuser 00, first beat d3ccc5be...
    BENCH FAIL: 5 errors, egress packets missing

On the RTL the 12 runs pass at commit 5c94b6c, with the workload's figures
unchanged (228.96 Gb/s in, one insert per 3.965 cycles, no egress gaps, no
fragment lost, 9,817 cycles). The new scenario adds about 1,000 cycles to
``overlap``. The 12 runs took 42.1 s of CPU together in one pass and 38.3 s
in a later one, on the shared machine. ``overlap`` alone took 5.4 s both
before and after the change, so the spread comes from the machine's load and
the first pass would have been over the 40 s budget without the new
scenario as well.

Mutant 97. A lane that splits a covering fragment goes back to
``STATE_WAIT_WRITES`` for the rest of the fragment, and must start a new
search when the writes of the first piece have left the queues. With the
change, lane 3 keeps the level, cursor and neighbours of the first piece's
search. The rest then starts at level 0 from the node that it covers. When
no node lies behind that one, the stale successor stays valid, and the rest
is cut against a node in front of it. Before the new scenario, lane 3 left
``STATE_WAIT_WRITES`` only three times, all in ``workload``, which has no
overlaps, because a job goes to the lowest idle lane. The new scenario stores
one inner fragment (bytes 16 to 24) of each of twelve IPv4 datagrams, then
sends their covering fragments (bytes 0 to 48) one every 4 cycles, so that
four searches run at once, and then the last fragments. The specification
says the cover is split around the inner fragment and every datagram leaves
whole. On the copy two datagrams leave with wrong bytes and a third never
leaves.

Mutant 23. The level write queues can never be asked to take a write into a
full slot, so the slot gate's ``!slot_valid`` term is always 1 when a slot is
claimed. A commit is settled only while ``write_space`` is high, which is
registered from each queue's next count and is low above 4 entries of 8. The
apply stage claims one cycle after the settle, at most two writes per queue.
A claim therefore sees at most 6 entries, and the two slots it takes are
free. The print fired only in the first cycle from an all-one start, before
reset.

Mutant 93. Lanes 1 and 3 share a phase and never hold one level at the same
time. Lane 3 can't start on a level that lane 1 holds or starts on, or on
the one just below lane 1's, and can't move down into a level that lane 1
holds or starts on. Lane 1 can't start on or move down into a level that
lane 3 holds. A lane whose move
down was blocked keeps its old ``held_level`` while it waits, but levels only
go down within a search, and a new search of lane 3 can't start at the level
that lane 1 still shows. So when lane 3 compares a node at level L, lane 1
never holds L, and the term removed by the change is already 0. The print
never fired. The blocking logic of the lane is the same as at commit a09cdad,
where the check counted 93 as caught, so that catch did not come from a
difference at the ports that we could reproduce.

Mutant 104. With the level-3 memory enabled in every cycle, it reads the
queue head's address when nothing else uses it. A lane takes a memory's
result only in the cycle after its own read, through ``result_valid``
registered with that read, and the gather never reads level 3. The extra
reads write nothing and are never used. This is the idle RAM read that the
check can set aside, which it did not do on this design.

The hand change for 23 covers every slot of every level write queue. The
check's own mutant is slot 0 of the level-1 queue
(``u_insert.u_levels.g_queue[2].u_queue.g_slot[0]``). No unit bench was
changed.

The full check on commit 6595d43 (``signoff run signoff/fru.toml --only
mutants -j 2``, 1,139 s) caught 97 in ``overlap`` and left the other three::

    PASS  mutants      2 of 2 items passed, 1139 s
        note: survivor 23 (all): rtl/fru_insert_write_queue.sv:120: '!slot_valid[slot]' stuck at 1 ...
        note: survivor 93 (control): rtl/fru_insert_lane.sv:281: 'partner_held_level == level' stuck at 0 ...
        note: survivor 104 (control): rtl/fru_insert_levels.sv:225: u_insert.u_levels.u_level3.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - Commit
     - All
     - Control
     - Survivors
   * - 06889f0 (frozen RTL)
     - 29 of 30
     - 17 of 20
     - 23, 93, 97, 104
   * - 6595d43
     - 29 of 30
     - 18 of 20
     - 23, 93, 104

By the reasoning above none of the three can change an output once reset
has acted, but we ran no proof of it, so they stay open as survivors.

Proofs of the frozen RTL's survivors
------------------------------------

We proved with SymbiYosys (``smtbmc`` on Yices) that mutants 23, 93 and 104
change no output once reset has acted. Each proof reads the RTL unchanged
with ``read_slang``, adds its checks from ``tests/formal`` by ``bind`` or by
hierarchical reference, and starts with a reset in the first cycle. Every
other input is free in every cycle, except for the rules named below. The
level memories are replaced by a model with the macros' ports and their
one-cycle registered read, whose read word and idle word are free inputs, so
a proof holds for any memory contents. The clock gate cell keeps the latch of
its simulation model. Only the engine's proof needs it, and runs with two
steps a cycle. The others run on one clock, on which Yosys accepts no
register behind a gate in the cone of a property, so one miter of mutant 104
takes the gate as a load enable. ``scan_en`` is held at 0, as the mutant
check holds it, so the shift mode is not covered.

``make formal`` (``tests/formal/run``) runs every proof, a cover run where we
wrote one, and the bad input of each proof, which must fail. It prints one
line for each and exits non-zero when any of them goes another way, including
a tool that is missing, an error and a time-out (30 minutes each). A copy of
the script that expected the blocking proof's bad input to pass printed
``FAIL blocking_demo: FAIL, expected PASS`` and exited with 1. On commit
185fdc9 it gave::

    PASS claims: PASS as expected, 5 s
    PASS claims_cover: PASS as expected, 7 s
    PASS claims_demo: FAIL as expected, 5 s (failed assertion formal_levels_claims._witness_.check_1052 at queue_checks.sv:63.7-63.64 step 5)
    PASS engine_claims: PASS as expected, 24 s
    PASS engine_claims_demo: FAIL as expected, 28 s (failed assertion formal_engine_claims._witness_.check_13013 at engine_claims.sv:99.7-99.33 step 1)
    PASS blocking: PASS as expected, 5 s
    PASS blocking_cover: PASS as expected, 8 s
    PASS blocking_demo: FAIL as expected, 6 s (failed assertion formal_blocking._witness_.check_5007 at blocking.sv:33.9-34.85 step 6)
    PASS idle_levels: PASS as expected, 232 s
    PASS idle_levels_demo: FAIL as expected, 11 s (failed assertion formal_idle_levels._witness_.check_7441 at  step 1)
    PASS idle_reads: PASS as expected, 476 s
    PASS idle_reads_demo: FAIL as expected, 389 s (failed assertion formal_idle_reads._witness_.check_11865 at  step 5)
    formal: all 12 passed

The whole run took 1,196 s on the shared machine (850 s for the first 10
runs on commit ed4b8eb), mostly the two miters of mutant 104, so it is too
long to join CI.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What was proved
     - Scope
     - Result
   * - 23
     - No claim of a level write queue ever meets a slot in use
     - ``fru_insert_levels``, with lane reads, commits and gather reads free
       under three rules
     - proved, k-induction at depth 4
   * - 23
     - The engine keeps the first two of those rules
     - ``fru_insert_engine`` whole, every port free
     - proved, k-induction at depth 4 (two steps a cycle, since the apply
       registers sit behind a clock gate)
   * - 93
     - When lane 2 or 3 compares a node, its partner never holds that
       node's level
     - ``fru_insert_levels`` and the four ``fru_insert_lane``, wired as in
       the engine, with everything else the engine gives them free
     - proved, k-induction at depth 6
   * - 104
     - The design and the mutant agree on the levels' and lanes' registers
       and on what the rest of the engine sees of them
     - the same, in two copies with the same inputs
     - proved, k-induction at depth 6
   * - 104
     - The same for the level memories alone, with the write queues' slots
       and ``tag_pending``
     - ``fru_insert_levels`` in two copies, lane reads, commits and gather
       reads free
     - proved, k-induction at depth 4

Mutant 23. The mutant drops ``!slot_valid[slot]`` from the enable of a
slot's clock gate, so it can only differ when a slot in use is claimed. We
proved that this never happens, in every slot of all five queues, so the
term is 1 whenever the gate's other term is. The induction needs the queue's
own shape as well: one read pointer, ``count`` slots in use from it, the
write pointer just past them, ``head_valid`` and ``half_full`` as ``count``
gives them, and ``write_space`` high exactly when no queue holds more than 4
writes. The rules that we assume at the unit's ports are those of Unit
interfaces, Insert engine sizes: a claim comes only in the cycle after
``write_space`` was high, since it comes from the apply registers that a
settle loads and the settle stage stops while ``write_space`` is low. Every
commit write has its claim, and the writes of one commit to one memory go or
stay together. Two lanes of a phase never read one memory (Shantou-FRU
design, Search). With all three, a claim sees at most 6 writes in its queue,
and the cover run reaches two claims into a queue of 6 at step 4 and a full
queue of 8 at step 5. With the claim rule dropped, a claim meets a slot in
use at step 5.

The second proof holds the whole engine to the first two rules, and the
lanes' proof below holds the lanes to the third, through the levels' own
assertion. A cover of a claim on the whole engine had reached none in its
first 18 steps (9 cycles) after 12 minutes, and we stopped it, so that proof
has no cover run. Its bad input shows that the property can fail: with the
apply stage's valid reset to 1, a claim follows a cycle with ``write_space``
low at step 1.

Mutant 93. The mutant drops ``partner_held_level == level`` from lane 3's
``stay_blocked``, which the lane reads only in the cycle of a compare. We
proved for lanes 2 and 3 that the partner (lane 0 or 1) never holds the
compared level in that cycle, so the term is always 0 where it is read. The
induction needs each lane's own timing, checked in every lane: a read leaves
from the issue register or from the settle in a cycle of the lane's phase,
its result comes in the next cycle, nothing is held outside a search, a read
in flight holds its own level, and a step that waits for its partner holds
the level it came from or the one it reads. Lanes of one phase never hold
one level. The cover run reaches a compare of lane 2 and of lane 3 while the
partner holds another level, and while it holds the level just above, at
steps 4 and 5. A cover of ``stay_blocked`` itself in a compare cycle was not
reached in 12 cycles, and we did not prove it unreachable. On a copy of the
lane without the yielding lane's rule that keeps it off the level below its
partner's, the property fails at step 6.

Mutant 104. This one changes when the level-3 memory reads, so it is not a
constant term, and we built a miter. Two copies of the levels and lanes take
the same inputs, and ``connect`` sets the mutant copy's
``u_levels.u_level3.enable`` to 1 after flattening, on the net that the
check names. Every memory read gives both copies the same word, which is
sound because both copies write the same words, so a read of one address in
one cycle finds the same word in each. Memories 0 to 3 are enabled alike in
both copies, so they also leave the same word after an idle cycle. Level 3
leaves the original copy a free word of its own after an idle cycle, where
the mutant reads. The copies start in the same state. From then on every
register of the lanes and of the levels, and every output that the rest of
the engine sees, must agree, except for the level-3 output register and each
lane's three held compare bits of that memory (``upper_less_held[4]`` and
the like). These differ, but a lane reads them only through
``result_select``, which names the memory of its own last read. With the
mutant's enable stuck at 0 in place of 1, lane 2's candidate word differs at
step 5.

The queue slots and ``tag_pending`` are left out of that miter, because
their registers sit behind clock gates, which a proof on one clock can't
model. A first run with two steps a cycle, gates included, reached step 5 of
its base case in 30 minutes before we stopped it, and its induction failed,
most likely because the clock may stand still for most of a window of 12
steps. A miter of the level memories alone on two steps a cycle was still in
step 3 of a depth of 4 after 8 minutes, and we stopped it. So a second miter
compares two copies of ``fru_insert_levels`` on one clock, with the slot
registers loaded by their gate's enable (``enable || test_enable``, which is
what the gate cell's latch passes to a flop on its clock). The run script
makes that copy of the write queue with ``sed`` under ``build/``. This miter
compares the slots, ``tag_pending``, each memory's address, write strobe and
write word, and everything else the levels give, except the level-3 output
and what is made of it. It also backs the first miter's shared read words,
since both copies are shown to write the same words. With the gate of slot 0
of the level-3 queue held open in the mutant copy instead, that slot's tag
differs at step 1.

Some lines from the runs::

    claims:        summary: successful proof by k-induction.
    engine_claims: summary: successful proof by k-induction.
    blocking:      summary: successful proof by k-induction.
    idle_levels:   summary: successful proof by k-induction.
    idle_reads:    summary: engine_0 (smtbmc yices) returned pass for basecase
    idle_reads:    summary: engine_0 (smtbmc yices) returned pass for induction
    idle_reads:    summary: successful proof by k-induction.
    claims_cover:  Reached cover statement in step 5 at formal_levels_claims: levels_claims.sv:128.9-128.64
    blocking_demo: summary:   failed assertion formal_blocking._witness_.check_5007 at blocking.sv:33.9-34.85 step 6
    blocking_demo: DONE (FAIL, rc=0)

No proof failed, so no test was added. With the memory model and in the
func mode, each of the three survivors is an equivalent mutant. The check's
figures stay at 29 of 30 and 18 of 20, because its own prover leaves a
mutant undecided after about a minute on a design of this size and counts it
as a survivor.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Commit 6595d43
     - Commit 185fdc9
   * - 23
     - survivor, argued from the RTL and a changed copy
     - survivor of the check, proved to change no output
   * - 93
     - survivor, argued from the RTL and a changed copy
     - survivor of the check, proved to change no output
   * - 104
     - survivor, argued from the RTL and a changed copy
     - survivor of the check, proved to change no output

Not checked: the proofs run on the memory model, not on the macros' views;
the shift mode; the clock gate cell itself in the miters of 104, where the
slots behind it are left out or taken as load enables; and mutant 23's
invariant on the whole engine in one proof, which we split into the unit
proof and the engine's rules.

Since commit 8404598 the harnesses share their set-up code. ``reset.sv``
holds the reset of the first cycle and the start of a bound checker,
``levels.sv`` the level memories at the engine's size, and
``claim_rule.sv`` the claim rule that the levels' proof assumes and the
engine's proof checks. The four memory models come from one macro, and the
proofs read the clock gate's simulation model from ``sim/cells`` in place
of a copy. After ``prep`` each design has the same cells, counted by type,
as before. The lanes' miter takes its compare list from ``miter.svh``. The
miter of the level memories alone keeps its own level instances and compare
list, because with the shared ones its induction was still in step 3 after
19 minutes, where this one needs about 3. ``make formal`` gave the same
twelve results on that commit, the engine's bad input now failing in
``claim_rule.sv``::

    PASS claims: PASS as expected, 6 s
    PASS claims_cover: PASS as expected, 7 s
    PASS claims_demo: FAIL as expected, 4 s (failed assertion formal_levels_claims._witness_.check_1872 at queue_checks.sv:59.7-59.64 step 5)
    PASS engine_claims: PASS as expected, 23 s
    PASS engine_claims_demo: FAIL as expected, 25 s (failed assertion formal_engine_claims._witness_.check_13018 at claim_rule.sv:28.9-28.35 step 1)
    PASS blocking: PASS as expected, 3 s
    PASS blocking_cover: PASS as expected, 6 s
    PASS blocking_demo: FAIL as expected, 3 s (failed assertion formal_blocking._witness_.check_5032 at blocking.sv:23.9-24.85 step 6)
    PASS idle_levels: PASS as expected, 208 s
    PASS idle_levels_demo: FAIL as expected, 11 s (failed assertion formal_idle_levels._witness_.check_7445 at  step 1)
    PASS idle_reads: PASS as expected, 374 s
    PASS idle_reads_demo: FAIL as expected, 338 s (failed assertion formal_idle_reads._witness_.check_10956 at  step 5)
    formal: all 12 passed

The whole run took 1,008 s on the shared machine, against 1,196 s on commit
185fdc9.
