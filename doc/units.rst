Unit interfaces
===============

This is the contract between the units inside ``fru``. Port names are those
of the modules in ``rtl/``, and field layouts those of ``rtl/fru_pkg.sv``.
Every unit is clocked by ``clk`` and reset by the synchronous core reset
``reset_n`` (active low), except the register domain of ``fru_registers``.
Each unit gets its own copy of the last stage of the core reset pipeline.
All copies are loaded from the same stage, so every unit leaves reset in the
same cycle.
A ``*_valid`` pulse without a ``*_ready`` is taken in the cycle it is high.
Where a ``*_ready`` exists, a transfer happens in a cycle with both high, and
``*_valid`` and its payload hold until then.

Data flow
---------

The top registers the ingress port and hands each accepted beat, in the next
cycle, to the header extractor and the cell writer together (``beat_*``).

1. ``fru_header_extract`` gives one ``header_valid`` pulse for every packet,
   in packet order, 3 cycles after its deciding beat: the first beat for
   IPv4 and other versions, the fourth or last beat for IPv6. Unsupported and malformed
   packets get a pulse too, with the flag set. ``header_bytes`` is the number
   of bytes to strip in front of the payload (IPv4: IHL times 4; IPv6:
   everything up to and including the Fragment header). ``frag_header_at``
   is the Fragment header's byte offset (a multiple of 8), ``next_header_at``
   the byte offset of the Next Header field that holds 44, and
   ``frag_next_header`` the Fragment header's own Next Header.
   ``payload_bytes`` is the fragment's payload by the header's length fields.
   For an unsupported packet ``header_bytes`` is 0 and ``payload_bytes`` the
   bytes to reserve (the stated length capped at 9,600, or 9,600 when it
   can't be read).
   ``malformed`` covers every drop condition of the specification that the
   header shows (length fields, multiple of 8, end past 65,535, packet over
   9,600 bytes by its stated length). A packet shorter than its stated length
   is found by the writer at its last beat.

2. ``fru_context_lookup`` turns each header into one ``verdict`` (pulse
   ``verdict_valid``), in packet order, except that one ``DROP_OVERFLOW``
   verdict covers a run of up to 255 headers that its own queue refused,
   with their number in ``cells``. A longer run gets one such verdict for
   every 255 headers and one for the rest, one a cycle, and the count holds
   up to 65,535. It does admission (``cell_reserve_*``,
   ``descriptor_take``, ``queue_reserve``, all pulsed in the verdict's cycle
   or before it, only for an admitted packet), allocation, the refused-key
   table and the timeout scanner. For an insert verdict it records a pending
   job of the context, and each ``pending_release`` from the insert engine
   removes one (``pending_release_dropped`` marks a job that the writer
   dropped). At most 32 jobs can be pending. An insert that finds 32
   pending is not decided yet, and its header is decided again 3 cycles
   later. Every verdict waits in the same way while the writer's
   ``verdict_room`` is low, so a held writer loses no verdict. Headers that
   arrive meanwhile wait in the queue, and those that find it full are
   covered by ``DROP_OVERFLOW`` verdicts once it drains. The lookup bench
   holds the room low for 700 cycles of back-to-back headers to check this.
   The verdict carries the reserved descriptor, the cell source and the cell
   count. Verdict kinds: insert, pass (room, refused,
   unsupported, which includes a disabled block with ``drop`` =
   ``DROP_DISABLED`` for a supported packet), and drop (``drop`` gives the
   reason). Cells come from the never-used counter while it has enough, else
   from the list with more cells if that is enough. Apart from overflow
   verdicts, the lookup gives at most one verdict every 3 cycles. It claims
   bank C for scanner reads and allocation writes only, and the engine has
   the port otherwise. An allocation writes the whole word of bank C, zero
   but for ``key_rest`` and ``arrival``. ``expire`` is held until taken, and
   the engine sends ``close`` for it.

   Bank C belongs to the lookup. The insert engine reaches it through the
   ``context_*`` port: a request is granted in the same cycle (``context_grant``
   depends only on registered state of the lookup), a granted write is done,
   and a granted read returns ``context_read_valid`` with the word exactly 2
   cycles after the grant.

   A context can be freed only when the gather has sent ``context_free`` for
   it and none of its jobs is pending, or when the writer has dropped every
   job of it so far and the last one is released. A verdict that matches
   such a context in the two cycles after that release is decided again 3
   cycles later. ``close`` from the insert engine marks
   a context closing. The scanner sends ``expire`` for a live, not closing
   context with no pending job whose age has reached the timeout. It judges
   a context in a cycle without a verdict, so every verdict before the
   judgement counts.

   The lookup registers ``close``, ``pending_release`` and ``context_free``
   as they arrive. A close or release takes effect one cycle later, and a
   free two cycles after the ``context_free`` or the last release that
   allows it. A verdict's own changes (a new context, one more pending job,
   a refused key recorded or renewed) are made in the cycle after the
   verdict. The ``cells_available_*`` counts are sampled in the cycle
   before a verdict, one cycle after the previous verdict's reserve pulse at
   the earliest, so the free list must show a reserve in its counts in the
   cycle that follows it.
   ``descriptor_offer_valid``, ``descriptor_offer`` and ``queue_space`` are
   used in the verdict's own cycle. The descriptor pool honours the
   ``descriptor_take`` that follows even when a spare take in the verdict's
   cycle has brought its count down to the reserve, and it moves no offer
   to its spare slot in the cycle of a take. The split reserve can
   therefore be one short for a while.

   A header's set and fold tag are registered in its first cycle. In the
   second the ways of the set are matched by tag, and its candidates are
   read from banks A and B from then on, one a cycle for IPv6 and two a
   cycle for IPv4, right behind the reads of the header ahead. Each read is
   compared in the cycle after it. In the cycle after its last read the
   header's set flags are registered, and it is decided in the next, at
   least 3 cycles after the verdict before. The header behind is matched
   while this one reads or waits, but never while two headers ahead of it
   are undecided. A header whose key equals that of the header ahead takes
   the context that one found or allocated, and a header never counts its
   read of a way that the header ahead has allocated since its match.

   The sizes of the lookup's own state, and why:

   .. list-table::
      :header-rows: 1

      * - State
        - Size
        - Reason
      * - Header queue
        - 4 headers
        - At the design point a header comes at most every 4 cycles, but an
          IPv6 header, decided at its fourth beat, can be followed by an IPv4
          header one cycle later, and an IPv6 header with four candidates
          takes 4 cycles. With the queue at 8, the 12 bench runs at commit
          3a596a8 held 3 headers at most, 4 in the collision run. Only the
          floods of one-beat packets in the exhaust run, whose losses are
          allowed, filled it. The lookup unit bench sends keys four of one
          fold in 16 sets in a random IPv4 and IPv6 mix at 200 Gb/s with no
          header lost.
      * - Pending jobs
        - 32 context numbers, each with a free mark
        - The jobs between verdict and release, over all contexts, peaked at
          17 in the train and exhaust runs. A table of them replaces a 5-bit
          count and a free request flag for each of the 256 contexts.
      * - Refused-key table
        - 16 keys of 289 bits
        - Fixed by the plan. Every key is compared whole, since a screen on
          part of the key followed by one full compare needs a 16-way select
          of the rest, which costs about as much.
      * - Fold tags
        - 27 bits per context
        - The key's version and fold bits 31:6, which with the set give the
          whole fold, so banks A and B settle an IPv6 key without its
          identification in bank C. Written only at allocation, behind a
          clock gate for each context.
      * - Headers in flight
        - 2, each with 4 ways to read and 4 found
        - The oldest waits for its verdict while the header behind it
          reads.
      * - Empty flags
        - 1 bit per context
        - Set at allocation and cleared by the release of a linked job, so
          that a context whose jobs were all dropped can be freed.

