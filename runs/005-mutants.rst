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

On commit 57ea2ac we applied each survivor's change by hand to a copy of the
RTL under ``build/``, ran its unit bench against the copy and against the RTL,
and added a case where none failed. The full mutant check was not run. Note
that the mutant check runs the top-level bench alone, so a unit bench that
catches a mutant does not change its count, and none of the four is caught by
the top-level bench yet.

.. list-table::
   :header-rows: 1

   * - Change on the copy
     - Unit bench case that fails
     - Seeds failing
     - RTL
   * - ``fru_insert_engine.sv`` line 1462, the retire queue head's wait for
       ``tag_pending`` held open
     - insert ``busy_bank`` (new); also ``split``, ``overlap_v6`` and
       ``interleaved`` on some of seeds 1 to 3
     - 26 of 30 (seeds 1 to 30)
     - 16 of 16 cases pass, seeds 1 to 8
   * - ``fru_gather_fifo.sv`` line 67, ``write_pointer[2]`` inverted in the
       head-flag bypass of the retire queue
     - gather mode 5 (new); also mode 1 seed 2 and mode 2 seed 1, which hung
       before the watchdog was added
     - 3 of 6 (mode 5, seeds 1 to 6)
     - 11 of 11 runs pass
   * - ``fru_insert_engine.sv`` line 1131, ``apply_trimmed_any_next`` never
       loaded
     - insert ``split``, ``overlap_v4``, ``stress``
     - 8 of 8 (``split``)
     - as above
   * - ``fru_insert_levels.sv`` line 347, ``lane_read_last[3]`` stuck at 1
     - insert ``shuffled``
     - 8 of 8 (``shuffled``)
     - as above

The write wait keeps a completion's gather job back until its node writes
have left the level write queues. The gather's level-0 reads go ahead of
queued writes until a queue is half full, so without the wait the gather can
read a new head before it is written. That takes a write backlog at one
level-0 bank when a datagram completes, which the top-level runs did not
build. The ``busy_bank`` case puts every
descriptor in bank 0 and answers every level claim with level 0, sends six
in-order datagrams of 32 fragments side by side, and between them short
datagrams whose offset-0 fragment arrives last (seed 2)::

    FAIL cycle 92: datagram 6: offset-0 node is not the first-arriving header
    FAIL cycle 92: datagram 6: emitted 0 of 192 bytes
    FAIL cycle 92: gather released cell 0 twice

The head-flag bypass matters when the retire queue pops and pushes in the
same cycle with one entry (or five, with the mutation), and only when the new
entry's flags differ from the stale one. Gather mode 5 prepares 16 short jobs
of every kind (datagrams of 1 to 6 fragments, discards, small pass packets)
and hands them over back to back with every port ready. Its watchdog now ends
a run that makes no progress for 20,000 cycles, where the bench used to hang
(mode 5, seed 1)::

    cycle 476: cell 876 released 2 cycles after its read
    cycle 477: read of free cell 1032
    gather mode 5 seed 1: 0 passed, 1 failed

The two that were set down as equivalent are not. ``apply_trimmed_any_next``
is read only when a split's remainder is loaded into its lane, where the right
value is always 1, but a register that is never loaded keeps its start value.
From 0 a split whose remainder is not cut again loses its ``TRIMMED`` count
(``split``, seed 1)::

    FAIL cycle 1547: counter TRIMMED is 64, expected 83

With ``lane_read_last[3]`` stuck at 1, lane 3 sees a result in the cycle
after each compare as well, so it takes a second step on stale read data.
Each job goes to the lowest idle lane, so lane 3 works only while lanes 0
to 2 are all busy. The unit bench's ``shuffled`` case gets there on
every seed (seed 1)::

    FAIL cycle 285: datagram 3: offset-0 node is not the first-arriving header
    FAIL cycle 285: datagram 3: gap at byte 872

What is open: a top-level stimulus for each of the four, since only the
top-level bench counts in the mutant check. We did not find one for the write
wait within the line rate. The trim register's mutant depends on the start
value that the check gives the register, which we did not look up.
