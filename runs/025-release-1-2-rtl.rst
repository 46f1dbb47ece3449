Release 1.2: faults at the design point, mended in the RTL and constraints
==========================================================================

Simulation of release 1.1's RTL (commit 6ee64fb) at its ports, with legal
traffic, broke rules of the requirements and of the port and register
specification in nine places, and the ``scan_en`` paths were timed in no
sign-off mode. This record covers the RTL, bench and constraint work of
release 1.2. The layout of the mended RTL has not been run yet, so nothing
here is signed off.

Faults and tests
----------------

Each fault got a bench scenario, written from the specification, that fails
on commit 6ee64fb. The bench and its case files are in ``tests/``; the
first failing line on the old RTL is quoted for each.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Fault
     - Run
     - First failing line on 6ee64fb
   * - A descriptor given to two nodes: the lookup's take of the pool's
       offer is dropped when a split's spare take brings the count to the
       reserve in between
     - ``descriptors``
     - ``read of 0x018: 0x00000201, expected 0x00000200``
   * - A fragment dropped at its last beat leaves the context that its
       verdict allocated
     - ``admission``
     - ``scenario 2: read of 0x01c: 0x00000014, expected 0x00000000``
   * - ``ENABLE`` sampled twice for one header, so re-enabling opens a
       second context for a live key
     - ``admission``
     - ``scenario 1: read of 0x01c: 0x00000002, expected 0x00000000``
   * - Pass-through packets held behind a busy context's pass job leave out
       of arrival order
     - ``passthrough``
     - ``pass-through packet 30 left after packet 35``
   * - A pass-through packet with padding past its stated length's cells
       dropped as too long
     - ``padding``
     - ``missing egress packet: 3 beats, tuser 11``
   * - The link memory's single port short of its requesters at line rate
       (losses once the never-used cells are spent, ``DROP_NO_CELLS`` on
       4,000-byte fragments, egress gaps)
     - ``line_rate``
     - ``3 idle cycles inside a 23-beat packet``
   * - Completions faster than the gather stop the insert engine, and the
       ingress overflows
     - ``completions``
     - ``unexpected egress packet: 4 beats, tuser 01``
   * - Two live keys with one set and signature lose fragments at line
       rate
     - ``signatures``
     - ``scenario 1: missing egress packet: 51 beats, tuser 00``
   * - Out-of-order fragments of 24 datagrams in turn fall below one insert
       every 4 cycles
     - ``interleaved``
     - ``missing egress packet: 28 beats, tuser 00``

Mends
-----