3. ``fru_cell_writer`` holds beats (22 in its buffer) until the packet's
   verdict arrives. For every insert or pass verdict it pops the reserved
   cells from the named source in order, until the packet's last word has
   been written. Reserved cells that it has not popped by then go back to
   the source's count at once, in one ``cell_return_*`` pulse (source and
   count, from registers), so the run is the cells popped, at most the
   reservation and sometimes a few cells without bytes. A pass-through
   packet's padding can need more cells than its stated length reserved. The
   writer then stays on that packet's run until its last beat and pops one
   more cell of the same source for each two beats, one beat ahead, while the
   free list shows that source spare in ``cells_spare`` (more than 152 cells
   counted). Each such pop is reported a cycle later by a ``cell_extra_*``
   pulse. The free list takes it off ``cells_available_*`` in the cycle of
   the pulse and off the count behind ``cells_spare`` two cycles later.
   A beat whose cell is missing waits, and without a
   spare source the packet is dropped. It sends exactly one
   job to the insert engine at the end of the packet: ``JOB_INSERT``,
   ``JOB_PASS`` or ``JOB_DROP`` (receive error, short packet, padding without
   spare cells or overflow after admission). A drop verdict produces no job.
   For a stored fragment it removes ``header_bytes`` in front of the payload
   and writes the payload from byte 0 of its first cell, except at offset 0,
   where the header is kept (IPv6: without the Fragment header, and with the
   Next Header at ``next_header_at`` replaced by ``frag_next_header``). A
   pass-through packet is written whole. Cell words go out as
   ``write_cell``/``write_word`` (0: bytes 0 to 31 of the cell, 1: bytes 32 to
   63), and a word that carries no byte is not written. The job's
   ``stored_bytes`` counts the bytes written into the run, ``header_units``
   is IHL (IPv4) or stored header bytes / 8 - 1 (IPv6) at offset 0, else 0.
   The writer counts ``FRAGMENTS_IN`` and every pass and drop that it learns
   of from the verdict or at the last beat.

   The queue depths come from the peaks of the 12 bench runs with the cells
   returned (commit 94cc7c2), read with a temporary counter. Beats wait for
   their verdict, which an IPv6 header gets only after its fourth beat, and
   for the two cycles in which the writer reads and decodes it. That wait
   holds up to 20 beats in the workload run. With a buffer of 20 the
   workload loses 15 fragments and with 21 none, so we keep 22. Beats that
   find the buffer full are lost and counted in ``DROP_OVERFLOW``, as in the
   one-beat floods of the exhaust run, which fill any depth.

   A verdict leaves the queue once the packet's cells are popped and its
   plan is read. No bench run holds more than 4, but the writer bench's
   overflow case, where beats are lost and the verdicts of those packets
   come one a cycle, holds up to 9 with some seeds, so we keep 16.

   The writer shows the queue's room on ``verdict_room``, a register that is
   high while the queue holds at most 12 verdicts. It follows the queue a
   cycle late and the lookup reads it through a register of its own, so a
   verdict sent while ``verdict_room`` was high two cycles earlier always
   finds a place, even at one verdict a cycle (4 can arrive after the 12th).
   The writer bench stalls the port for 300 cycles under one-beat fragments
   and sends verdicts by that rule, and an assertion catches an overwritten
   verdict in simulation.

   An unsupported packet whose length can't be read reserves 150 cells for a few beats. Popping the unused ones
   would hold the queue for as many cycles, so they are returned instead,
   and the writer bench sends one-beat packets behind such a packet to check
   it.

   .. list-table::
      :header-rows: 1

      * - Queue
        - Depth
        - Peak
        - Run
      * - Beats (head register and 21 entries)
        - 22
        - 20
        - workload
      * - Verdicts
        - 16
        - 4, 9
        - workload and exhaust, writer bench
      * - Cell words
        - 8
        - 7
        - workload
      * - Job endings
        - 8
        - 3
        - workload, ordered, exhaust

