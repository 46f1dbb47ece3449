Release 1.2: three more faults mended before its layout
=======================================================

Simulation at the ports of release 1.2's RTL (commit 2234bca, ``BANKS`` of 8
and 14) found three faults of the same causes as three of the release's
items, in cases that its tests did not reach. This record covers the RTL,
bench and document work. The layout of the mended RTL is run 030.

Faults and tests
----------------

Each fault got a bench test, written from the specification, that fails on
commit 0f125fb (2234bca with a change to the specification's text only).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Fault
     - Run
     - First failing line on 0f125fb
   * - Idle cycles inside packets once cells come from the free lists
     - ``completions,freelists``
     - ``cycle 3228, scenario 1: 3 idle cycles inside a 121-beat packet``
       (30 idle cycles inside 22 datagrams)
   * - More than eight live keys of one set and signature lose fragments
     - ``signatures,interleaved,searches,sharedsig``
     - ``cycle 1337, scenario 1: counter 12 is 98, expected 0`` (98
       fragments ``DROP_OVERFLOW``, no datagram leaves)
   * - Out-of-order fragments of many datagrams fall below one insert every
       4 cycles
     - ``train,outoforder``
     - ``cycle 1705, scenario 1: counter 9 is 15, expected 0`` (15 fragments
       ``DROP_QUEUE_FULL``, 7 of 8 datagrams lost)

``freelists`` sends 40 IPv6 datagrams of four 1,000-byte fragments in
order, past the 16 datagrams that the never-used cells hold with 8 banks,
then 100 datagrams of 2 to 5 fragments of 100 to 600 bytes, shuffled, at
200 Gb/s. ``sharedsig`` sends twelve IPv4 datagrams of 1,600 bytes in three
sets, the four keys of each set with one fold signature, in turn back to
back. ``outoforder`` sends 8 IPv6 datagrams of 40 shuffled fragments of 104
bytes in turn at 200 Gb/s, then 24 of 21. The bench also now fails a run
whose case file is missing (it printed BENCH FAIL and then BENCH PASS).

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Fault
     - Commit
     - Mend
   * - Idle cycles inside packets
     - 6a330f8
     - Walk cycles and chase cycles of the link memory alternate. A walk
       is never refused, and the gather holds back, for one cycle at most,
       only a walk that the egress does not need yet, so the chain that
       feeds the egress and the writer's chase each keep one read every 2
       cycles.
   * - Keys of one set and signature
     - 261adf9
     - Each context keeps its key's fold bits 31:6 and version, so a
       header's candidates are the ways of its whole fold, and an IPv6
       key's identification is implied by the fold and banks A and B. A
       header reads all its candidates, one a cycle. The way hints are
       gone. Verdicts are at least 3 cycles apart, and at most 3 cycles
       for IPv4 and 4 for IPv6 on average, whatever the keys.
   * - Out-of-order inserts of many datagrams
     - e7222c4, 37fea27
     - Lanes take level slots (one phase of one level memory) in place
       of fixed phases and ranks, a second job of a context searches beside
       the first and is linked after it, a lane is freed once its commit
       is granted, and an upper level's entry is the descriptor's low
       bits.

The lookup's mend takes bank C reads for keys away: in the workload the
lookup claimed bank C in 302 of 9,764 cycles, against 1,500 of 9,762
before. The documents (plan, units, interface Limits) and the design
review (rows P1 to P3) follow the mends. The Limits entry on keys of one
signature is gone, and the one on out-of-order fragments of one datagram
now gives 20 cycles in place of 24.

Results
-------

``make bench`` at f23ee31, 12 runs holding the 24 tests::

    pass workload
    ...
    pass train,outoforder
    pass completions,freelists
    pass signatures,interleaved,searches,sharedsig
    bench: 112.462265603 s for all runs
    12 passed, 0 failed

The workload's figures are 228.96 Gb/s, 3.974 cycles an insert, 0 egress
gaps and 0 fragments lost, and the shuffled train still loses 64 of 64.
The unit benches of the free list, gather (5 modes), lookup (14,096
checks), insert engine (17 cases on seeds 1 to 8) and descriptor pool pass
on the same RTL.

Scratch runs of the bench, whose case files were not committed, at the
mended RTL: 8 datagrams of 40 shuffled fragments in turn (8 orders), 24 of
21 (13 orders), 16 of 30, 12 of 36 and 32 of 15 (6 orders each) all pass.
One datagram's shuffled fragments 20 and 24 cycles apart pass in 3 of 3
orders, and 12 and 16 cycles apart in 2 of 3. On the previous RTL, 8 of 30
of these orders passed. For the lookup, 12 and 64 IPv4 keys four of a
signature in 3 and 16 sets, 12 and 64 IPv6 keys differing only in
identification, and keys four of one whole fold passed at 200 Gb/s.

The first CI rehearsal of the mends (at 98a2b8e) failed the sign-off
command's mutants group before any mutant: with no mutant on, the workload
failed on the RTL as Yosys reads it (``unexpected egress packet: 48 beats``
at cycle 3390), while the bench on the RTL passed. The engine's lanes named
``write_claim`` in a port connection ahead of its declaration. Verilator took
the module's signal, but slang read it as an implicit net of each lane's
generate block, with no driver, so the synthesized engine never saw another
job's claims. Yosys readings of the level memories, the lanes and the
descriptor pool alone, each simulated in the bench in place of its RTL,
passed, and the engine's failed the same way. With the declaration moved
(37fea27) the engine's reading passes ``workload`` and ``train,outoforder``,
and ``check`` after ``read_slang`` of the whole block finds no undriven
wire. The layout that had started from that netlist was stopped in its
global placement, and run 030 started again from synthesis at c4ae071.

The ``searches`` test holds two searches to one cycle over what the design
takes. The mends took them from 68 and 99 cycles to 74 and 98, so its
limits are now 75 and 99.

The sign-off command's mutants group on the mended RTL (03e5dca) caught 24
of 30 in its full draw, under the 26 needed, and 17 of 20 in control
logic. Survivors 0 (the descriptor pool's level-1 entry select), 23 (lane
4's first read a cycle late) and 25 (lane 6's early commit lost) change
only how long a search takes, and two new scenarios of ``searches`` hold
two searches in lane 6, behind six busy lanes, to one cycle over the
design's 60 and 54 cycles (904c30f). The group then caught 27 of 30 and 18
of 20 (676 s). Survivors 3 (a last fragment not kept to its lane) and 11 (a
queue slot's blocked term) have no test. Applied to every lane's or slot's
copy, 11 loses datagrams in ``train`` and ``exhaust``, so a test needs a
deep queue that reaches the drawn slot. Survivor 26 is the write queue
clock-gate mutation that ``make formal`` proved to change no output on the
earlier engine.

Three more scenarios answer survivors 3, 11 and 107 (c65d43b, fa71b81).
In ``passthrough``, 56 pass-through packets behind a held egress stop the
insert engine, so that 18 fragments of one datagram wait in insert queue
slots 2 to 19. With slot 16's take compare lost (11), that slot's job
starts a cycle behind the one before it and the datagram never leaves.
In ``searches``, a hole piece and the completing last fragment of one
datagram search in lanes 6 and 7 while lanes 0 to 5 search, and a repeated
fragment follows. With lane 7's last fragment not kept to itself (3), the
repeat is linked into the completed datagram, which leaves twice. In
``admission``, an IPv6 fragment of 2 cells and an IPv4 fragment of 40
cells are decided 3 cycles apart with 40 never-used cells left. With the
never-used count sampled a cycle early (107), the second is admitted too
and ``CELLS_FREE`` reads 0x7FE. ``sharedsig`` also sends keys four to a
set that share their whole fold (6964b08). At fa71b81 the group caught 29
of 30 and 19 of 20 (940 s)::

    PASS  mutants      2 of 2 items passed, 940 s
            note: survivor 26 (all): rtl/fru_insert_write_queue.sv:120: ...
            note: survivor 106 (control): rtl/fru_insert_levels.sv:295: u_insert.u_levels.u_level3.enable stuck at 1

Survivor 106 changes no output. The level-3 memory then also reads in
cycles in which it was idle, but its write pin still comes from the write
queue's pop, which implies the enable. A lane takes a result, and the
offset compare at the memory's output, only in the cycle after its own read
of that memory, so the extra reads reach no register. The command sets such
a mutant aside when its analysis finishes, which it does not on this design.

Unit timing at SS (``scripts/unit_timing``, 150 ps margin):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Unit
     - Before
     - After
   * - ``fru_context_lookup``
     - 167.4 ps, 44,516 cells
     - 201.3 ps, 48,610 cells
   * - ``fru_free_list``
     - 113.9 ps (port path)
     - 117.0 ps (port path)
   * - ``fru_gather_engine``
     - 195.6 ps
     - 164.9 ps
   * - ``fru_insert_engine``
     - 35.2 ps (port path), 135.6 ps between registers
     - 49.0 ps (port path), 59.7 ps between registers

The insert engine's worst register path, ``retire_read`` to
``closing_select``, is logic that the mend did not change, mapped
differently. Synthesis of the whole block (run 030, at c4ae071) gives
221,041 cells and 67,726 um2, against 212,789 and 66,383 at b0a42ed.

``make reset-check`` then failed to compile: Icarus rejects a variable
first index into a packed two-dimensional vector, which the lanes and the
level memories used for the slots of a phase. The slots of each phase are
now picked as a whole vector (c4ae071), with the same logic: the bench, the
insert unit bench, the reset check and a Yosys reading of the engine in the
bench (``workload``, ``train,outoforder`` and
``signatures,interleaved,searches,sharedsig``) pass.

The level step check (``tests/latency/level_step.sh``) failed in every CI
run from the level slots on, at level 0 with 39 cycles, and the CI
rehearsals of 03e5dca and 040c039 were read wrongly as passing it. Its
monitor took any two reads of a lane for the same descriptor and piece
start as one step, so the first read of a search again, after an apply
changed a node that the search had found or after a start that waited for
its slot, counted as a step. A search now begins at the lane's
``cursor_start``, and the gap to the first read of the next search of the
same piece is reported apart (6427466):

.. code-block:: text

   level 0: 804 steps, at most 2 cycles from read address to next address
   level 1: 311 steps, at most 2 cycles from read address to next address (641 moves down, at most 43 cycles)
   level 2: 125 steps, at most 2 cycles from read address to next address (482 moves down, at most 14 cycles)
   level 3: 58 steps, at most 2 cycles from read address to next address (304 moves down, at most 7 cycles)
   searches started again for the same piece: 50, at most 306 cycles after the last read of the search before

The broken copy, with one extra stage on the read data, still fails on
every level (27, 24, 18 and 12 cycles).

``make formal`` now proves the level slots in place of the lanes' fixed
phases: no two lanes read one level memory in a cycle (``slots``, induction
at depth 3), with two bad inputs, a start granted a held slot and a move
down into a slot just granted to a start, that fail. Its claim proofs run
on the new engine and show that a claimed write-queue slot is never in
use, so the slot clock gate's ``!slot_valid`` term (mutant 26) changes
nothing. Its miters show that the level-3 memory's enable in idle cycles
(mutant 106) changes no output of the level memories or the search stage.
On f915181 all 13 runs passed as expected in 25 minutes:

.. code-block:: text

   PASS slots: PASS as expected, 79 s
   PASS slots_demo: FAIL as expected, 6 s (failed assertion formal_slots._witness_.check_856 at fru_insert_levels.sv:167.9-170.99 step 6)
   PASS slots_down_demo: FAIL as expected, 6 s (failed assertion formal_slots._witness_.check_1141 at fru_insert_levels.sv:167.9-170.99 step 6)
   PASS idle_levels: PASS as expected, 408 s
   PASS idle_reads: PASS as expected, 674 s
   formal: all 13 passed

Not run or open
---------------

The three mends change the architecture and were not reviewed apart from
their design. The scratch cases above are not in the bench. The per-lane cycles of a search
were not measured on the mended RTL, so the plan's lane table gives the
steps, not a measurement.
