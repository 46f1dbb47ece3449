Netlist against RTL
===================

Sign-off's ``rtl`` check proves the final netlist equal to the RTL register by
register. It pairs registers by name first and only then by behaviour, so a
register that synthesis renames or recodes under a name of the RTL is paired
with the wrong partner. A partial sign-off run on the frozen design (RTL of
commit 7ac681c, the synthesized netlist of run 012 and its placed database)
passed ``equiv`` and ``gatesim`` but failed ``rtl`` after 2,244 s::

    fail registers: 13768 of 53093 registers' next states differ from the RTL: u_free_list.available[0][0], ...
    fail macros: 79 of 2910 macro inputs differ from the RTL: u_insert.u_levels.u_level3.g_64x28.u_macro/addr_in[0], ...
    note: 623 registers of the RTL have no partner: u_free_list.available[1][10], ...
    note: 368 registers of the final netlist have no partner: scan_lockup_0, scan_lockup_6, u_descriptors.admit_count[0], ...

Its list of unproved points held 2,407 real differences, 11,361 points that
differ only through registers without a partner, and 87 undecided ones.

Cause
-----

Two steps of the stock Yosys script changed what a register name means.

The slang front end reads an unpacked array of flops (``logic [11:0]
available [2]`` in the free list) as a memory. ``opt_mem_widen`` then packs
its words into one wide word, and ``memory_map`` names that word after the
first, so the netlist's ``u_free_list.available[0][23]`` is bit 11 of the
RTL's ``available[1]``. The check reads the RTL as written and keeps
``available[0]`` and ``available[1]`` apart, so half of the netlist's bits had
no partner and the other half were paired by a name that no longer fitted.
Ten arrays were packed this way, eight of them in the free list and the
descriptor pool (``available``, ``credit``, ``fresh_write``, ``last``,
``next_cell``, ``pending_marks``, ``run_end``, ``admit_entry``) and two in the
insert engine (``u_queue.ahead`` by a factor of 8, ``victim_select``).

The ``fsm`` pass recoded seven state registers to one-hot and kept their names:
the four lanes' ``state``, the free list's ``tag_access``, the lookup's
``cell_reserve_source`` and the insert engine's ``apply_drawn``. A lane's
``state[3:0]`` became ``state[9:0]``, and the check compared one-hot bit 0 with
binary bit 0.

Registers that read these (``admit_count``, the level write queues' one-hot
pointers, the crossbar's bank addresses and so on) then failed too. The check
pairs them by name, doubts a pair whose next states disagree, and after its
search by behaviour left many of them without a partner on either side. That
is why registers that the RTL plainly has turn up as "only in the final
netlist".

The level memories' inputs were compared as functions of the write queue
registers behind them, so they failed for the same reason and not for
anything at the macros.

Fix
---

``flow/synth.tcl`` now runs ``proc``, ``memory_collect`` and ``memory_map``
ahead of the coarse synthesis run, so each array word becomes a register under
the RTL's name before any memory pass sees it. Every Yosys memory in this
design is a flop array, since the SRAMs are instantiated macros.
``flow/synth.mk`` adds ``-nofsm``, so state registers keep the RTL's encoding.
No ``[[retimed]]`` or ``[[inserted]]`` entry was needed. Synthesis moves no
register, and the scan entry stays as it was.

Results
-------

The run after the fix was ``signoff run --only rtl -j 3`` with a scratch
configuration that points ``files.synth`` at the new netlist and ``files.odb``
at its floorplan database (scan flops swapped in, chains not yet stitched)::

    PASS  rtl          7 of 7 items passed, 1865 s
            note: compared only with scan_en = 0
            note: not a full proof: 125 of 163431 compare points rest on 20000 random cycles (u_insert.u_queue.held[1], ...)

We then ran global placement on the new netlist, wirelength-driven at 3 threads
(``GPL_TIMING_DRIVEN=0``, 7 minutes), which stitches the eight chains and adds
the two lock-up latches, and compared that database in the same way. Its
slack (-9,791 ps, 22,695 failing endpoints) comes before any buffering or
repair, so it can't be set against the timing-driven placement of run 012::

    PASS  rtl          7 of 7 items passed, 1920 s
            note: not a full proof: 125 of 163433 compare points rest on 20000 random cycles (u_insert.u_queue.held[1], ...)

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen scripts (cc67068)
     - Commit 0cf33a4
   * - ``rtl`` on the floorplan database
     - not run
     - pass, 7 of 7 items, 1,865 s
   * - ``rtl`` on the placed database
     - fail, 4 of 6 items, 2,244 s (detailed placement of run 012)
     - pass, 7 of 7 items, 1,920 s (global placement)
   * - Next states proved, placed database
     - 39,238 of 53,093
     - 53,562 of 53,687
   * - Next states left to random runs
     - 87 undecided, random runs not reached
     - 125, no difference in 64 runs of 20,000 cycles
   * - Macro inputs proved
     - 2,831 of 2,910
     - 2,910 of 2,910
   * - Registers without a partner (RTL, netlist)
     - 623, 368
     - 0, 0
   * - Synthesized cells (without buffers and ties)
     - 171,804 (171,789)
     - 171,740 (171,725)
   * - Flops swapped to scan flops at the floorplan
     - 53,122
     - 53,073
   * - Cell area at synthesis
     - 59,934 um2
     - 59,952 um2
   * - Cells and macros at the floorplan
     - 64,319 um2
     - 64,334 um2

The 49 fewer flops are the one-hot state bits. A second synthesis after a
comment change in ``flow/synth.mk`` wrote the same netlist, byte for byte. Both netlists leave the flow's
buffering to placement, so their slack before placement (-4,007 and -4,016 ps
by OpenSTA at the slow corner with the flow's SDC) says little. At unit level
we ran the steps of ``scripts/unit_timing`` on the insert engine, which holds
the lanes and both packed insert-engine arrays, with each change alone and
with both:

.. list-table::
   :header-rows: 1

   * - Insert engine, unit synthesis
     - Cells
     - Flops
     - Worst slack (ps)
     - Worst register to register (ps)
   * - as the frozen flow
     - 65,499
     - 16,267
     - 50.1
     - 132.4
   * - ``-nofsm``
     - 65,133
     - 16,243
     - 48.9
     - 128.9
   * - arrays mapped first
     - 65,293
     - 16,247
     - 55.1
     - 99.2
   * - both
     - 65,213
     - 16,223
     - 50.1
     - 91.0

The worst slack is the input ``job_valid`` in every case. The worst register
paths lie elsewhere in each row (``d2_job`` to ``apply_write_data``,
``apply_kept_start8`` to ``retire_count``, ``pred0_node`` to ``apply_word``),
and none of them starts or ends at a recoded state or a packed array, so we
read the spread as ABC's and not as a cost of either change. Only a placement
of the new netlist can tell.

Open
----

The new netlist was not repaired or placed in detail, so the frozen
placement, its timing closure and the README's figures still stand on the
old netlist. The flow must run again from synthesis before the next full
sign-off. On the new netlist and its global placement, ``equiv`` passed 6 of
6 items in 312 s and ``gatesim`` passed all 24 runs in 1,496 s (the 12 bench
runs on each netlist, from random starts and from all ones). No other check
was run on it.