4. ``fru_free_list`` owns the link memory. Entry ``c`` (0 to 1,023) holds the
   cell after ``c`` in its run or list, in bits 10:0. At the end of a run in
   a list, bits 21:11 hold the next run's last cell and bits 29:22 its
   length. Cells come from list 0, list 1 or the never-used counter.
   ``cells_available_*`` count cells not yet reserved. A reserve takes cells
   off the count at once. ``return_*`` puts back the cells that the writer
   did not pop two cycles after the writer's pulse, and ``extra_*`` takes
   off a cell popped past its reservation in the cycle of its pulse. Pops
   then take them in order. A flag per cell, cleared by a core reset, marks
   an entry written since. An entry that is not marked reads as the cell handed out
   after ``c``, so a run of never-used cells is linked without a write and a
   never-used pop is always ready. A walk read returns the entry's next
   cell, in order, 2 cycles or more after it is taken.

   A released run (first, last) goes onto the tail of the list with fewer
   cells in one write, and its whole length is credited to ``cells_free`` a
   cycle later and to ``cells_available_*`` two cycles later. A gather
   release that carries its length (``release_gather_cells`` not 0) is
   taken in the cycle it is offered. Any other release is looked at in the
   cycle before it is taken. A run of one cell is appended then, and a
   longer one is first walked by the free list itself, one run at a time,
   and appended when its last cell is reached. The link memory serves, in
   this order: gather walks, a prefetch chase down to one cell, appends,
   other chases, split walks and the count walk. Of two chases down to one
   cell, the list named by ``pop_source`` goes first, so ``pop_source``
   holds the source of the writer's next pop even while ``pop_valid`` is
   low.

   The walk port is an exception to the handshake rule above. Every walk
   offered is taken, and ``walk_ready`` only asks the gather to hold back
   the walks that can wait. It comes from registers and is low in a chase
   cycle while a chase is down to one cell. Cycles alternate between walk
   cycles and chase cycles, except that a chase cycle that a walk takes
   while a chase is down to one cell is followed by another chase cycle. ``walk_ready`` is therefore never low
   in two cycles in a row unless a walk was taken in the first, which an
   assertion checks (plan, section Link memory).

   Never-used cells are handed out across the bank pairs in turn (pair
   first, then address), so that one datagram's reads don't hold one pair
   against the writer.