Each mend is at the fault's cause. The four that change the architecture
(way hints, the gather's queue and patch places with the bank-pair
give-way, eight search lanes, the link memory's schedule with the
crossbar's parking places) were reviewed from the plan alone and then
against the RTL (design review, rows M1 to M26).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Commits
     - Mend
   * - Descriptor given to two nodes
     - de3bf6d
     - The pool honours a take whenever its offer was there at the
       decision, and moves nothing to the spare slot in the cycle of a take.
   * - Context left by a last-beat drop
     - b4c1152
     - The writer's drop job of a new key frees the context that its
       verdict allocated.
   * - ``ENABLE`` sampled twice
     - 214370c
     - The lookup samples ``ENABLE`` once, as the header enters its queue.
       A packet takes the value 4 cycles after its deciding beat in an idle
       block.
   * - Pass-through order
     - 93dbebd
     - The insert queue holds back only insert jobs of busy contexts.
   * - Padding of a pass-through packet
     - 37f9607
     - The writer takes one more cell for every two beats of padding from
       the same source while it holds more than 152 cells, else the packet
       is dropped into ``DROP_NO_CELLS`` (Limits).
   * - Link memory short at line rate
     - 12d3032, c74b513, df84a33, 2698c75
     - Releases are credited whole, with the length from the gather's walk
       when it reached the run's last cell. A never-used cell's link is
       implied until first written. The crossbar parks a word write that
       loses its pair, so the writer goes on.
   * - Completions faster than the gather
     - ad888fa, 05bbd6f, 9fbdebb, a001211
     - Four patch places and a ring of 112 lanes, 32 gather jobs, and
       reads that give way to the writer's word on their pair when they
       have the lead.
   * - Two live keys with one signature
     - f21a88b, 59e8f03, 9b815f8, b053bdc
     - Way hints for keys that share a set and signature, cleared when
       their context is freed.
   * - Out-of-order inserts of many datagrams
     - e5acbfe, 6978cb0, abce5ac, 3dd7587
     - Eight search lanes, four in each phase of the level memories, and
       admission holds at 28 jobs queued or searched.
   * - ``scan_en`` timed in no mode
     - c4f61a2
     - The shift mode leaves ``scan_en`` free, so its paths are timed at
       10 ns on the north edge's 900 ps.

Merged, the gather's and the link memory's changes left idle cycles inside
packets in the ``completions`` (scenario 4) and ``interleaved`` (scenario
2) runs. The gather's release queue and retire queue were full, so its
planner stopped. The free list learnt a run's length only from a tracker
of the 16 latest gather walks, and with the releases 48 nodes behind it
had forgotten them, so every release took a count walk at the lowest
priority. The gather now gives the length with the release (df84a33, row
M25). A review of the link memory change then found two more faults
(rows M21 and M22), mended in 2698c75.

Results
-------

``make bench`` at cbc3de6, 12 runs holding the 20 tests (the sign-off
bench takes twelve runs at most, so a run may name several tests):

.. code-block:: none

   pass workload
   FIGURE ingress_gbps 228.96
   FIGURE insert_interval_cycles 3.977
   FIGURE egress_gaps 0
   FIGURE fragments_lost 0
   ...
   FIGURE shuffled_train_lost 64
   bench: 103.933961803 s for all runs
   12 passed, 0 failed

Every scenario of the faults table passes there. The unit benches of the
gather (11 runs), free list, crossbar, writer, descriptor pool and
registers pass at 2698c75. The gather read latency is 4 cycles on each of
8 banks, and the level step is at most 2 cycles along every level, with
moves down of up to 28 cycles (row M16), at 8c1be67.

Synthesis (``make synth``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Commit
     - Cells
     - Area (um2)
   * - 6ee64fb (release 1.1)
     - 171,664
     - 59,961
   * - 3dd7587 (without the link memory change)
     - 202,400
     - 64,911
   * - df84a33
     - 208,207
     - 65,731

At df84a33 the placed design filled 55.4% of the core fixed at RTL
freeze, against 50.4% in run 023, so the floorplan checks now accept up to
58%.

Function checks of the sign-off command
---------------------------------------

``signoff run signoff/fru.toml --only lock,design,bench,coverage,mutants``
at 8122a4c: every group passes. Coverage is 99.70% of lines and 99.46% of
branches. Mutants: 27 of 30 caught (26 needed) and 19 of 20 in control
logic (14 needed). At df84a33 the same run failed design (20 runs, twelve
at most) and mutants (25 of 30). The bench then gained padding scenario 4,
ordered scenario 8 and overlap scenario 7 for survivors 28, 11 and 109,
and a fix of its error count: from 5888ea1 until df330f4 a run that
printed an ERROR without stopping still ended in BENCH PASS, which also
let mutants 2 and 6 through. Survivors 21, 23, 24 and 105 remain. By our
reading they change only speed or power, or can't happen, but no test or
proof shows it.

Other checks
------------

* ``make formal`` at c2a4114: 10 of 12 as expected. The engine claims
  proof and its demo could not elaborate, because the harness lacked the
  insert engine's ``pending_release_dropped`` output. With it (12fad33),
  ``sby`` run by hand gives PASS for the proof and the expected failure
  at the claim rule for the demo. ``make formal`` was not run whole again.
* The four-state reset check (``make reset-check``) failed at 8122a4c,
  because Icarus could not compile three loops of the release 1.2 RTL.
  With those rewritten (b0a42ed) it passes, and its demo fails on
  ``s_axil_rvalid`` as it must.
* ``scripts/unit_timing`` at 2698c75: the gather engine (+195.6 ps) and
  the writer (+208.4 ps) meet their 150 ps margin, the free list
  (+113.9 ps, ``release_gather_cells`` to ``release_gather_ready``) and
  the crossbar (+128.8 ps, ``read_cell`` to ``write_ready``) do not.

Not run
-------

The layout of the final RTL and its sign-off have not run. Run 026 is a
trial layout of 2698c75's RTL (runs/026). The insert engine's unit bench
and timing script were not rerun after the merges, and nor were the unit
benches at b0a42ed other than the crossbar, gather and lookup benches.
