Shantou-FRU design review
=========================

Before design work began, the plan was worked through with concrete cases for
ordinary operation, for limits, errors and mode changes, and for its budgets.
Only faults that could be shown with a failing case were kept. Rows R1 to R11
come from that review. Rows S1 to S6 come from a second reading of the plan
against the decisions taken in the specification and the unit contracts.
Rows S7 and S8 come from bench runs of the integrated design, and rows S9
to S11 from the rework of the units for size and timing. Row L1 comes from
the sign-off of release 1.0's routed design, where a port budget of the
limits proved wrong for the core reset, and row S12 from probes of the
workload while the release 2.0 plan was sized. Each fix is in
the design as the design plan, the port and register specification and the
unit interfaces describe it.

The review was of the plan at 12 banks, and the figures in its failing cases
are those of 12 banks (R10's cell counts, for example). The change to 8 banks
after the first synthesis changes none of the findings.

Each row names the test that covers it. Bench tests are runs of the top-level
testbench ``tests/bench/fru_tb.sv`` with ``+test=NAME``, on the case files
in ``tests/cases/``. The gather latency of every bank and the level step are
measured by separate simulations in ``tests/latency/``. M7 use by track is
measured by a script of our own (``scripts/check_m7_tracks.tcl``), not yet
on a routed design, and port timing comes from the placed and signed-off
runs. Results are kept in
``runs/`` and the README. The status column gives only what they record and
what is known to be open.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - A 24-fragment IPv4 datagram of 100-byte fragments arrives in order,
       back to back. Each insert holds the context for 16 to 20 cycles, so
       the 16-job insert queue fills near the 22nd fragment and the rest are
       dropped.
     - Serious
     - Append path. The insert engine caches the bank C word and the last
       node on every level for its 8 most recent contexts, and links a
       fragment that starts at or past the tail with writes alone.
     - ``train``, ``ordered``, and ``workload`` with
       ``insert_interval_cycles`` at most 4 and ``fragments_lost`` 0
     -
   * - R2
     - A second datagram meets a full set, and its first fragments pass
       through. A way then frees, its later fragments get a context, wait for
       bytes that have already left, and time out.
     - Serious
     - Sets of 4 ways chosen by an 8-bit signature, and a 16-entry table of
       refused keys aged by the scanner, so a refused datagram passes
       through whole.
     - ``collision`` (five keys in one set, a way freed during the fifth
       datagram)
     -
   * - R3
     - A datagram of eight 100-byte fragments is 21 beats but 25 stored
       words. Reading one word a cycle leaves 4 idle cycles inside it, and
       120-byte IPv6 fragments do worse.
     - Serious
     - A cell is striped over a north bank and its south partner, so a read
       returns 64 bytes. The walks run ahead, and a datagram starts only once
       they can't run dry. ``egress_gaps`` of 0 is a locked goal.
     - ``workload`` (``egress_gaps``), gather latency simulation of every
       bank
     -
   * - R4
     - A = [800, 840) is stored, then B = [720, 960) covers it. Both pieces
       of B list cell c1, the second free writes link[c1] = c1, and cells c2
       and c3 leak. A remainder queued behind a later fragment C also lets C
       win over B.
     - Serious
     - The remainder is inserted next, ahead of the queue, and keeps the
       job's descriptor. The earlier piece takes one from a reserve of 4.
       Each piece frees only its own cells (as refined in S3).
     - ``overlap`` (inside, covering and chained covers), each ending with
       ``CELLS_FREE`` and ``DESCRIPTORS_FREE`` back at their reset values
     -
   * - R5
     - The last fragment [1480, 2000) sets 2,000 bytes. [2000, 3480) with MF
       set brings the count to 2,000 while [0, 1480) is missing, and a
       datagram without its header leaves. A 65,628-byte IPv4 total wraps to
       112.
     - Serious
     - The datagram is discarded when a fragment ends past a known total,
       when a last fragment finds a stored fragment ending past its end (as
       changed in S4), or when the rewritten datagram would pass 65,535
       bytes.
     - ``invalid``, one case for each rule, with ``DISCARD_INVALID`` checked
     -
   * - R6
     - ``m_axis_tready`` is held low past the timeout. The scanner queues a
       discard for a context whose completion waits in the gather queue, and
       the discard frees cells twice or destroys the next datagram in that
       context.
     - Serious
     - Closing flag per context. The scanner skips busy, closing and pending
       contexts, the engine drops jobs of a closing context, and only a
       context's own completion or discard frees it (with S1 and S2).
     - ``timeout`` (egress held low past the timeout with completions
       pending, a duplicate just behind a completing fragment)
     -
   * - R7
     - ``rst_n`` falls in the middle of a 47-beat fragment. With no ready
       signal every beat counts as taken.
     - Serious
     - ``s_axis_tready``, from a register, low while the core domain is in
       reset. Cells that were never used come from a counter after reset.
     - ``reset_core``, ``reset_axil``, ``reset_both`` (mid-traffic, beat or
       access offered in the first cycle after reset)
     -
   * - R8
     - Blocking every third M7 track and writing that into the LEF hides
       exactly the chip's third from the top-level router. Counting from the
       core origin also misses the die's track grid.
     - Serious
     - Bands of 32 tracks in every 96 on the M7 grid from the die origin. The
       block's routing and via pads stay out, and the LEF leaves the bands
       clear.
     - M7 use by track on the routed design and the LEF (script not yet
       written)
     -
   * - R9
     - In ``func`` a working flop driving ``scan_out`` has 70 ps after the
       900 ps budget and the uncertainty, and a DFFHQNx1 alone takes about
       105 ps into 10 fF at SS.
     - Minor
     - Each ``scan_out`` is gated by ``scan_en``, so in ``func`` no register
       reaches it.
     - ``func`` timing of the scan ports in the placed and signed-off runs
     -
   * - R10
     - With two free lists used in turn and long first fragments, one list
       runs dry at 832 cells in use while the other still holds about 700.
     - Minor
     - Each run is taken from a list that can supply it.
     - ``exhaust`` (long and short fragments under egress back-pressure
       until the buffer is full, with ``DROP_NO_CELLS`` checked)
     -
   * - R11
     - A direct-mapped table with 20 live datagrams puts two of them on one
       index 53% of the time, while 236 contexts are free.
     - Minor
     - 64 sets of 4 ways, with one read per fragment chosen by an 8-bit
       signature held in flip-flops.
     - ``workload`` with 64 datagrams in flight and ``PASS_ROOM`` at 0,
       ``collision`` with all 256 contexts live at once
     -
   * - S1
     - A timeout discard was built from bank C while the insert engine's
       cache held newer level heads. Descriptors and cells leaked, and the
       reused context mixed two datagrams.
     - Serious
     - Expiries go to the insert engine as jobs. It issues the discard from
       its current word, and drops the context from its cache there and at
       every completion.
     - ``timeout``
     -
   * - S2
     - A context could be freed and reused while a fragment accepted for it
       was still being written, before its job was queued.
     - Serious
     - A pending count per context, raised by the lookup at the insert
       verdict and lowered when the engine links or drops the job. The
       scanner skips a context with a non-zero count, and a context is freed
       only at zero.
     - ``timeout`` (a long fragment of a context about to expire, a duplicate
       behind a completing fragment)
     -
   * - S3
     - After a split, the remainder turned out to be a duplicate and freed a
       cell that the earlier piece still used. Example: [80, 88) and
       [88, 128) stored, then [64, 128) in one cell.
     - Serious
     - Each piece frees only its own cells. A remainder with nothing left
       hands its cells to the earlier piece, which frees the whole run after
       the gather has read it.
     - ``overlap`` (the example above)
     -
   * - S4
     - The last-fragment rule (discard when a successor exists) discarded
       valid IPv4 overlaps, such as [1400, 1480) stored before the last
       fragment [1000, 1480). It also missed a last fragment that is a
       duplicate, so [0, 600) and [1000, 1880) followed by the last fragment
       [1000, 1480) completed at 1,480 bytes with a hole.
     - Serious
     - When a last fragment arrives, the datagram is marked for discard
       exactly when a stored fragment ends past the new total. Otherwise the
       fragment is trimmed or split as usual.
     - ``invalid`` (both examples)
     -
   * - S5
     - A shuffled train of 64 fragments of one datagram at line rate
       overflows the 16-job insert queue, because only one search per context
       is in flight.
     - Serious
     - None yet. It stays open until the train run shows otherwise, and it is
       listed as a limit in the specification.
     - ``train``
     - Open. ``shuffled_train_lost`` is 64: 24 fragments are dropped for a
       full insert queue, so the datagram never completes
       (``make bench-one TEST=train``, commit 7049e8d).
   * - S6
     - With the refused-key table full, a seventeenth refused key got a
       context once a way freed, so its datagram was split between pass
       through and reassembly.
     - Serious
     - With the table full, the key's set is marked refusing, and every new
       key of that set passes through until one timeout after the last such
       refusal.
     - ``collision``, ``timeout`` (a way freed in a refusing set, and a new
       key of that set just past one timeout after the mark)
     -
   * - S7
     - Never-used cells were handed out one bank pair at a time, so a whole
       datagram sat in one pair. Its gather reads held that pair while the
       writer waited to write there, and the ingress buffer overflowed.
     - Serious
     - The never-used counter hands out cells across the bank pairs in turn,
       pair first, then address.
     - ``train``
     -
   * - S8
     - With 32 datagrams in flight round robin, every job misses the insert
       engine's 8-entry context cache and takes a full search, about 5
       cycles per insert against the goal of 4. A lost fragment also keeps
       its datagram's descriptors until the timeout, so loss spreads to
       descriptor exhaustion.
     - Serious
     - The context cache holds 20 contexts, and results for the gather wait
       in a queue of their own, so a full gather queue no longer holds up
       inserts. With no loss, no datagram is left holding descriptors.
     - ``workload`` (``insert_interval_cycles``, ``fragments_lost``)
     - Fixed: 3.98 cycles per insert and no fragment lost with a 20-entry
       cache (16 entries lost 123 fragments).
   * - S9
     - A pass-through packet whose length can't be read reserves 150 cells.
       The writer popped the unused ones one per cycle after its last word,
       and 16 short packets behind it overflowed the writer's verdict queue.
     - Serious
     - The writer hands the cells that it did not pop back to the free list
       at once, through its own port.
     - Writer unit bench (its reserve case failed before the fix)
     - Fixed
   * - S10
     - The lookup can't see the room in the writer's 16-entry verdict queue.
       A writer held for about 48 cycles while verdicts keep coming would
       overwrite one.
     - Serious
     - The writer gives the lookup a registered ``verdict_room`` flag, high
       while its verdict queue holds 12 entries or fewer. While it is low the
       lookup decides the header again in its next period, as it does when it
       waits for a job place, and the refused-key table changes only for a
       verdict that is sent. The count of headers lost to a full header
       queue is 16 bits wide, since held verdicts could wrap the old 8 bits.
     - Writer unit bench, held-writer case (the port held for 300 cycles
       under one-beat fragments; the old writer stops on its overflow
       assertion). Lookup unit bench, 700 headers with the room low (misses
       512 headers on the old lookup). The top-level ``exhaust`` run holds
       the egress while about 120 fragments get verdicts, but it does not
       fill the verdict queue (2 entries at most in a probe), so only the
       unit benches reach the full queue.
     - Closed
   * - S11
     - With the reworked units together, the workload filled the 16-job
       insert queue once and lost one datagram's 20 fragments. The likeliest
       cause, not isolated, is that the lookup now takes bank C for every
       IPv6 header that it looks up.
     - Serious
     - The insert queue holds 18 jobs (24 at the frozen RTL, where four
       searches of 20 to 46 cycles held the queue while one datagram sent 16
       fragments in order, and 18 and 20 jobs lost 38 and 20 fragments).
     - ``workload`` (``fragments_lost``)
     - Fixed at commit 57ea2ac, again at the frozen RTL. The cause, the job
       that waits for a lane holding the queue behind it, stays.
   * - L1
     - The core reset can't meet the north edge's 900 ps on the 1 ns clock.
       With an input delay of 0 to 900 ps from the mean clock arrival, 30 ps
       of setup and 8 ps of hold uncertainty and 5% OCV on about 440 ps of
       insertion at each end, the setup and hold slacks of the first reset
       stage add up to at most 1,000 - 900 - 30 - 8 = 62 ps, less about
       88 ps of OCV and the flop's own setup and hold times, so one of them
       misses wherever the flop sits. Release 1.0 missed setup by 58.7 ps
       and hold by 35.3 ps at SS after three tree and repair attempts. R9
       fixed the same problem for the scan ports by gating, and the reset
       was left on the 900 ps budget.
     - Serious
     - ``rst_n`` gets its own budget in ``func``, 500 ps, as a registered
       reset from the port slice's reset distribution, one partition away
       like the egress. The shift mode keeps 900 ps at 10 ns. Its hold is
       repaired by the flow's hold repair and the post-route ECO.
     - Sign-off ``slack`` in both modes at SS, TT and FF on the routed
       design (release 1.1's closing run), and the bench runs
       ``reset_core`` and ``reset_both``
     - Open until release 1.1's sign-off
   * - S12
     - The ``workload`` run passes with the level draw's LFSR started from
       its reset value (``16'hACE1``). Started from nine other values, on a
       copy of the RTL that takes the start value from the command line,
       two runs filled the context lookup's 32-entry job table and lost 24
       and 40 packets as ``DROP_OVERFLOW``, and three overflowed the
       writer's 22-beat buffer, losing 1 or 2 packets each. The workload's
       margin rests on one draw.
     - Serious
     - Release 1.2's mends of the gather queue, the insert engine's lanes
       and the link memory. At df84a33, on a scratch copy that takes the
       start value from the command line, ``workload``, ``interleaved`` and
       ``completions`` passed from the reset value and 30 other start
       values (93 of 93 runs). The workload's insert interval stayed
       between 3.965 and 3.980 cycles, the job table's peak was 27 of 32
       (``interleaved``) and the beat buffer's 17 of 22.
     - That probe, not kept in the repository. No committed run starts the
       draw elsewhere.
     - Fixed, with a thin margin on the insert interval

The budgets were recomputed in the same review and held at 12 banks: the
outline (50.6% of 390 x 260 um with the planning estimate of the logic), the
cell estimate, the 4-cycle gather latency, the 2-cycle level step at SS with
about 700 ps in hand, hold at the SRAM inputs with the early clock tap, the
memory port loads, the edge pin pitch and the bank channels. Two of them did
not survive synthesis. The first synthesis gave 273,081 cells at 12 banks
against the estimate of about 50,000 (run record "First synthesis and the
bank count"), and the outline was derived from the synthesized area
(the design plan, section Outline) until the RTL freeze fixed it at a die of
443.59 x 297.17 um.

Review of the release 2.0 insert engine plan
--------------------------------------------

The planned change in "Insert engine for release 2.0" was reviewed apart
from its design, from the requirements, the plan and the specification
alone, by working these cases through it: the S5 train, a train inside the workload, duplicates and
overlaps, a core reset mid-train, a train past the bound, and a timeout
while inserts wait. Only faults shown with a failing case were kept. The
tests named below will be written when the change is built.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P1
     - Datagram P is parked with one job read back into a queue place, and
       other traffic holds 29 of 30. At cycle 100 the engine sees 1 free
       and moves P's head job in at 101. At 102 the lookup still sees 1
       free and reserves it for B, so 31 jobs meet 30 slots and B's job
       finds none at its last beat.
     - Serious
     - Read-back jobs get 2 slots of their own beyond the lookup's 30 (32
       in all). Only the park loads them, so every place has one owner.
     - Insert engine unit bench, new case ``readback`` (29 places held, a
       head job moved in the cycle of a reserve). New ``train`` scenario
       with the train inside workload traffic.
     - Planned; the fix is in the plan, not yet in the RTL
   * - P2
     - A job leaves its queue place at the take but keeps its job table
       entry until its release. With 32 datagrams in turn, lists past 24
       fragments and 100-byte fragments at line rate, the 32 entries fill
       while places are free. Verdicts wait, and the header queue and the
       beat buffer overflow as ``DROP_OVERFLOW``.
     - Serious
     - 48 entries, the 30 places and the 18 jobs that can be past the take.
       The table can't fill, so an assertion replaces the retry.
     - Lookup unit bench, new case ``table_bound``. ``workload`` with
       ``DROP_OVERFLOW`` 0.
     - Planned; the fix is in the plan, not yet in the RTL
   * - P3
     - The parked train holds one search lane about 90% of the time for
       1,300 to 1,850 cycles, and one cache entry. With three lanes the
       workload's traffic needs about 4.5 cycles per insert against one
       every 4, so 39 to 54 jobs back up against 28 places and 11 to 26
       are lost.
     - Serious
     - A read-back job starts only when no other queued job can and a lane
       is idle, or after waiting 256 cycles. The plan budgets this against
       the workload run, with no ``DROP_QUEUE_FULL`` in 12 windows.
     - New ``train`` scenario with the train inside workload traffic
       (``train_in_traffic_lost`` 0). Insert engine unit bench, new case
       ``parked_rate``.
     - Planned; the fix is in the plan, not yet in the RTL
   * - P4
     - IPv4 datagram A holds [32k + 8, 32k + 16) for k = 0 to 31, and 20
       shuffled fragments [32k, 32k + 24) are admitted with 24 descriptors
       free. Other traffic takes the pool to its floor of 4, splits 1 to 4
       use the reserve, and split 5 has no spare and no rule. Waiting for
       one can deadlock.
     - Serious
     - A split with no spare and the pool empty drops the rest of the
       fragment (``DROP_NO_DESC``) and marks the datagram for discard
       (``DISCARD_INVALID``), as the specification will state.
     - ``overlap``, new scenario with this case. Insert engine unit bench,
       new case ``no_spare``.
     - Planned; the fix is in the plan, not yet in the RTL
   * - P5
     - B reaches 20 pending in queue places while P is parked. When P's
       count returns to 0, B's next verdict parks it while it holds 20
       places, so the others keep 10. Also, A's park can drain in a pause
       and C park, and A's last 44 fragments then lose about 20.
     - Minor
     - A datagram becomes parked only with exactly 6 jobs in the table. The
       train's guarantee requires that no other datagram is parked during
       it.
     - Lookup unit bench, new case ``park_rule``
     - Planned; the fix is in the plan, not yet in the RTL
   * - P6
     - Once a train's first 8 fragments are linked, every pending job is
       parked, so a 120-fragment train first drops near fragment 79 (cycle
       310) with 58 pending and about 28 places free. The Limits text and
       counter 9 said 64.
     - Minor
     - Both now say 58 parked. A fallback to queue places would link a
       fragment ahead of older parked ones, so it is not taken.
     - ``train``, queue full with 120 fragments (none of the first 64
       dropped)
     - Planned; the fix is in the plan, not yet in the RTL
   * - P7
     - A 64-fragment train arrives by cycle 252 and a repeat of fragment 5
       at 600. The model freed the context after egress (about 420) and
       opens a new one. The hardware still has the datagram parked and
       drops the repeat as ``DROP_LATE`` at about 1,600.
     - Minor
     - Either outcome is allowed until the datagram has left and every
       admitted fragment is linked or dropped. The testbench accepts both.
     - New ``train`` scenario with the repeat at cycle 600
     - Planned; the fix is in the plan, not yet in the RTL
   * - P8
     - The insert queue was given as 18 and 16 in the plan, 18 in the
       specification and 24 in the RTL, so the S5 figures could not be
       checked against one size.
     - Minor
     - The specification, the design plan and the unit interfaces all
       state 24.
     - ``train``, shuffled train (24 dropped at the queue of 24)
     - Fixed in the documents, since the queue size of 24 is now stated in
       the specification and plan

Review of the release 1.2 changes
---------------------------------

Release 1.2 mends faults found at the ports, and four of the mends change
the architecture: way hints in the lookup, the context of a dropped new key
freed at once, the gather's patch places, job queue and bank-pair give-way,
and eight search lanes in the insert engine, with the link memory's new
schedule. Each was reviewed apart from its design, from the requirements and
the plan alone, and each fault was then checked against the RTL. A fault
that the plan invited but the RTL does not have is kept with the reason.
Rows M1 to M14 cover the lookup and the gather, M15 to M18 the insert
engine's lanes, and M19 to M24 the link memory and the crossbar's parking
places, the last after the mends of M25. M25 came from the bench runs once
these changes were merged, and M26 from the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - M1
     - Eight live keys of two sets share signatures and have way hints.
       One completes, a new key of its signature takes the way, and its
       hint evicts a live key's hint, which then evicts the next. Six
       headers take 2 to 4 periods and the writer's buffer passes 22
       beats at 100-byte fragments.
     - Moderate
     - A hint holds its context and is cleared when that context is freed,
       and a new hint takes an empty entry first. A wrong way now costs
       one period, and a key without a hint skips the ways that hints
       name.
     - ``signatures``, scenarios 4 to 7 (eight keys churning, warm and
       cold); lookup unit bench, ``hint_reuse_case``
     - Fixed
   * - M2
     - A new key's first fragment is dropped and its context freed, and
       its next fragment, right behind, takes that context through the
       same-key rule while a new key of the set is allocated into it.
     - Serious
     - Not in the RTL. A header that follows one of its own key takes the
       context only while its live flag still shows it, and a verdict
       that meets a dropped release in its decision cycle or the one
       before is decided again.
     - ``admission``, scenarios 3 and 4
     - Not a fault
   * - M3
     - A hint names a context freed by a drop, and the key compare matches
       the stale key that the banks still hold.
     - Serious
     - Not in the RTL. A hinted read counts only when the way is still a
       live candidate of the same signature and version.
     - ``admission``, scenario 4; lookup unit bench, ``freed_hint_case``
     - Not a fault
   * - M4
     - One job of a context is linked in the cycle that the writer drops
       its other, last pending job.
     - Serious
     - Not in the RTL. A linked release clears the context's empty flag
       in the cycle it arrives, and an earlier drop still finds the linked
       job in the job table, so nothing is freed.
     - ``admission``, scenario 5
     - Not a fault
   * - M5
     - A context freed by a drop is also expired by the scanner, after a
       new key has taken it.
     - Serious
     - Not in the RTL. The scanner skips a context with a job in the table
       or being freed in that cycle, and a free context is not live.
     - ``admission``, scenario 7; lookup unit bench,
       ``drop_timeout_case``
     - Not a fault
   * - M6
     - A last fragment with no payload sets a context's total, the context
       is freed by a drop but stays in the engine's cache, and the next key
       there starts from the old word.
     - Serious
     - Not in the RTL. Only insert jobs and expiries put a context in the
       cache, and the drop rule never frees a context that an insert job
       has reached.
     - ``admission``, scenario 6
     - Not a fault
   * - M7
     - The plan gave a hint 289 bits of key against a context's 288.
     - Minor
     - The 289th bit is the IP version, kept in the context's tag flops.
     - None (a figure)
     - Fixed in the plan
   * - M8
     - A gather read that gives way at its bank pair after issue would
       reach the output-side register a cycle late, in the cycle of the
       next read.
     - Serious
     - Not in the RTL. The gather decides before issue and a read always
       wins its pair, so every read takes exactly its fixed latency. The
       plan now says so (Bank pairs).
     - ``tests/latency/gather_latency.sh`` (4 cycles on every bank at 8
       and 14 banks); the aligner's read-return assertion
     - Not a fault
   * - M9
     - Four discarded datagrams in a row hold the four patch places, which
       free only when a head beat leaves, and the egress stops.
     - Serious
     - Not in the RTL. A discard issues no read, reserves no lanes and
       takes no patch place.
     - ``completions``, scenario 5 (runs of eight discards between good
       datagrams); gather unit bench, mode 5
     - Not a fault
   * - M10
     - In a round of first fragments an IPv4 fragment keeps its header and
       costs 4 word writes, so the writer has no cycle in hand while the
       gather streams the round before. With the last fragments sent first
       the writer's buffer reached 22 beats and lost 3.
     - Moderate
     - The crossbar holds each word write in a port register whose pair
       the gather sees, and a read with 72 lanes queued ahead (80 for a
       head read) gives way to it. The ring grows to 112 lanes. Peak 16
       beats in that case.
     - ``completions``, scenario 4
     - Fixed
   * - M11
     - The plan gave the give-way as once for a cycle in one place and as
       a state rule in another.
     - Minor
     - One rule, stated once (Bank pairs).
     - None (text)
     - Fixed in the plan
   * - M12
     - Datagrams of 1 or 2 beats queued behind a held egress: a fifth head
       cell waits for a patch place, with idle cycles between packets.
     - Minor
     - Kept at four places, since more would only serve traffic far below
       the design point. The plan's Limits says so.
     - None (no rule is broken)
     - Listed in Limits
   * - M13
     - The plan said the gather's stream can't run dry, but a datagram of
       ten 8-byte fragments leaves with idle cycles inside it.
     - Moderate
     - The plan now says the reads keep up only for fragments that keep
       more than 32 bytes, as the specification's Limits allows.
     - None (the model marks such datagrams as not gap-free)
     - Fixed in the plan
   * - M14
     - "96 lanes (12 cells)" is 12 beats, and the Limits item named only
       completions as gather jobs that stop the engine.
     - Minor
     - Figures and wording corrected (pass-through and discard jobs share
       the queue).
     - None (text)
     - Fixed in the plan
   * - M15
     - A search reads a node whose queued write has not landed yet, and a
       fragment inserted right behind another of its datagram drops out
       of the list.
     - Serious
     - Not in the RTL. A lane waits in ``STATE_WAIT_WRITES`` while its
       context has level writes queued (``writes_pending``), and the
       retire stage waits for them too.
     - None at the ports (RTL read)
     - Not a fault
   * - M16
     - A start or a move down waits for the lane of its phase that holds
       the level below. Steps along a level take at most 2 cycles, but a
       move down took up to 28 cycles.
     - Moderate
     - None. We read the requirement's search step as a step along one
       level, and the plan says that a move down can wait. If the move
       down counts as a step, the bound is not met.
     - ``tests/latency/level_step.sh`` (moves down at most 43, 14 and 7
       cycles on levels 1 to 3 with level slots, at 6427466; 28, 24 and 24
       with lanes tied to a phase, at 8c1be67)
     - Open
   * - M17
     - The lane budget gave 4 to 6 search steps and 16 to 20 cycles, but
       the plan's own model gives 7 to 9 steps, and the rows added to more.
     - Minor
     - Figures corrected: 14 to 18 cycles of steps, 22 to 28 in all.
     - None (text)
     - Fixed in the plan
   * - M18
     - "Four lanes gave one insert every 4.5 cycles at best" contradicts
       the table, where 4.48 is the worst case.
     - Minor
     - The sentence names the traffic.
     - None (text)
     - Fixed in the plan
   * - M19
     - The never-used counter overtakes the link pass after reset, and the
       gather walks a link that was never written.
     - Serious
     - Not in the RTL that was reviewed (a pop waited for its link). The
       pass is now gone, see M21.
     - ``line_rate``, scenario 6
     - Not a fault
   * - M20
     - The gather reads a cell whose word is still parked and gets its old
       contents.
     - Serious
     - A read of a cell that has a word in the port register, in a parking
       place or from the writer waits for it, whatever its lead.
     - None that forces the case. Every run checks each byte that leaves.
     - Fixed
   * - M21
     - Right after a core reset, 132-byte fragments passing through at
       200 Gb/s need a link pass write ahead of every never-used pop. The
       port is asked for 1.14 accesses a cycle, the releases fall behind,
       and the gather's release queue stops its planner, which leaves idle
       cycles inside packets.
     - Serious
     - A flag per cell marks a link written since reset, and an unmarked
       link reads as the cell handed out next. No pass is needed.
     - ``line_rate``, scenario 6 (55 errors with the pass)
     - Fixed
   * - M22
     - Datagrams of one-cell fragments on one bank pair are read back to
       back without lead, both parking places wait on that pair, and the
       writer's buffer overflows at the design point.
     - Serious
     - Once the writer's buffer holds 18 beats, a read gives way whatever
       its lead while both parked words are on its pair.
     - ``completions``, scenario 6 (a 21-beat datagram lost without it)
     - Fixed
   * - M23
     - While the gather drains a backlog, the link port is asked for about
       1.05 accesses a cycle, not the plan's 0.9.
     - Moderate
     - Figure corrected. The appends wait and their releases queue in the
       gather's release queue of 48, which held at most 15 in a drain of
       16 datagrams of 16 fragments.
     - A probe of df84a33 (not kept); ``completions`` and ``line_rate``
     - Fixed in the plan
   * - M24
     - The plan said the chase reads no run's last cell and that the free
       list takes a run's length from the gather's walk reads, and the
       link table left out runs of one cell.
     - Minor
     - Text and table corrected.
     - None (text)
     - Fixed in the plan
   * - M25
     - The free list learnt a released run's length only from a tracker of
       16 recent gather walks. With the releases 48 nodes behind the reads
       it had forgotten them, every release took a count walk, and the
       full release queue stopped the gather's planner, which left idle
       cycles inside packets.
     - Serious
     - The gather counts each node's cells and gives the length with the
       release when its walk ended on the run's last cell. The tracker is
       gone.
     - ``completions``, scenario 4; ``interleaved``, scenario 2
     - Fixed
   * - M26
     - The insert interval of the workload was given as 3.98 and 3.965 in
       two places.
     - Minor
     - One figure, 3.977, from the workload run.
     - ``workload``
     - Fixed in the plan

Faults found before release 1.2's layout
----------------------------------------

Simulation at the ports of release 1.2's RTL found three more faults of the
causes of its items on the link memory, two live keys of one signature and
out-of-order inserts. Rows P1 to P3 hold them. Each mend changes the
architecture: the link memory's schedule, the lookup's tags and reads, and
the insert engine's lanes. The mends have not been reviewed apart from their
design as the release 1.2 changes were. What checks them is the bench (every
run passes, with a test for each row that fails on the RTL before the mend),
the unit benches of the free list, gather, lookup, insert engine and
descriptor pool, and scratch runs recorded in the commit messages. The way
hints of rows M1 and M3 are gone with the mend of P2.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P1
     - Once cells come from the free lists, every pop needs a chase read,
       and the gather's walk gave way every other cycle while a pop would
       stall. A chain walked by one lane got a cell every 3 cycles, and
       datagrams left with idle cycles inside them (IPv6 datagrams of four
       1,000-byte fragments after the never-used cells ran out, and mixed
       datagrams of 100 to 600-byte fragments at 200 Gb/s).
     - Serious
     - Walk and chase cycles alternate. A walk is never refused, and only a
       walk that the egress does not need yet is held back, one cycle at
       most, so the egress chain and the writer's chase each keep one read
       every 2 cycles.
     - ``freelists`` (30 idle cycles in 22 datagrams before the mend);
       free list unit bench
     - Fixed
   * - P2
     - More than eight live keys of one set and signature overflowed the 8
       way hints, and each wrong way read cost its header a 3-cycle
       period. Twelve IPv4 keys in three sets at 200 Gb/s lost 98 of 240
       fragments as ``DROP_OVERFLOW``. The keys follow from the published
       fold, so a sender can choose them.
     - Serious
     - Each context keeps its key's whole fold, so the candidates of a
       header are the ways whose fold equals its own, and an IPv6 key is
       settled by banks A and B alone. A header reads all its candidates,
       one a cycle, whatever their number. The hints are gone.
     - ``sharedsig`` (98 fragments lost before the mend), with keys four
       to a set of one whole fold in three sets; lookup unit bench, 64 keys
       four of a fold in 16 sets
     - Fixed
   * - P3
     - Out-of-order fragments of many datagrams fell below one insert
       every 4 cycles. A lane held a job for 29 to 30 cycles on average,
       one datagram had one search at a time, and eight datagrams of 40
       shuffled IPv6 fragments in turn lost 15 fragments as
       ``DROP_QUEUE_FULL`` and 7 datagrams.
     - Serious
     - Lanes take level slots in place of fixed phases, a second job of a
       context searches beside the first and is linked after it, and a
       lane is freed once its commit is granted.
     - ``outoforder`` (15 fragments lost before the mend); insert unit
       bench; ``make formal`` proves that no two lanes read one level
       memory in a cycle (``slots``)
     - Fixed

Faults found before release 1.2's sign-off
------------------------------------------

Simulation at the ports of the RTL laid out in run 030 found three more
faults: a padding cell that admission did not see yet, searches too slow
for long shuffled lists, and idle cycles while the free lists hold
one-cell runs. Rows P4 to P6 hold them, row P7 an idle cycle inside
pass-through packets found later, and row P8 idle cycles inside short
datagrams found after that. The mends of P5 and P6 change the
architecture: two searches of a datagram run side by side, a younger search
survives an older apply that left its level-0 neighbours alone, the
descriptor pool prefers descriptors with free upper-level entries, and the
gather keeps a mark for each node whose bytes can end before its run's last
cell. P7 is mended in part. As for P1 to P3, what checks the mends is the
bench (a test for each row that fails on the RTL before the mend), the unit
benches and ``make formal``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P4
     - A padding pop reached its source's count through two registers, so
       an admission checked in the two cycles after it counted one cell
       too many. A 150-cell fragment behind a padded one took 150 of 149
       never-used cells, the count wrapped to 4,095 and cells were handed
       out twice, with foreign bytes in later datagrams. The free lists'
       counts could wrap the same way.
     - Serious
     - The counts that admission reads are each source's count less the
       padding pops still on their way, so a check sees every earlier
       pop. The margin of ``cells_spare`` then covers the pops between a
       check and its reservation.
     - ``padding_pops``, two scenarios, one for each pop in flight
       (foreign bytes and a stalled writer before the mend); free list
       unit bench
     - Fixed
   * - P5
     - Out-of-order fragments of datagrams with longer lists fall below one
       insert every 4 cycles. Once the datagram's total is known, each of
       its jobs keeps the context to itself, and with 400 or more
       descriptors live the upper-level entries that a new node would take
       are mostly held by other nodes, so most upper draws go in on level
       0 and some lists keep no upper levels. Lanes then hold a job for 32
       to 45 cycles on average. Seven IPv6 datagrams of 60 shuffled
       104-byte fragments in turn at 200 Gb/s lose 9 to 29 fragments as
       ``DROP_QUEUE_FULL``.
     - Serious
     - Two jobs of a context search side by side also once the total is
       known, and a younger search is redone only when the older job's
       apply changed its level-0 neighbours. A level-2 word carries its
       level-1 successor, and a search past the cached level-3 tail starts
       on level 2. The descriptor pool hands out first a free descriptor
       whose level-1 to 3 entries are all free. The kit's small-drive cells
       keep the added logic inside the floorplan's utilization band
       (runs/033, runs/035 and runs/037).
     - ``longlists``, with two fixed orders and five random ones, each from
       a core reset, and ``longmisses``, two orders that still lost
       fragments with the first four changes; both are sign-off bench runs.
       Descriptor pool unit bench (upper-level entries free). 200 further
       random orders (runs/037)
     - Fixed
   * - P6
     - With the free lists holding one-cell runs, every popped cell needs
       a chase read, and draining 100-byte datagrams asked the link memory
       for 1.3 accesses a cycle. Appends fell behind, the gather's release
       queue filled and held its retire, and about 30 of 100 datagrams
       left with idle cycles inside.
     - Serious
     - The gather steps onto a run's last cell from the level-0 node,
       without a walk read, for every node whose bytes end on its run's
       last cell. The insert engine marks each level-0 node that was
       split or had its end trimmed, and an owner whose run grew past its
       bytes (``node_cut``), and the gather keeps that mark for each
       descriptor.
       This brings the drain to 0.9 accesses a cycle. A packet's first
       read also waits while more than 4 releases are queued, so a started
       packet has room to release its cells.
     - ``singleruns``, with 96-fragment and trimmed datagrams (25 errors
       before the mend); ``cutruns``, cut and split 96-fragment IPv4
       datagrams (5 errors before the per-node mark, runs/036); gather and
       free list unit benches
     - Fixed. Datagrams with many cut nodes still walk each of them, and
       no test drains one from one-cell runs
   * - P7
     - A pass-through packet walked by one lane has no read lead, its two
       beats a cell matching the walk's cell every 2 cycles. When its third
       read finds both parked words on that read's bank pair and the
       writer's beat buffer holds 18 or more beats (``write_urgent``), the
       read gives way to the write and the egress idles for a cycle inside
       the packet 7 cycles later. About one random run of 300 datagrams in
       forty meets it, with both bank counts.
     - Minor
     - Both parked words stop the writer only when the port register's
       next word is on that pair too, so a read without the lead gives way
       to an urgent writer only then (runs/036). Where the writer's next
       word is on the read's pair as well, the read still gives way and
       the packet still idles.
     - ``urgentpass`` (fails before the mend); ``urgentmisses``, the case
       that remains (fails: not a sign-off run); gather unit bench
     - Open in part
   * - P8
     - A datagram's first read waits until all of its nodes are planned,
       unless the planner is stalled and the level-0 walk has moved on, an
       escape for datagrams too large to plan whole. A full retire queue
       also stalls the planner, and its entries leave only in node order,
       so a queue still holding an earlier packet's nodes (a pass-through
       packet still being read and a discarded datagram of six nodes) lets
       the first read of a two-node datagram go before its second node is
       planned. That node's read follows 5 to 7 cycles later, and 4- and
       5-beat datagrams whose pieces are all over 32 bytes leave with 1 to
       3 idle cycles inside.
     - Minor
     - Not mended. The escape could wait while a node-end read of an
       earlier packet has not retired (``u_reached``), which passed the
       case and the sign-off runs in a scratch copy, but was not taken
       into the RTL laid out in run 038.
     - ``shortgaps`` (fails, 8 errors: not a sign-off run)
     - Open