5. ``fru_insert_engine`` owns the level memories. It takes jobs from its
   queue, the oldest first among pass and drop jobs and the insert jobs
   whose context is not busy, and expiries from the scanner. It gives ``pending_release`` exactly once for each job that had
   an insert verdict, when the job is linked or dropped, with
   ``pending_release_dropped`` high for a ``JOB_DROP``. For a pass job it
   sends a ``GATHER_PASS`` entry at once. For a job of a closing context it
   drops the job, frees its run and descriptor, and counts ``DROP_LATE``. It
   marks contexts closing (``close``) when it queues a completion or a
   discard. It frees the cells of duplicates and dropped jobs itself
   (``release_*``) and their descriptors (``free_*``, level 0). ``close``,
   ``pending_release``, ``free_*`` and ``events`` come from registers, one
   cycle after the job retires, in the cycle in which its gather job and
   released run are first offered. A spare descriptor that the engine takes
   (``spare_take``) is the one offered in the cycle before its split settles,
   and the engine retries the split when the offer has changed since.
   In the cycle that it writes a level-0 node it tells the gather whether
   the node's bytes can end before its run's last cell (``node_cut_valid``,
   ``node_cut_descriptor``, ``node_cut``): a new piece is cut when it was
   split or its end trimmed, and the owner that takes over the cells in
   front of a remainder is cut from then on.

   Level-0 node ``d`` is entry ``d[8:1]`` of bank ``d[0]``. ``start8`` is the
   offset in 8-byte units at which the node's bytes would begin if nothing
   came before them, ``end8`` its end rounded up to 8 bytes (the exact end of
   the last fragment is the total length), ``first_cell`` the cell at which
   the node's stored bytes begin, ``header_units`` either the header length
   (node at offset 0) or the number of 4-byte words to skip in the first cell
   (a split piece), ``last_cell`` the last cell of the run that the node frees
   (``CELL_NONE`` when it frees none) and ``level`` its top level.
   ``context_word_t.spare[0]`` marks a context closed, so that a job read
   after its completion is dropped as late. While ``total_known`` is 0,
   ``total_bytes`` holds the header units of the first offset-0 fragment
   (bit 15 set, units in bits 3:0), so that the header-plus-total limit is
   checked in either arrival order. A ``JOB_DROP`` with ``user`` non-zero
   comes from a pass verdict: its run is released, with no descriptor and no
   pending count. The gather
   emits a node's bytes from ``max(position, start8 * 8)`` to
   ``min(end8 * 8, total)``: its head is trimmed implicitly by the bytes
   already sent.

6. ``fru_gather_engine`` takes gather jobs in order. For a completion it
   walks level 0 from the head (``level0_read_*`` through the insert engine,
   whose own use comes first), walks each node's cell chain
   (``walk_*``), reads cells (``read_*``, one 64-byte cell a cycle at most,
   data after exactly ``GATHER_LATENCY`` cycles), rewrites the header,
   streams the datagram. A node's descriptor is freed with its level once
   its last cell is back; its run is released, and after the job's last run
   the context freed, through a queue of 48 entries in node order. A discard
   does the same without output. A pass job streams ``stored_bytes`` from
   its run and releases it. It counts ``DATAGRAMS_OUT`` and ``PASS_OUT``.

   Returned cells go into a ring of 112 lanes of 4 bytes. Each read reserves
   its lanes when it is issued, and the last read of a packet also reserves
   the rest of its beat, so the next packet starts on lane 0. A read waits
   until its lanes are sure of a place, which makes the ring the read credit
   as well as the beat packer. The size follows from the read loop. Lanes
   reserved at issue are free again 7 cycles later (1 cycle to the crossbar,
   4 through it, 1 into the ring and 1 out to the egress register), and 10
   for a head cell, whose beat also waits 3 cycles for its checksum. So 9
   beats (72 lanes) must be queued ahead of a head read for the next
   datagram to follow without an idle beat. A head read that gives way to
   the writer (below) may wait 2 cycles, which takes 2 beats more, and the
   read that asks may need 16 lanes. That gives 104 lanes, and the ring is a
   whole number of cells, so 112. With 96 lanes the reads were too close to
   the egress to give way during a backlog, and with 80 a backlog of 6-beat
   datagrams left about one idle cycle ahead of each head beat.

   The gather also sees the writer's word (``write_valid``, ``write_cell``),
   the crossbar's port register (``write_held_*``) and its two parking places
   (``write_parked_*``). A read gives way to the writes that it would meet in
   the crossbar in the next cycle: the held word if the read now in the
   crossbar keeps it there, the writer's word and the parked words. It waits
   while one of them is on its bank pair and the ring holds 72 lanes ahead
   of it (80 for a head read), so a read that gives way is still back before
   the egress needs it, and no read waits after issue. A read of a cell that
   one of them writes waits in any case, since it would return the old word.

   A node whose chain walk ends on its run's last cell releases the run with
   its length (``release_cells``, 0 when the walk stopped short), so that the
   free list need not walk it again. The gather keeps the insert engine's
   ``node_cut`` in one bit per descriptor. A node that is not cut ends on
   its run's last cell, so the lane takes that cell from the node and the
   walk stops one cell early. A two-cell node then needs no walk. A packet's first read
   also waits while more than 4 runs wait for release (``RELEASE_START``),
   so that a packet starts with room in the release queue while the appends
   lag on the link memory (plan, section Link memory of Budgets).

   The head cell's new length and version go with its read into one of four
   patch places in the aligner, which also take its checksum as the three
   checksum stages finish. The place is free again in the cycle after the
   head beat leaves, which is counted from a register so that the place
   counts stay off ``m_axis_tready``. A head read waits only while all four
   places are taken (``rewrite_full``), which datagrams of 4 beats or more
   never fill, so the next datagram's reads follow the last read of the one
   before.

   The other buffers are sized from their peaks in the 12 bench runs
   (commit 1157a89) and from the unit bench, where the egress must stay
   free of gaps:

   .. list-table::
      :header-rows: 1

      * - Buffer
        - Entries
        - Peak (run)
        - Reason
      * - Job queue
        - 8
        - 8 (several)
        - Jobs between the level-0 walk and the planner.
      * - Waiting queue
        - 24
        - 21 (exhaust)
        - Completions wait here while the egress is busy. A job goes
          straight to the job queue when nothing waits and it has room. With
          the job queue this holds the completions of 32 datagrams in
          flight in turn (plan, section Gather rate).
      * - Node queue
        - 16
        - 15 (workload)
        - With the planner and the retire queue it holds a datagram of up
          to 24 nodes before its first read. The walk gives a node every 2
          cycles, so it only falls behind the stream on nodes of less than
          64 bytes (a quarter cycle each for 56-byte payloads), and a lead
          of one node in eight covers that.
      * - Retire queue
        - 8
        - 8 (several)
        - Nodes between the planner and their last returned cell.
      * - Release queue
        - 48
        - 34 (workload)
        - Runs wait for the link memory, where walks come first. At 32
          entries the workload lost 112 fragments.
      * - Segment queues
        - 2 per lane
        - 2
        - The next node of each chain lane.
      * - Cell queues
        - 4 per lane
        - 4
        - A lane walks one cell every 2 cycles, and the older lane walks
          first, so 4 cells cover the walk of the next node while the
          other lane is read.
      * - Head queue
        - 4
        - 2 (several)
        - New length and version of each head cell until it is read. A full
          queue only holds the planner at the next datagram.
      * - Patch places
        - 4
        - 3 (collision)
        - Head cells between their read and their beat. A datagram of the
          design point takes 5 beats or more, so at most 3 fit in the
          ring's 14 beats, and 4 of 4 beats. A backlog of datagrams of 1 or
          2 beats makes head reads wait for a place.

   The walk port offers the lane with the older segment first, since its
   cells are read first. Segments go to the lanes in turn, so the lane that
   has taken fewer segments holds the older one. The difference of the two
   counts stays within -2 and 3, because each lane's segment queue holds 2,
   and an assertion checks it. While ``walk_ready`` is low the port offers
   only a walk that the egress needs at once: one of the older lane while
   the ring holds fewer than 80 lanes, or one of the younger lane once the
   older lane has nothing left to walk and the ring holds fewer than 80
   lanes. Any other walk then waits one cycle, and its cell is still read
   in time. The lane is chosen from flip-flops only. A waiting lane counts
   as ready two cycles after its walk was taken, when the free list
   answers, so ``walk_result_valid`` only gates ``walk_valid``. A later
   answer costs a walk cycle but is still correct. The walk port has its own
   copy of each lane's waiting flag.

   A few selects steer hundreds of flops, and we register them ahead of use.
   The rotation selects and the ring's write mask are decoded from a read's
   tag one cycle before its data returns, with a one-hot copy of the selects
   for each of the 16 rotated lanes. The mask takes the valid of its read
   from a pipe of issued reads, which must match ``read_data_valid`` because
   the read latency is fixed (an assertion checks this in simulation). The
   slot to send is kept one-hot, with one copy per 32-bit slice of the beat.
   Whether that slot can be sent and whether it holds a head beat are
   registered as well, and each slice keeps its own copy of the first. Both
   next values are formed, with and without a beat leaving, and
   ``m_axis_tready`` only picks one, because it arrives late in the cycle. Every queue registers its
   empty and full flags. The release queue reads its head through a one-hot
   pointer, and each cell queue keeps the fields of its head entry, all but
   the address, in registers of their own, so that the issue decision starts
   at flops.

7. ``fru_crossbar`` stripes cell ``c`` over bank pair ``p = c[10:8]``: word 0 in
   bank ``p`` (north row), word 1 in bank ``p + BANKS/2`` (south row), both at
   address ``c[7:0]``. Reads always win a bank. A word write is taken into
   the port register and goes to its bank in the next cycle. A write whose
   pair is being read is parked in one of two places and written in a later
   cycle when its pair is not read, ahead of a new write to its channel. Two
   words of one pair land in the order they came. A write waits
   (``write_ready`` low) only while both places are taken and neither can be
   written in that cycle. The cells of the port register and of both parking
   places go to the gather (``write_held_*``, ``write_parked_*``), which
   gives way to them and never reads a cell that still has a word on its way.
   The writer's ``write_urgent`` (its beat buffer holds 18 beats or more)
   makes a read give way, whatever its lead, while both parked words are on
   its pair and the port register's next word would be too: the held word
   and the writer's word both on that pair, or the read in the crossbar on
   it with one of them.

   Every register on the two paths has the width of the data it carries:
   the 256-bit port register, two 256-bit parking places, a 256-bit write
   station per channel, a 512-bit channel register per channel and the
   512-bit output register. The pair select and the late read flag of a
   channel are kept as eight copies, one per 64-bit slice of the channel
   register, so that no single flop drives 512 mux inputs across the
   channel. The copies carry a ``keep`` attribute,
   since synthesis would otherwise merge them.

8. ``fru_registers`` holds the settings in the register domain and the
   counters in the core domain. ``events`` has one vector per unit (lookup,
   writer, insert, gather), so a counter can take more than one event a
   cycle. The block takes six copies of the core reset. Each of the first
   five resets four counters, and the sixth masks the core read while the
   core is in reset.

Insert engine sizes
-------------------

The insert engine's buffers are sized from the 12 bench runs. We logged the
peak occupancy of each one with a temporary probe at commit 74c6190, with the
cache still at 32 entries and the retire queues at 8, and then checked every
goal of the workload run at the sizes below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Buffer
     - Size
     - Reason
   * - Context cache
     - 20
     - The workload keeps 32 datagrams in flight and picks the next fragment
       from a random one, so a smaller cache still catches most in-order
       fragments. At 20 entries the workload meets every goal (3.98 cycles
       an insert, no loss, commit 63c3413). The same design with 16 entries
       loses 123 fragments and needs 4.01 cycles an insert. The 32 entries of
       the previous design all filled in the workload, collision and exhaust
       runs.
   * - Search lanes
     - 8
     - One insert every 4 cycles needs six to seven searches of 21 to 28
       cycles in flight. Each lane takes a level slot, one phase of one
       level memory, as it starts, and two of them may search for one
       context.
   * - Jobs held
     - 28
     - Jobs admitted and not yet taken, with the jobs in the lanes. A full
       queue and eight busy lanes would pass the lookup's 32 pending jobs.
   * - Retire queues
     - 4 each
     - The workload peaked at 3 records in one queue and 2 in the other.
       The gather takes a job in every cycle while its own queue of 32 has
       room, so a record for it waits only for bank C and for its job's
       level writes. One place is kept for the record of the job in the
       apply stage.
   * - Level write queues
     - 8 each
     - The workload peaked at 5 writes for a level-0 bank. A queue stops
       the settle stage with 4 places left, because a commit can add 2
       writes to one memory and two commits can be under way. A write
       takes its place by its claim (``write_claim``, from the apply
       registers) and counts only when its commit goes, so every commit
       write must have its claim, and the writes of one commit to one
       memory go or stay together. The queues assert both rules.
   * - Insert queue
     - 24
     - With the units of this design together, the workload filled the 16
       jobs of the first plan once and lost a datagram's 20 fragments (most
       likely because the lookup now shares bank C with the engine for every
       IPv6 header it looks up; not isolated). 18 was enough until the
       descriptor pool's search order changed. The workload then held 17 jobs
       at its peak (4 more were reserved) while all four lanes searched, and
       at 18 or 20 slots the lookup dropped fragments with a full queue. At 24
       every bench run passes.

Each cache entry keeps the changing fields of the bank C word, the key bits,
arrival time and spare bits apart (loaded once, when the word is fetched),
and the last node on every level. The settle stage never reads the cache. It
takes the word and tails from the copy that the dispatch stage read, or the
word from the lane's own copy. The apply stage writes each tail level only
where the piece found no successor, so a lane needs no copy of the tails.
The bank C write-backs (a closing word or an evicted entry) read the cache
through one-hot entry selects held in flops, one copy for each half of the
word, and the gather job of a closing word takes its head, total and discard
mark from the staged write. Bank C read data goes into a register as it
arrives, because the macro's output is late, so a lane and the cache take a
fetched word 3 cycles after the grant.

A job stays in the insert queue slot it was written to until it is taken,
and an age matrix, one bit for each pair of slots, finds the oldest job that
may start. The queue picks the slot for the next arrival and works out which
slots are blocked one cycle ahead, so that slot loads and blocking come from
flops. Only the job taken in the cycle before, now in the lookup stage, is
compared in the cycle itself, against its own copy of the context number.
Two effects can be seen at the unit's ports. A slot still counts against
``queue_space`` in the cycle after its job is taken, and a context becomes
eligible one cycle after its lane, its closing record or an apply stage that
may close it lets it go. A job that goes from the dispatch stage straight to
the settle stage and can't close its context releases it at once, so
in-order fragments of one datagram can still start every 3 cycles.
``queue_space`` is also low while the jobs admitted and not yet taken and the
jobs in the search lanes number 28, counted from flops a cycle late.
