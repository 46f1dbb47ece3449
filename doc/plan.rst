Shantou-FRU design
==================

Shantou-FRU puts IPv4 and IPv6 fragments back together for one 200GbE ingress
port. Fragments come in on a 256-bit stream on the west edge. We store each
fragment's payload in 64-byte cells of an 8-bank buffer, keep one context per
datagram, and keep the fragments of each datagram sorted by offset in a skip
list. When a datagram is complete we walk its list, read its cells back and
send it out on the east edge, one full beat per cycle. A fragment that we
can't or won't reassemble leaves unchanged and flagged.

The block is flat, in ASAP7, at 1.0 GHz. The specification estimates about
50,000 cells and plans 12 buffer banks, 21 SRAM macros in all. The first
synthesis gave 273,081 cells at 12 banks and 266,196 at 8 (run record "First
synthesis and the bank count"). We build 8 banks, the accepted count nearest
the estimate, and the block has 17 macros. At RTL freeze the planned size was
corrected from the first estimate of about 50,000 cells to the frozen
netlist's 172,000 (171,789 cells without buffers and ties at the freeze),
and the locked cell ceiling became twice that, 344,000. Nothing was padded
or cut for it. The top module and the sign-off
level are both ``fru``. What the ports and registers show is specified in the
port and register specification, and the contracts between units in the unit
interfaces. This document explains how the design meets them, and how it is
laid out and clocked.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Unit
     - Module
     - Zone
     - Job
   * - Header extractor
     - ``fru_header_extract``
     - west
     - Parses the first 128 bytes into version, key, offset, more-fragments
       flag, header length and payload length, or flags the packet
       unsupported or malformed.
   * - Context lookup
     - ``fru_context_lookup``
     - west
     - Hashes the key into a set of 4 contexts, matches or allocates, admits
       the packet and gives its verdict. Owns context bank C, the refused-key
       table and the timeout scanner.
   * - Cell writer
     - ``fru_cell_writer``
     - west
     - Holds beats until the verdict, strips the header, writes cell words
       into the crossbar and builds the insert job.
   * - Free lists
     - ``fru_free_list``
     - east
     - Owns the link memory, the two free lists and the never-used counter.
   * - Descriptor pool
     - ``fru_descriptor_pool``
     - east
     - Free descriptors and level entries, as bitmaps in flip-flops.
   * - Crossbar
     - ``fru_crossbar``
     - centre
     - One 256-bit write path to the 8 banks and a read path that returns a
       whole 512-bit cell per cycle, with a fixed latency.
   * - Insert engine
     - ``fru_insert_engine``
     - east
     - Owns the level memories. Appends, or searches in one of eight lanes,
       trims and splits, counts bytes, detects completion and issues
       discards.
   * - Gather engine
     - ``fru_gather_engine``
     - east
     - Walks level 0 and the cell chains, reads cells, aligns bytes, rewrites
       the header, drives the egress stream and frees what the datagram held.
   * - Registers
     - ``fru_registers``
     - north
     - AXI4-Lite slave, settings in the register domain, counters in the core
       domain.

SRAMs, clock gates and lock-up latches sit behind wrappers (``fru_sram``,
``fru_clock_gate``). The bank count is the parameter ``BANKS`` of ``fru``,
set to 8. Even values from 8 to 14 are accepted, and capacity follows at 128
cells per bank.

Memories
--------

Every macro is a single-port fakeram of the kit. It reads in 218 ps, needs
50 ps of setup and hold on its inputs, and has no write mask. It has a typical
view only, so its delays are derated by 10% at sign-off. Because writes are
whole words, each word has one owner, and a field update is a
read-modify-write by that owner.

.. list-table::
   :header-rows: 1
   :widths: 22 20 6 14 14 24

   * - Use
     - Macro
     - Count
     - Size (um)
     - Owner
     - Load at the design point (estimate)
   * - Fragment buffer, 1,024 cells
     - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - crossbar
     - 0.75 word writes and up to one cell read a cycle, over 8 banks
   * - Cell links and free lists
     - ``fakeram7_2048x39``
     - 1
     - 20.33 x 166.6
     - free lists
     - 0.5 (section Link memory of Budgets), gather walk first
   * - Contexts, banks A and B (key)
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - lookup
     - 0.25 each, at most 1 (section Lookup of Budgets)
   * - Contexts, bank C
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - lookup
     - about 0.8
   * - Level 0, 512 nodes
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - insert engine
     - about 0.7 per bank
   * - Level 1, 256 nodes
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - insert engine
     - under 1
   * - Level 2, 128 nodes
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - insert engine
     - under 1
   * - Level 3, 64 nodes
     - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.0
     - insert engine
     - under 1

Fragment buffer
~~~~~~~~~~~~~~~

A cell is striped over a bank pair, so one read returns all 64 bytes. Cell
``c`` lives in pair ``p = c[10:8]`` at address ``c[7:0]``. Word 0 (bytes 0 to
31) is in bank ``p`` of the north row and word 1 in its south partner, bank
``p + BANKS/2`` (bank ``p + 4``). A pair holds 256 cells, and the 4 pairs
hold 1,024. Cell number 2,047 (``CELL_NONE``) means no cell.

Link memory
~~~~~~~~~~~

Entry ``c`` holds, in bits 10:0, the cell after ``c`` in its run or free list.
When ``c`` ends a run in a free list, bits 21:11 hold the next run's last
cell and bits 29:22 its length in cells. Entries 1,024 to 2,047 and bits
38:30 are not used. We take the 2048x39 macro because it is the only one in
the kit deep enough for 1,024 entries.

Skip-list nodes
~~~~~~~~~~~~~~~

Descriptor ``d`` (0 to 511) is one fragment, or one piece of a split fragment.
Its level-0 node is entry ``d[8:1]`` of level-0 bank ``d[0]``, and its node on
level 1, 2 or 3 is entry ``d[7:0]``, ``d[6:0]`` or ``d[5:0]`` of that level's
memory. Nodes therefore need no pools of their own. Descriptors that share an
entry on a level can't both be on it, so the level drawn for a new descriptor
(one half per level) is capped by the pool at the first level whose entry is
taken. For example, descriptor 37 draws level 2, but descriptor 293 holds
level-1 entry 37, so 37 goes in on level 0 only. The pool hands out a free
descriptor whose level-1, 2 and 3 entries are all free when it has one, and
the lowest free descriptor otherwise. With 400 or more descriptors live, the
lowest free one mostly shares its upper entries with a live node. In a run of
8 datagrams of 60 fragments that way, 24 of 68 nodes drawn for level 3 went
in on level 0 only, some lists kept no upper levels, and their searches
walked 20 to 40 nodes.

The level-0 node fills its 64-bit word exactly (``level0_node_t``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``next_valid``
     - 63
     - A successor exists
   * - ``next``
     - 62:54
     - Successor descriptor
   * - ``start8``
     - 53:41
     - Offset where the node's bytes would begin, in 8-byte units
   * - ``end8``
     - 40:28
     - End of the node's bytes, rounded up to 8 bytes
   * - ``first_cell``
     - 27:17
     - Cell where the node's stored bytes begin
   * - ``last_cell``
     - 16:6
     - Last cell of the run that this node frees, or ``CELL_NONE``
   * - ``header_units``
     - 5:2
     - Header length at offset 0, or 4-byte words to skip in the first cell
       of a split piece
   * - ``level``
     - 1:0
     - Top level of the node

A node on levels 1 to 3 (``level_node_t``) is 23 bits: ``next_valid`` (22),
``next`` (21:13) and ``start8`` (12:0). It fits the 32-bit and 28-bit words of
levels 1 and 3. The kit has no narrower macro of 128 words, so the level-2
word (``level2_node_t``) also carries what a search needs to leave level 2
without reading level 1:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``below_start8``
     - 59:47
     - Offset of the node's level-1 successor
   * - ``next_start8``
     - 46:34
     - Offset of the node's level-2 successor
   * - ``below_known``
     - 33
     - The level-1 successor fields are valid
   * - ``below_valid``
     - 32
     - A level-1 successor exists
   * - ``below``
     - 31:23
     - Level-1 successor descriptor
   * - node
     - 22:0
     - As on levels 1 and 3

A writer that rewrites a level-2 node without knowing its level-1 successor
clears ``below_known``, and a search then reads level 1 as before.

Context word
~~~~~~~~~~~~

A context is 384 bits over three banks at the same address. Banks A and B hold
256 of the key's 288 bits and only change at allocation. Bank C holds the rest
of the key and everything that changes while the datagram is built
(``context_word_t``), in 127 of its 128 bits:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - (spare)
     - 127 to 126
     -
   * - ``spare[0]``
     - 125
     - Context closed, so that a job that reads the word after the
       datagram's completion or discard is dropped as late
   * - ``discard``
     - 124
     - Datagram marked for discard
   * - ``fragments``
     - 123:117
     - Fragments inserted, checked against ``FRAGMENT_LIMIT``
   * - ``arrival``
     - 116:105
     - Tick of the first fragment
   * - ``byte_count``
     - 104:89
     - Payload bytes kept so far
   * - ``total_known``
     - 88
     - The last fragment has been seen
   * - ``total_bytes``
     - 87:72
     - Total payload length. Until the total is known, bit 15 set and bits
       3:0 hold the header units of the first offset-0 fragment, so that the
       65,535-byte limit is checked in either arrival order.
   * - ``head_valid``
     - 71:68
     - One bit per level
   * - ``heads``
     - 67:32
     - First descriptor on each level, 9 bits each
   * - ``key_rest``
     - 31:0
     - Key bits not held in banks A and B

The fold tag, valid, busy, closing and complete flags of every context are
flip-flops in the lookup, so a lookup reads only the ways that can hold its
key. The tag and banks A and B together give the whole key, so the lookup
never reads ``key_rest``. Jobs that are still pending sit in a table of 32
entries beside them, each naming its context.

How a fragment moves
--------------------

1. The extractor finds the key within the first beat for IPv4 and within four
   beats for IPv6. It follows Hop-by-Hop, Routing and Destination Options
   headers to the Fragment header. A packet with no Fragment header in its
   first 128 bytes is unsupported and passes through. Every header is
   reported 3 cycles after the beat that decides it (the first beat for IPv4,
   the fourth or last beat for IPv6), which keeps packets in order.

2. The lookup folds the key to 32 bits and takes a set (one of 64) from it,
   as the port and register specification gives (section Reassembly). Only
   the live ways of the set whose fold tag equals the key's are read from
   banks A and B and compared, all of them, one a cycle (see Lookup under
   Budgets). A new key takes a free way, or, when all four ways are live,
   passes through and enters the refused-key table. The lookup gives at most
   one verdict every 3 cycles. It claims context bank C only for scanner
   reads and allocation writes, and the insert engine has the port in every
   other cycle.

3. Admission is decided at the verdict, within the first four beats, when the
   payload length is known. The fragment needs its cells, a descriptor and a
   place in the 24-job insert queue, and it is dropped whole and counted when
   any of them is missing. The queue also admits a job only while it and the
   search lanes hold fewer than 28 jobs together (section Search). Four
   descriptors are kept back for splits. The block doesn't stall the port in
   operation, and ``s_axis_tready`` is low only around a core reset.

4. The writer holds beats in a 22-beat buffer until the verdict. For a stored
   fragment it strips the IP header and packs the payload from byte 0 of its
   first cell. A fragment at offset 0 keeps its header (IPv6 without the
   Fragment header), and a pass-through packet is written whole. A word that
   holds no byte is not written.

5. The fragment's cells are a run taken from one source that can supply it, so
   they are already linked. After reset, cells that were never used come from
   a counter, which hands them out across the bank pairs in turn (pair first,
   then address). Handed out one pair at a time, they would put a whole
   datagram in one pair, and its gather reads would hold that pair while the
   writer waits to write there. A link that has not been written since
   reset reads as the cell handed out after it, which one flag per cell
   marks, so a run of never-used cells is linked without a write. Once the
   counter runs short, a run comes from the free list with more cells.
   Each list keeps its next cells prefetched, so the two-cycle read of a
   list head doesn't stall the writer. A released run goes back whole on the
   tail of the list with fewer cells in one write, which records the run's
   last cell and length beside the link. Both counts then stay exact, and
   the chase that fills the prefetch need not read the cell before a run's
   last cell.

   The gather's walks and the chases that refill the lists share the link
   memory in alternate cycles, so that neither the egress nor the writer
   waits on the other (see Link memory under Budgets). The gather
   has just walked a run when it frees it, so it gives the run's length with
   its first and last cell. The few runs that were not walked to their end
   (trimmed, discarded or dropped) are counted by a walk of the free list
   before they go back.

6. At the last beat the writer queues the insert job (context, descriptor,
   offset, end, more-fragments flag, first and last cell, header units). The
   engine takes the oldest job that may start: a pass or drop job at any
   time, and an insert job once its context is not busy. Pass-through
   packets therefore keep their arrival order.

7. The insert engine keeps 20 recent contexts in a cache, each with its bank C
   word and the last node on every level. A job that starts at or past its
   cached context's tail goes straight to the shared settle stage, which
   links it after the tails with writes alone, and the next job of that
   context can follow at once. This append path carries fragments that
   arrive in order, which is the common case. Any other job goes to one of
   eight search lanes. A lane reads bank C when the cache misses, searches
   levels 3 to 0 and offers the neighbours it found to the same settle stage,
   which works out the trim and the links. An apply stage then claims the
   levels, writes the nodes and the cache, and passes frees, counts and
   completions on. At most two searches per context are in flight.

8. When the byte count reaches the total and the last fragment has been seen,
   the engine marks the context closing and sends a completion (context,
   level-0 head, total length, version) to the gather queue of 32 jobs.
   Pass-through and discard jobs use the same queue. Completions that come
   faster than the egress wait there while the engine goes on with other
   datagrams' inserts. The word of a completed or discarded context carries
   the closed mark (``spare[0]``), so a job that reads it later is dropped as
   late.

9. The gather walks level 0 and each node's cell chain ahead of its reads. A
   planner turns every node into a segment of stored bytes, and two chain
   lanes walk alternate segments, so one long node never holds up the next.
   A datagram's first read waits until all its nodes are planned, so the
   level-0 walk can't hold up the stream once it has started. It also waits
   while the gather's release queue holds more than 4 releases, so that a
   full queue can't stop the planner inside it (see Link memory under
   Budgets). The gather
   then reads at most one cell a cycle, aligns bytes on 4-byte lanes and
   emits a beat a cycle. A cell of a fragment that keeps more than 32 bytes
   gives at least a beat, so the reads of such a datagram keep up with the
   egress. Shorter fragments give less than a beat a read and can leave gaps
   (see Limits). The gather rewrites the header of the offset-0 fragment
   (IPv4 total length, flags, offset and checksum, IPv6 payload length and
   the Next Header ahead of the removed Fragment header). Up to four datagrams' head cells can be between
   their read and their beat, so the reads of datagrams of 4 beats or more
   follow the last read of the datagram before. It frees each node's run and
   descriptor as soon as the node's last cell is back, and the context after
   the job's last release.

Overlaps and trims
~~~~~~~~~~~~~~~~~~

The search gives the new fragment's level-0 predecessor and successor, and
both arrived earlier. For IPv4 the first arrival is kept, so the new fragment
loses any bytes that they already hold, in whole 8-byte blocks.

The head trim is implicit. The node keeps the fragment's ``start8``,
``first_cell`` and ``header_units``, and the gather emits a node's bytes from
``max(position, start8 * 8)`` to ``min(end8 * 8, total)``, where
``position`` is the number of payload bytes already sent. So a head that the
predecessor already covered is skipped at output, and its cells stay with the
node until the gather frees the node's run. The tail trim sets ``end8`` to
the successor's start. The byte count adds only the bytes kept, so completion
stays exact. Covered cells go back at insert only when no piece of the
fragment is linked in front of them. A duplicate frees all its cells, and a
fragment that is split around a stored one and keeps nothing ahead of it
frees the cells wholly ahead of its remainder. With [1632, 1864) and [1864, 1872) stored, a new
fragment [1640, 1880) in 4 cells keeps only [1872, 1880) and frees its first
3 cells at insert. With [1632, 1864) alone it is head-trimmed and holds all 4
cells until the gather.

For example, with [0, 96) stored, a new fragment [64, 160) is linked with
``start8`` = 8 and ``end8`` = 20 and adds 64 bytes. The gather sends [0, 96)
from the first fragment, then skips 32 bytes of the second and sends
[96, 160).

For IPv6 any overlap marks the context for discard. Its fragments are still
trimmed as for IPv4, so that the marked datagram completes and is freed.

Splits and cell ownership
~~~~~~~~~~~~~~~~~~~~~~~~~

A new IPv4 fragment that covers a stored one whole is split around it. The
earlier piece takes a spare descriptor from the split reserve, and the
remainder keeps the job's descriptor. The remainder stays in the engine and is
inserted next, ahead of the queue, with the context still busy. Its
``first_cell`` is found by walking the run, and its ``header_units`` gives the
4-byte words to skip in that cell.

Each piece frees only its own cells, from its ``first_cell`` to its
``last_cell``. The remainder owns the run from the cell where its bytes begin
to the end, and the earlier piece owns the cells before that, covered bytes
included. A cell shared by the two pieces therefore belongs to the later
piece, which the gather reads last, and an earlier piece that lies wholly in
that cell frees nothing (``CELL_NONE``). A remainder with nothing left after
its trims hands its cells to the earlier piece, whose ``last_cell`` then
covers the whole run, and they are freed after the gather has read them. For
example, with [80, 88) and [88, 128) stored, a new fragment [64, 128) in one
cell splits into [64, 80) and a remainder [88, 128) that is a duplicate. The
one cell then stays with [64, 80) until the gather has read it.

A fragment with nothing left is a duplicate. Its cells and descriptor are
freed by the engine, and it is counted in ``DUPLICATES``.

Completion and discards
~~~~~~~~~~~~~~~~~~~~~~~

A datagram completes when its last fragment has been seen and the bytes kept
equal the total. The engine checks this after every job, a duplicate too,
because a duplicate last fragment can bring the total that completes the
datagram. It is marked for discard instead when:

* an IPv6 fragment overlaps another
* a fragment ends past the total, once the total is known
* a last fragment arrives while a stored fragment ends past its end (a stored
  fragment that merely overlaps it is trimmed or split as usual), or a second
  last fragment gives a different total
* the rewritten datagram would pass 65,535 bytes
* a fragment beyond ``FRAGMENT_LIMIT`` arrives

A marked datagram is still collected at completion or timeout. The gather
walks it the same way, without output, and frees everything. A fragment that
meets a closing or complete context is a late duplicate and is dropped.

Timeouts and refused keys
~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner reads one context's arrival time every 64 cycles, so it visits all
256 contexts in 16,384 cycles. It skips a context that is busy, closing, or
has a job in the pending table. An insert verdict adds an entry for its
context, and the entry leaves when the engine links or drops that job, so the
table covers fragments still being written. An insert that finds the table
full is decided again 3 cycles later. An expired context goes to the
insert engine as a job. The engine issues the discard from its current bank C
word, which may be newer than the copy in the memory, and drops that context
from its cache, as it also does at a completion. A context is freed by its
completion or discard job when none of its jobs is pending. A context that
nothing has been linked into is also freed when the writer drops its last
pending job, so a dropped fragment of a new key leaves no context behind.
The engine sends at most one release a cycle, and a linked release marks the
context at once, so a dropped release in a later cycle never frees a context
that holds a node, and one in an earlier cycle still finds the linked job
pending. Such a context is never in the engine's cache, because only an
insert job or an expiry loads a context there, and the release of an insert
job is never a dropped one, even when the job links nothing (a last fragment
with no payload). Nor does the scanner expire it. While its job is pending
the job table holds it, in the cycle of its last release the scanner skips
it, and after that it is no longer live. A verdict that matches the context
while its free is being decided is taken again 3 cycles later, and a
header that follows one of its key takes the context only while it is live.

A refused key stays in the 16-entry table until the scanner's visit to its
entry, one every 1,024 cycles, finds ``TIMEOUT`` ticks or more since the tick
of its last fragment. When the table is full, the set of the key that could
not be recorded is marked refusing, and each new key of that set passes
through until ``TIMEOUT`` ticks have passed since the tick of the last such
refusal. Either way a datagram leaves
whole or entirely as flagged fragments.

Budgets
-------

Figures marked as estimates come from planning or rest on the typical-only
SRAM views. Measured figures are kept in ``runs/`` and the README.

Throughput
~~~~~~~~~~

200 Gb/s at 1.0 GHz is 200 bits, or 25 bytes, a cycle. The 256-bit bus needs
781 MHz for that rate, and the 1.28 times in hand absorb partly filled cells
and beats. One insert every 4 cycles matches fragments of 100 bytes at line
rate, and that is our design point.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Path
     - Demand at the design point
     - Capacity
   * - Ingress
     - 100 bytes in 4 beats every 4 cycles
     - 1 beat a cycle
   * - Buffer writes
     - 3 word writes every 4 cycles (0.75), and 4 (1.0) for IPv4 fragments
       at offset 0, which keep their header
     - 1 word a cycle, less the reads of its pair that can't give way, whose
       writes are parked (see Bank pairs)
   * - Buffer reads
     - 32 bytes a cycle for the egress beat
     - 64 bytes a cycle (one cell)
   * - Link walk
     - middle cells of a fragment, 64 bytes every 2 cycles at full rate
     - 1 read every 2 cycles for one chain, in walk cycles
   * - Level-0 walk
     - one node per fragment
     - 1 node every 2 cycles
   * - Insert engine
     - 1 job every 4 cycles
     - append with writes only, the next job of the context at once, or a
       search of about 22 to 28 cycles with up to eight in flight

A fragment costs one word write for each started 32 bytes that we store,
never more than the beats it took to arrive. A 100-byte fragment with 80
bytes of payload takes 3 word writes, so most of the design point leaves a
quarter of the write cycles in hand. A first fragment of a 100-byte IPv4
datagram keeps its 20-byte header and takes 4 (64 and 36 bytes in two
cells). A pass-through packet is written whole, and a long fragment arrives
one beat a cycle, so a round of any of these leaves no cycle in hand. A
gather read of the pair that a write wants therefore must not stall the
writer. A read that is far enough ahead of the egress gives way to the write
(see Bank pairs). Otherwise the crossbar parks the write in one of two
256-bit places and writes it in the next cycle that its pair is free, while
later writes go to other pairs. The writer waits only while both parked
words still wait for their pairs.
On the read side a cell gives the aligner up to 64 bytes, so a fragment with
more than 32 bytes of payload supplies at least a beat per read. First and
last cells come from the node, and middle cells from the link walk. The walk
gives one cell per 2 cycles, which is one beat a cycle for full cells. The
level-0 walk gives one node per 2 cycles, so for short fragments it has to run
ahead of the stream, which is why a datagram's first read waits until all
its nodes are planned.

Gather rate
~~~~~~~~~~~

The smallest datagram of the design point is two fragments of 100 bytes or
more. It arrives in 8 cycles (200 bytes at 25 bytes a cycle) and leaves in
5 or 6 beats, one a cycle. For example, an IPv6 datagram of a 104-byte and
a 100-byte fragment is 148 bytes out, and an IPv4 datagram of two 100-byte
fragments is 180 bytes. So the gather has to start a datagram as soon as
the egress has taken the one before, and the start-up of a datagram has to
overlap the previous one's beats.

A datagram takes about 20 cycles from its job to its first beat: a level-0
step of 1 or 2 cycles a node, the 5 planner stages, the 5-cycle read and 3
more cycles for the head cell's checksum. The level-0 walk and the planner
run ahead of the reads, so only the read and the checksum have to be
covered by the ring of returned cells. A head cell's beat can leave 9
cycles after its read is issued, against 6 for other cells, so 9 beats must
be queued ahead of a head read for the egress to stay busy across the
boundary. The ring also gives the lead that lets a read give way to the
writer (see Bank pairs), and holds 112 lanes (14 beats, 7 cells). The unit
interfaces derive the size. The head cell's new length, version and
checksum are held in one of four patch places from its read until its beat
leaves. The ring's 14 beats hold at most four head cells of datagrams of 4
beats or more, so their head reads never wait for an earlier datagram's
beat, and datagrams of 5 and 6 beats follow each other at the egress with
no idle cycle. The head read of a shorter datagram can wait for a place
(see Limits). In a backlog of datagrams of 8 nodes, about every other one
starts a cycle late, because its first read also waits for its nodes to be
planned.

Completions can still come faster than the egress for a while. With 32
datagrams in flight in turn, the round that completes them all gives one
completion per insert, every 4 cycles at the design point, while each
datagram takes its beats at the egress. For 8 fragments of 104 bytes that is
16 beats a datagram, and about 24 datagrams are waiting when the round
ends. The gather queue holds 32 jobs, 8 in the level-0 walk and planner and
24 waiting ahead of them, so the insert engine never waits for the gather
to take these completions.

Bank pairs
~~~~~~~~~~

A gather read takes both banks of a pair for a cycle, and a word write
takes one of them. The read always wins in the crossbar, because its
latency is fixed, and the write waits. Once the gather keeps up with the
egress, its reads come at the egress rate during a backlog, which is also
when fragments arrive fastest. In a round of first fragments of 100-byte
IPv4 datagrams the writer has no cycle in hand, so a write cycle lost to a
read leaves a beat more in its 22-beat buffer until the round ends.
Back-to-back fragments of 100 bytes already hold about 14 beats there while
they wait for their verdicts, which leaves 8. For example, 32 such
datagrams in flight in turn, their last fragments sent first, complete a
datagram every 4 cycles while the writer takes 4 word writes every 4
cycles. The gather then reads 4 cells for each datagram's 6 beats, and
about a quarter of these reads meet the writer's pair.

So a read gives way to the word write that it would meet, as long as it can
still be back before the egress needs it. A word write first enters a port
register in the crossbar and goes to its bank in the next cycle. If a read
of its pair is in the crossbar then, the word is parked in one of two
places and goes to its bank in the next cycle that its pair is not read. A
read issued now reaches the crossbar in the next cycle, so the gather knows
exactly which writes it would meet: the word in the port register if that
word stays there, the writer's word and the parked words. The read waits
while one of them is on its pair and 72 lanes (9 beats) are queued ahead of
it, or 80 lanes (10 beats) for a head read. Without that lead the read goes
first and the write is parked. A read never waits after it is issued, so
its latency stays fixed.

A read of a cell that still has a word in the port register or a parking
place waits whatever its lead, because it would win the pair and return
the cell's old word. The word lands in the cycle after the read holds back,
so the wait is a cycle or two. It happens only when a cell is read right
after it is written, for example a short pass-through packet whose job is
right behind the datagram that the gather is streaming.

Reads without the lead come back to back only when each cell gives a beat
or less, that is for fragments of 32 bytes of payload or less. When such a
datagram's cells all lie on one pair, for example four datagrams whose
one-cell fragments arrived in turn just after reset, the gather reads that
pair in every cycle, and writes for it fill both parking places. The writer
then stops.

A read stops the writer only when, in the cycle that it reaches the
crossbar, both parked words and the word in the port register are all on
its pair. That word is the held word if the read ahead keeps it there,
which it does when both are on one pair, and otherwise the writer's word,
which enters as the held word moves on. So a read would stop the writer
when both parked words are on its pair and either the held word and the
writer's word are both on it too, or the read ahead is on it with one of
them. Once the writer's beat buffer holds 18 of its 22 beats
(``write_urgent``), such a read gives way whatever its lead, and a parked
word lands in its cycle. Any other read without the lead goes, since
waiting would cost the egress a cycle and gain the writer nothing.

Most idle cycles that this leaves in the egress fall in datagrams of short
fragments, as the specification's Limits allows, but some fall in
pass-through packets. A pass-through packet is one node, walked by one lane
a cell every 2 cycles, and each cell gives 2 beats, so its reads have no
lead when nothing was queued ahead of it at the egress. For example, after
a few short packets whose verdicts fall behind, long unsupported packets
arriving back to back keep the writer urgent, and each is read as the one
before leaves. A read of such a packet that finds both parked words on its
pair while the writer's next word is for another pair goes, and the packet
leaves whole. When the writer's next word is on that pair too, the read
gives way and the packet leaves with an idle cycle inside (the bench's
``urgentmisses`` run, outside the sign-off runs).

A lone read other than a head read would be back in time with 6 beats
ahead, but the reads behind it wait too, and a run of small cells gives
less than a beat a read. So we keep the 9 beats of a head read for every
read, and one more beat for a head read that gives way. A read can wait for
both words of a cell, 2 cycles, so a head read that gives way may need 11
beats ahead, and the read itself asks for up to 16 lanes. That is 104 lanes,
and the ring takes whole cells, so 112. With 96 lanes the reads ran too
close to the egress to give way, and the case above overflowed the writer's
buffer.

Link memory
~~~~~~~~~~~

The link memory is one single-port 2048x39 macro and gives one access a
cycle. A fragment whose run has ``n`` cells costs these accesses (``n`` of
2 or more):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Requester
     - Release 1.1
     - Now
   * - Prefetch chase of a list pop
     - ``n`` reads
     - ``n - 1`` reads, at least 1
   * - Links of never-used cells
     - ``n - 1`` writes
     - none (implied until first written)
   * - Gather chain walk
     - ``n - 1`` reads
     - ``n - 2`` reads (``n - 1`` for a node cut at its end or split)
   * - Release append
     - 1 write
     - 1 write
   * - Count walk
     - ``n`` reads, last claim on the port
     - none when the gather walked the run to its end, else ``n - 1``

The chase saves a read per run because the appended word brings the run's
last cell and length, so the run's last cell is pushed without reading the
cell before it. It still reads the last cell's link, which names the next
run. The count walk goes because the release is credited whole.
The gather counts a run's cells as it reads them. When a node's walk ends on
the run's last cell, the release carries the length, and the free list
appends it in the cycle it is offered. A run that the gather did not read to
its end is walked before its append, which costs what the count walk cost
before. The length travels with the release through the gather's release
queue, so it is not lost however far the releases fall behind the reads.

The walk saves the read before a run's last cell in the same way. The
level-0 node holds the run's last cell, so a chain lane steps onto it
without a read when the node's bytes reach it. They do unless the node is
cut: its end was trimmed to its successor's start, it is the piece in front
of a split, or it owns the cells in front of a remainder. When the insert
engine writes a level-0 node it sends the node's mark to the gather, which
keeps one bit per descriptor (512 flip-flops) and reads it with the node in
its level-0 walk. A two-cell node that is not cut therefore needs no walk,
in any datagram. For example, in a datagram of 96 fragments of 100 bytes
whose 94th fragment arrived last and was cut at the 95th, only that node's
last step is a walk read.

At the design point (100-byte IPv4 fragments, one every 4 cycles, ``n = 2``)
release 1.1 asked for 2 + 1 + 1 + 2 = 6 accesses every 4 cycles, 1.5 a
cycle, or 1.25 while never-used cells lasted (1 link write instead of 2
chase reads). Now it asks for 1 + 0 + 1 = 2, 0.5 a cycle. The 4,000-byte
IPv6 fragments of the large-fragment case (one every 160 cycles, ``n`` of 62
or 63) asked for about 62 + 61 + 1 + 62 = 186 accesses, 1.16 a cycle, and
now 61 + 60 + 1 = 122, 0.76 a cycle. For any ``n`` the shortest fragment
that needs ``n`` cells arrives in ``(64 (n - 1) + 28) / 25`` cycles at
200 Gb/s, so the demand of ``2 (n - 1)`` accesses per fragment stays under
50 / 64 = 0.78 a cycle, which it approaches for long runs.

The gather can run ahead of the input while it drains a backlog. It sends
32 bytes a cycle and the headers stay behind, so it takes 100-byte IPv4
fragments (80 bytes of payload) at 0.4 a cycle, 1.6 times their arrival
rate. Its two-cell nodes need no walk, so only the appends of the runs that
it frees ask for 0.4 accesses a cycle, and with the chase of the arriving
fragments (0.25) the port is asked for 0.65 accesses a cycle. The split
walks and the few count walks take what is left.

The chase costs more when the runs on the lists are not about as long as
the runs popped from them. A list of one-cell runs (left by fragments of 64
bytes or less) costs a chase read for every cell, and so does a list of long
runs, because inside a run each cell's link is read to find the next. When
100-byte IPv4 fragments are popped from such lists while a backlog of such
datagrams drains, the chase asks for 0.5 accesses a cycle and the appends
for 0.4, 0.9 in all. Each cut node adds the walk read of its last step. A
datagram in which every node were cut would ask for 0.5 + 0.4 + 0.4 = 1.3,
as any datagram with a cut or split fragment did while the mark was kept
per datagram. The walk comes first, so the appends then fall behind and
their releases wait in the gather's release queue of 48. That queue must
not fill inside a datagram, because a full queue holds retire and the
planner behind it and the egress would run dry.
So the gather starts a packet's reads only while the release queue holds 4
releases or fewer (``RELEASE_START``), and when the appends fall behind, the
idle cycles fall between packets. The packets then leave at the rate that
the port allows. A packet started with 4 releases queued has room for the 8
entries of the retire queue and 36 more releases. Such a drain leaves up to
0.75 releases behind per 100-byte node. In simulation, datagrams of 96 such
fragments with one fragment cut at its end or split leave without an idle
cycle inside, drained from one-cell runs or from long runs (the bench's
``cutruns`` run). With the mark per datagram, three of eight cut datagrams
drained from one-cell runs left with 11 to 32 idle cycles inside. A
datagram in which many nodes are cut still asks for more than the port
gives, so the specification's Limits keep their entry on cut datagrams of
more than 64 fragments.

Latency sets a second limit. A chase step is a dependent read of 2 cycles,
so inside a run one list gives at most one cell every 2 cycles, the writer's
whole demand when a long packet arrives one beat a cycle. A release
therefore goes to the list with fewer cells, and admission, which takes the
larger list, alternates between them, so each chase feeds every other run.
A two-cell run passes in 2 cycles, since the read of its last cell's link
goes out with the push of its first cell.

At its peak the port is asked for exactly one access a cycle. The lane that
feeds the egress walks full cells at one read every 2 cycles, which gives
one beat a cycle. A long packet that arrives one beat a cycle fills a cell
every 2 cycles, and each cell popped from inside a run costs a chase read.
Both are chains of dependent reads of 2 cycles, so neither can use more
than every other cycle, and together they fill the port. With the links of
never-used cells implied, the writer needs the port only for these chase
reads. The other lane's walk ahead, the other list's chase, the appends and
the split and count walks take the cycles that the two chains leave, which
the averages above show to be enough. At 200 Gb/s at most 25 of every 32
cycles carry an ingress beat, and the egress runs at its own rate.

So cycles alternate between walk cycles and chase cycles, and each chain
keeps to its own, since it reads again exactly 2 cycles after its grant:

* Every walk that the gather offers is taken. In a chase cycle, while a
  chase is down to one prefetched cell, ``walk_ready`` is low and the
  gather offers only a walk that the egress needs at once.
* A walk can wait when the ring holds 80 lanes or more, or when it walks
  ahead of the older lane while that lane is still walking. A walk taken
  in cycle t returns at t + 2 and its cell is read at t + 3, so its first
  beat leaves at t + 9, or t + 10 if it waited a cycle. 80 lanes are 10
  beats, which keep the egress busy up to t + 10. Behind a walking older
  lane, the older lane's next cell and the younger lane's first cell are
  read before the walked cell.
* ``walk_ready`` is low for one cycle at most, since a walk cycle follows.
  The exception is a chase cycle taken by a walk that could not wait. The
  next cycle is then a chase cycle too, so that the walk's later reads fall
  in walk cycles and the chase, which lost one read, takes the next.
* Of two chases down to one cell, the list that the writer pops goes first.

The egress therefore loses nothing to the writer. A walk that it needs is
never refused, and any other waits one cycle at most and is still in time.
The chase of the popped list gets every chase cycle once it is down to one
cell. It loses a read only when a walk that could not wait starts a chain
in a chase cycle, which happens at the start of a node while the ring is
short, once per chain at most. The writer covers such losses with the 4
cells prefetched per list, the 4 cells it pops ahead and the room in its
beat buffer. In probes of 6a330f8's RTL with the never-used cells gone, 500
mixed datagrams of 100 to 600-byte fragments at 200 Gb/s with 32 in flight
held at most 17 beats in the writer's buffer of 22, and completions of
2-cell datagrams beside 8,000-byte fragments that arrive one beat a cycle
held 14. About 14 beats already wait there for their verdicts. With the
walk never yielding, the second case filled the buffer and lost a
fragment's beats.

Search
~~~~~~

With one half per level, a search takes about two steps on each of levels 0
to 2 and, on level 3, about one step for every eight fragments already
stored. Each level has its own memory, shared by eight search lanes. A step
(address, read register, compare, next address) takes 2 cycles, so each
level memory has two slots, one in each phase of the step, and the two
level-0 banks count as one level here. A lane holds one slot while it steps
along a level, so a step along a level never waits. A lane that starts on a
level asks for that level's slot in the next cycle's phase, and the level
memories grant each free slot to one asking lane, taken in turn from a
pointer that moves every cycle. A move down takes the slot below in the
lane's own phase when no lane holds it and no start has just been granted
it. Otherwise the lane gives up its slot and asks again as a start, so a
waiting lane blocks no other. Searches of different datagrams in the lanes
hide the dependent read chain as fine-grained round-robin interleaving of
hardware threads does (B. Lavigueur, "Multitraitement et processeurs
configurables sur une plate-forme de haut niveau", section 1.2.3).

Two shortcuts save reads. A level-2 node names its level-1 successor, so a
lane that moves down from level 2 goes straight to that successor, or on to
level 0 when the successor lies past the piece, and a level-2 successor
whose offset already lies past the piece ends the level without a read. A
job whose cached context has its level-3 tail at or before the piece starts
on level 2 at that tail, since no level-3 node follows it. Any apply to the
entry drops the tail from the lane, which then searches from the heads.

A lane holds its job from the handover until its commit is granted. Only a
piece that swallows its successor waits for the apply stage's answer, for its
remainder, a chain walk or a retry. A successor found on an upper level is
past the piece on every level below, so a step that reaches it from its
predecessor is not read again. For a job whose context misses the cache a
lane takes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Handover from the dispatch stage
     - 1
   * - Bank C fetch, grant and read data (cache miss only)
     - 4 to 5
   * - Word check, and the wait for a slot
     - 1 to 2
   * - Search steps, 7 to 9 of them for 8 to 24 fragments stored
     - 14 to 18
   * - Settle offer and grant
     - 1 to 2

That is 21 to 28 cycles, the figure of the throughput table, before any wait
for a slot. One insert every 4 cycles therefore needs six to seven searches
in flight, and we run eight lanes. With one search per datagram, a datagram
whose out-of-order fragments come every 32 cycles falls behind once its
searches grow past that, so a second job of a context may search beside the
first, also once the datagram's total is known. It offers its piece only
once the first job has been applied. A read of the lane is fresh when none
of that apply's writes is left in the level write queues as it is issued
(the entry's ``tag_pending`` is low), so the node it returns already shows
the apply. The second job searches again only in these cases:

- The apply linked its piece right after a level-0 predecessor, or rewrote
  a level-0 successor, that the lane found on a read that was not fresh.
- The apply linked its piece at the head of level 0, and the lane found no
  level-0 predecessor.
- A second apply came.
- The search reached the new node on a read that was not fresh. The pointer
  to the new node can land before the node itself.

An apply that changed only an upper level around the piece leaves its
level-0 neighbours as they were, so the piece keeps them and goes in on
level 0 alone. The engine then draws it level 0 and leaves the entry's
upper tails as they are, since the upper predecessors that the lane found
may be out of date. For example, the second job's piece at offset 1,456
found node A (offset 1,120) as its level-2 predecessor and node B (offset
1,400) on level 0. The first job's piece at offset 1,232 then goes in on
levels 0 to 2 right after A. Level 0 around 1,456 has not changed, so the
second piece goes in after B, on level 0 only.

When the first job completes the datagram, the second stops and is dropped
as late, and the entry is freed by whichever of the two retires last. Only
an expiry, and a job whose word comes from bank C, keep a context to
themselves. In the insert unit bench, with ideal neighbours, on seeds 1 to
8 (the earlier engine, with lanes tied to a phase and one search per
datagram, at seed 1):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Traffic (cycles per insert)
     - Earlier engine
     - Level slots
   * - 24 IPv6 datagrams of 15 shuffled fragments in flight, picked at random
     - 3.60
     - 3.22 to 3.43
   * - 32 datagrams of 4 to 24 fragments in flight in turn, in order
     - 3.22
     - 3.07 to 3.23
   * - The same, a third of them shuffled and picked at random
     - 2.98
     - 2.94 to 3.04

The bench's ``longlists`` run sends seven or eight IPv6 datagrams of 60
shuffled 104-byte fragments in turn at 200 Gb/s, so that one datagram's
fragments come 29 to 33 cycles apart while its list grows to 60 nodes. It
holds two orders with up to two datagrams a set, and, each from a core
reset with every datagram in a set of its own, two fixed orders and five
random ones. The run ``longmisses`` holds two more random orders of seven
datagrams, which lost 4 and 15 fragments as ``DROP_QUEUE_FULL`` while the
second job searched again after every older apply near its piece (design
review, row P5). None of these loses a fragment. Nor does any of 600 random
orders of that kind (300 of seven datagrams and 300 of eight, the two of
``longmisses`` among them). The jobs queued and in the lanes peak at 25 of
the 28 that admission allows in the second order of ``longmisses``, and at
20 or fewer in every other order. In the four orders that lost fragments
before, the longest jobs take 60 to 96 cycles in their lane with 6 to 23
reads of 2 cycles each, so much of that time is a wait for a level slot.
The insert unit bench's ``rate_long`` is 4.9 to 5.1 cycles
per insert, because its descriptors come from the bench's own model and not
from the pool, and its completions wait on the bench's gather.

Every step is one read of one level
memory, and the lanes' reads come before the gather's level-0 reads and the
queued node writes. In the bench run of shuffled datagrams in flight in turn
at 200 Gb/s, an insert costs on each level-0 bank about 1.1 lane reads, 0.5
gather reads and 0.9 writes, and on level 1 about 1.5 lane reads and 0.6
writes. At one insert every 4 cycles that keeps each of these ports 0.5 to
0.65 busy, so the writes and the gather get the cycles that the lanes leave.

A job goes to the lowest idle lane, so the upper lanes work only while the
ones below are busy, and light traffic never reaches them. The bench's
``searches`` test therefore busies lanes 0 to 3, and holds a search in lane
4 to the cycles that it takes on the design, then a search from level 3
(which runs in lane 4 too, since lanes are freed at their commit), and
then, with lanes 0 to 5 busy, two searches in lane 6. Three more cases
cover the shortcuts and restarts above: a covering fragment split in lane
4, whose rest starts its search in the cycle its first piece's writes have
landed, a hole searched in lane 2 whose level-2 walk ends at a successor
known by its offset, and two holes of one datagram searched side by side
in lanes 5 and 6, where the first apply leaves the second search valid. In
the first of these, lanes 3 and 4 ask for level 3 in the same cycle, and
the pointer of the level memories decides which starts first. A lane that
starts its first read late, commits late, reads a node it could skip or
searches again without cause fails it. The limits are one cycle over the
design's own, not figures of the specification. Because the level of each
new node is drawn from a free-running LFSR, a change of timing in one case
also reshapes the lists of the later ones, whose latencies then move too.

With eight lanes, a full queue of 24 and a job in every lane would leave more
jobs pending than the lookup's table of 32 holds, and the lookup would then
hold back its verdicts instead of dropping a fragment for a full queue. So
the engine counts the jobs admitted and not yet taken together with the jobs
in the lanes, and lowers ``queue_space`` when they reach 28, as many as four
lanes and a full queue held. The counts come from flops a cycle late, which
the jobs in the lookup and dispatch stages cover.

A job whose context is not among the 20 in the cache can't take the append
path. It reads bank C and takes a full search. The workload's 32 datagrams
in flight round robin rarely all have a job waiting at once, so the cache
of 20 holds the interval at 3.977 cycles per insert against the goal of 4
in the workload run (see Limits).

Lookup
~~~~~~

Each context keeps a 27-bit tag in flip-flops: its key's version and bits
31:6 of the key's fold. With the set, which is the context's address, the tag
gives the whole fold. A header's candidates are the live ways of its set whose
tag equals its own, and it reads every one of them. Random keys share a fold
once in 2^26, but a sender can choose keys that do, for example IPv4 keys
whose identification and destination bits 23:8 change by the same value, so
a header can have four candidates.

An IPv4 key lies whole in bank A, and bank B holds a copy of it. For IPv6,
bank A holds the source and bank B the destination address. The
identification is the fold XOR the eight address words, so an IPv6
candidate with equal addresses and an equal tag holds the same key, and
bank C is never read for a key compare.

A header goes through these steps, each a cycle unless noted:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Work
   * - Probe
     - The header's set, tag and a one-hot copy of the set are registered.
   * - Match
     - The set's flags and tags are selected and compared, and the first
       read of the candidates is sent, unless the header ahead still has
       reads to send.
   * - Reads
     - One cycle for each IPv6 candidate (banks A and B at one address) and
       one for each two IPv4 candidates (the lowest from bank A, the highest
       from bank B).
   * - Compare
     - The read data of each read is compared in the next cycle and marks
       its way found.
   * - Check
     - In the cycle after the last read, the set's flags, the cell counts
       and the refused-key table are registered.
   * - Verdict
     - The decision, at least 3 cycles after the one before.

The header behind is probed as soon as at most one header ahead of it is
undecided when it is matched, so it can be probed in the cycle that the
oldest is decided. Its match then sees every change but the allocation of
that decision, whose way is added to its candidates from the verdict's
registers. Its reads follow those of the header ahead with no cycle between.
A header whose key equals that of the header ahead takes the context that
one found or allocated, and ignores its own read of a way that the header
ahead allocated after its match, since that way's key may have changed
under the read.

An allocation writes banks A and B together, 2 cycles after its verdict,
and the reads of the header behind wait a cycle for it. A header with four
candidates finds its set full, so its own reads and write never pass 4
cycles. For example, with four IPv6 keys K0 to K3 of one fold in ways 0 to 3
and their headers in turn back to back, K2 is matched in cycle 0, reads ways
0 to 3 in cycles 1 to 4 and is decided in cycle 6. K3, matched in cycle 1,
reads in cycles 5 to 8 and is decided in cycle 10. K0 is probed in cycle 6,
reads in cycles 9 to 12 and is decided in cycle 14. The key banks take, per
header:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Header
     - Cycles of banks A and B
     - Verdict interval
   * - IPv4, 1 or 2 candidates
     - 1, and 1 more for an allocation
     - 3
   * - IPv4, 3 or 4 candidates
     - 2, and 1 more for an allocation
     - 3
   * - IPv6, ``n`` candidates
     - ``n``, and 1 more for an allocation (``n`` of 3 or less)
     - 3, or 4 for four candidates
   * - No candidate, or not looked up
     - none, and 1 for an allocation
     - 3

While headers wait, the banks go from one header's reads to the next with
no idle cycle, so over a run of headers the verdicts come at the larger of 3
cycles and the table's bank cycles, 3 for IPv4 and 4 for IPv6 at worst. The
write of an allocation falls among the reads of the header behind. An IPv6
header with four candidates that follows an allocation therefore takes 5
cycles, and the allocating header ahead of it, with three candidates at
most, took 3. At the design point an IPv4 header comes every 4 cycles
and an IPv6 header of 104 bytes every 4.16, so the lookup keeps up whatever
the keys. The header queue of 4 holds an IPv6 header followed a cycle later
by an IPv4 one. The lookup unit bench sends 64 keys, four of one fold in
each of 16 sets, at one IPv4 header every 3 cycles, one IPv6 header every 4
and in a random mix at 200 Gb/s, and none is lost.

Bank C serves the lookup for one scanner read every 64 cycles and one write
for each new context. In the workload run the lookup claimed 302 of its
9,764 cycles (a probe of this design), and the insert engine had every other
cycle.

The tags take 6,912 flip-flops. Unit synthesis at the slow corner
(estimate, without placement) puts the lookup at 48,610 cells and 15,617
flip-flops, with 201.3 ps of slack at 1,000 ps. The match selects the tags
through the registered one-hot select of the set, and its first read enters
the bank addresses through one select. The compare of the banks' read data
enters the found flip-flops through one select of the header's place.

Gather read latency
~~~~~~~~~~~~~~~~~~~

The bound is 8 cycles from issue to the output-side register, for every bank.
Our path is 4 cycles (``GATHER_LATENCY``), and all banks get the same depth:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 0
     - Read request issued by the gather
   * - 1
     - Station flop in the bank pair's channel
   * - 2
     - SRAM address and enable taken by both banks of the pair
   * - 3
     - Channel register after the read mux (512 bits)
   * - 4
     - Output-side register after the mux of the two channel registers, in
       the east zone

The 4 cycles of margin leave room for another station if the routed design
needs one, as long as all banks get it.

Level step
~~~~~~~~~~

The bound is 2 cycles from read address to next address. On each level the
address goes into the memory at edge 0, the node is taken by a read register
at edge 1, and the offset compare and next-address select reach the memory's
address pins by edge 2. The compare is 13 bits wide, and about 700 ps of the
second cycle are left at SS (estimate). The loop only closes if each level's
memory sits beside its compare logic, so they are placed together.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The 17 macros have 2,893 input pins besides their clocks (266 on each bank).
With their clocks arriving with the flip-flops, the 50 ps hold plus 8 ps
uncertainty at FF would take about five buffers per pin, some 14,500 cells.
We tap the SRAM clocks from the tree about 60 ps ahead of the flip-flops
instead, and keep each SRAM input path short, starting from a flop beside the
macro. The clock-to-output of that flop then covers the hold. The setup paths
into the macros lose those 60 ps, and the paths out of them gain the same.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``axil_clk``
     - ``s_axil_aclk``
     - 2.0 ns, rising with every other ``clk`` rising edge
     - 10 ns

Both clocks come from the chip's core root, and ``axil_clk`` is divided from
it synchronously. Nothing in the block is asynchronous. Paths between the two
clocks are timed like any other, and there are no synchronizers. The settings
live in the register domain and the core reads them directly. The counters
live in the core domain and the AXI4-Lite side reads them directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Shortest pulse
     - Domain out of reset
   * - ``rst_n``
     - core (``clk``)
     - 4 cycles (4 ns)
     - 3 cycles after the pin rises
   * - ``s_axil_aresetn``
     - register (``axil_clk``)
     - 4 cycles (8 ns)
     - 3 cycles after the pin rises

Both resets are synchronous and active low. Each is taken by a register at
its pin and spread through a registered tree (``fru_reset_pipe``). What each
reset alone does, and what the ports show meanwhile, is in the port and
register specification (section Clocks and resets).

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 100 MHz). Scan is full scan over 8 balanced chains, on ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]``. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow replaces each flop by its scan twin and
stitches the chains by placement, west to east. A chain runs through its core
flops first and then its register-domain flops, behind a lock-up latch. Each
``scan_out`` is gated by ``scan_en``, so in ``func`` no register reaches it.
Clock gates are ICG cells with their test enable on ``scan_en``, and the SRAM
wrapper holds the chip enable off while ``scan_en`` is high.

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 8 12 12 26

   * - Edge
     - Interface
     - Clock
     - Pins
     - Input budget
     - Output budget
     - Left in the cycle after uncertainty
   * - West
     - Ingress AXI4-Stream (``s_axis_*``)
     - ``clk``
     - 292
     - 400 ps
     - 400 ps (``tready``)
     - 570 ps
   * - East
     - Egress AXI4-Stream (``m_axis_*``)
     - ``clk``
     - 293
     - 500 ps (``tready``)
     - 500 ps
     - 470 ps
   * - North
     - AXI4-Lite (``s_axil_*``)
     - ``axil_clk``
     - 108
     - 900 ps
     - 900 ps
     - 1,070 ps
   * - North
     - Scan (``scan_*``)
     - ``clk``
     - 17
     - 900 ps
     - 900 ps
     - 70 ps in ``func``, 9,070 ps in ``shift``
   * - North
     - Core reset (``rst_n``)
     - ``clk``
     - 1
     - 500 ps in ``func``, 900 ps in ``shift``
     -
     - 470 ps in ``func``
   * - North
     - ``clk``
     -
     - 1
     -
     -
     -

Budgets count from the mean clock arrival at the registers. Port drivers are
``BUFx4_ASAP7_75t_L`` and output loads are 10 fF. Every stream port is
registered at the edge. ``s_axis_tready`` is the AND of two registers: the flop
that samples ``rst_n``, with no gate in front of it, and the reset pipeline's
ready flop, so that it falls in the first cycle after ``rst_n`` is sampled low.

The north pins on ``clk`` have almost nothing left in ``func``. The
``scan_out`` pins are gated by ``scan_en``, so no ``func`` path reaches them.
``scan_en`` is held at 0 in ``func``, and ``scan_in`` feeds only the scan
inputs of the first flops of the chains. The ``shift`` mode's SDC leaves
``scan_en`` free, so its paths to the SE pins, the clock gates' test
enables, the SRAM enable gating and the ``scan_out`` gates are timed there,
at 10 ns on the north edge's 900 ps. ``rst_n`` is a registered reset
from the port slice's reset distribution, one partition away like the
egress, so it has 500 ps in ``func`` and 470 ps is left for the input wire
and its first reset flop. Its hold is met with delay cells at that flop.

Floorplan
---------

::

                    north: s_axil_*, scan_*, clk, rst_n
   +---------------+---------------------------------+------------------+
   | ctx A  ctx B  |  B0 >|ch|< B1     B2 >|ch|< B3  | L1      L0   e   |
   |               |                                 | L2      L0   g   |
   |               | ------------------------------- | L3  search   r   |
   | extract       |  write path east --->           | insert  link e   |
   | lookup        |  stations    read paths east -> | gather  mem  s   |
   | writer        | ------------------------------- |         mem  s   |
   | ctx C         |  B4 >|ch|< B5     B6 >|ch|< B7  |         mem      |
   +---------------+---------------------------------+------------------+
   west: s_axis_*                                          east: m_axis_*

Outline
~~~~~~~

The floorplan step sizes the core from the synthesized area, macros and scan
flops included, at 50% starting utilization and about 1.5:1
(``CORE_UTILIZATION`` and ``CORE_ASPECT`` in ``flow/settings.mk``). It prints
the area and the core that it takes. Until RTL freeze the outline follows
each synthesis, and at freeze it is fixed by setting ``CORE_WIDTH`` and
``CORE_HEIGHT``. The core of each floorplan run is recorded in ``runs/``.
The frozen netlist has 64,319 um2 of cells and macros, which gives a core
of 439.27 x 292.85 um and, with 2.16 um of margin on every side, a die of
443.59 x 297.17 um. Those sizes are now set.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
     - Source
   * - 8 buffer banks
     - 22,344
     - macro LEF
   * - Link, context and level memories
     - 9,805
     - macro LEF
   * - All 17 macros
     - 32,149
     -

For example, the 67,567 um\ :sup:`2` of the first synthesis at 8 banks,
before scan flops, would need a core of 135,134 um\ :sup:`2`, about
450 x 300 um. Scan flops are larger than the flops they replace, so the
flow's core comes out larger than that.

The macros and their channels also set a floor. Across the core we need the
west zone (two context banks, their 10 um channel and a 10 um strip of west
logic, 53.4 um), the four banks of a row with their two channels and a 4 um
gap between (185.0 um), a 4 um gap, the east zone (level 1 to 3 column, 14 um
search channel and level 0, 47.4 um) and a 10 um strip for the egress
registers, 299.9 um in all. The height is set by the east column, where two
level-0 banks stand over the link memory (262.6 um with halos). Macro
placement stops with an error on a core below either figure. The width left
over is shared out evenly west of, between and east of the two channels.

Banks and channels
~~~~~~~~~~~~~~~~~~

The banks stand in a north row (banks 0 to 3) and a south row (banks 4 to 7),
and bank ``b`` of the north row sits over its partner ``b + 4``. Every fakeram
has its pins on its left edge on M4, with data out in the lower half. Banks
face each other in twos across a vertical channel (banks 0 and 1 across
channel 0, banks 2 and 3 across channel 1, and their partners below). The
left bank of each two is mirrored, so both face the channel, and the south
row is flipped so its data outputs also face the middle band. Each channel
serves four banks (two bank pairs) and holds their station flops, the read
mux and the 512-bit channel register. The middle band carries the write
path, with the crossbar's port register, east from the writer and the two
channel read paths east to the gather. Bank rows sit flush with the core
edge, because a short row beside a macro gets no taps.

Zones
~~~~~

The west zone holds context banks A and B at the north-west corner, facing
each other, and bank C at the south-west corner, with the extractor, lookup
and writer between them. The east zone holds the level memories at the
north-east, level 0 against the egress strip and levels 1 to 3 opposite it,
facing the search stages between. The link memory sits at the south-east with
the gather's chain walk and the free-list heads. Scripts find macros and pins
by query, not by instance lists.

Pins
~~~~

The ingress pins are on the west edge and the egress pins on the east edge,
both on M4 and within the middle band, next to their port registers. The
AXI4-Lite, scan, clock and reset pins are on the north edge on M5, the two
clock pins at its middle, above the roots of their trees.

Routing and the reserved M7 bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7, and clocks M4 to M7. The chip reserves a third of the
M7 tracks for its own buses. We give them up as vertical bands, the first 32
tracks of every 96 on the kit's M7 grid (pitch 64 nm, first track 16 nm from
the die origin), counted from the die origin. A band is 2.048 um wide and
repeats every 6.144 um. The block's routing and via pads are blocked there,
and the LEF leaves the bands free of obstructions, so that the chip's router
can use them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Rails along the standard-cell rows
   * - M5
     - Straps of 0.216 um in VDD and VSS pairs, one pair a band period
       (6.144 um), in the free part of each period. They also reach the
       macros' M4 supply pins.
   * - M6
     - Straps of 0.288 um in pairs every 5.4 um
   * - M7
     - No straps, only the via stacks from M5 to M8, outside the bands
   * - M8
     - Straps of 1.6 um, one of each net every 10.8 um, between the M6 pairs
   * - M9
     - Straps of 1.6 um, one of each net every 12.288 um (two band periods).
       Every M9 strap is a pin of the block over its whole length, which is
       how the chip's grid will join it.

Static IR drop is held to 3% per rail (21 mV at 0.7 V) with the SRAM powers
of the specification (4.0 mW per 256x256, 2.5 mW for the 2048x39, 2.0 mW per
256x128, 1.0 mW for each other macro, 45.5 mW in all), which come on top of
the power that the macros' Liberty gives.

The sizes follow from the power of run 015: 167.4 mW at TT on the workload,
239 mA on each rail at 0.7 V. The macros draw 94.2 mW (135 mA) of it and the
cells 73.2 mW (105 mA). Spread over the core outside the macros, about
96,000 um\ :sup:`2`, the cells draw 1.1 uA/um\ :sup:`2`. Sign-off takes M8
and M9 at 0.4 ohm a square, the same as M7, so a 1.6 um strap has 0.25
ohm/um, and a 0.216 um M5 strap has 2.14 ohm/um.

For the cells the grid is a ladder of short spans, and a uniform load gives
little drop on any of them. A strip of length 2L that collects a current i
per um and is fed at both ends drops i r L\ :sup:`2` / 2:

.. list-table::
   :header-rows: 1

   * - Span
     - Resistance
     - Current
     - Drop
   * - M8 between M9 straps (L = 6.1 um)
     - 0.25 ohm/um
     - 12 uA/um (a 10.8 um band)
     - 0.06 mV
   * - M5 between M8 straps (L = 5.4 um)
     - 2.14 ohm/um
     - 6.8 uA/um (a 6.144 um band)
     - 0.21 mV
   * - M2 rail between M5 straps (L = 3.1 um)
     - 46 ohm/um
     - 0.6 uA/um (two rows' halves)
     - 0.13 mV
   * - M5 to M8 stack (24 cuts each of V5, V6, V7)
     - 1.2 ohm
     - 73 uA (6.144 x 10.8 um)
     - 0.09 mV

Real loads are not uniform, and the solver finds the worst cells at about
5 mV, beside the clock taps and the memories, whose current raises the grid
around them. The memories set the drop. The solver feeds a memory at the
middle of each of its M4 supply pins, so the level-3 memory (fakeram7_64x28,
14.6 x 6.0 um, 3.82 mW or 5.5 mA) puts 0.68 mA into each of its eight 0.096
um pins. Its path on VDD:

.. list-table::
   :header-rows: 1

   * - Step
     - Resistance
     - Current
     - Drop
   * - M4 pin, 2.2 and 4.0 um to the two VDD straps in parallel
     - 7.1 ohm
     - 0.68 mA
     - 4.8 mV
   * - V4, two cuts
     - 5.9 ohm
     - 0.44 mA
     - 2.6 mV
   * - Four M5 to M8 stacks
     - 0.3 ohm
     - 5.5 mA
     - 1.6 mV

These steps give 9.0 mV. Sign-off reads 13.7 mV (1.96%) on VDD with this
grid on run 015's database, so the M5 and M6 mesh from the memory to the
VDD M8 straps 5.4 um above and below it, and M8 on to the M9 straps, take
the other 4.7 mV. VSS reads 9.7 mV (1.38%), since its M8 strap runs over
the memory (runs/016). The first two
steps, 7.4 mV, stay as long as no M5 strap crosses the middle of the
memory. With the former grid (M5 straps of 0.12 um, one M8 strap of
each net every 21.6 um and one M9 strap every 24.576 um) the nearest VDD M8
strap was 10 um away, and the memory read 29.3 mV (4.19%).

Implementation flow
-------------------

The flow is our own Tcl on OpenROAD, one script per stage in ``flow/``, with
the ORFS Yosys scripts for synthesis. Each stage reads the database of the
one before and writes its own, so a stage can be rerun alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Synthesis
     - ``synth.tcl`` (ORFS synthesis)
     - ``1_synth.v``
   * - Floorplan, scan flops, macros, pins, bands, grid
     - ``floorplan.tcl``
     - ``2_floorplan.odb``
   * - Global placement, scan chains
     - ``global_place.tcl``
     - ``3_global_place.odb``
   * - Electrical repair
     - ``repair_design.tcl``
     - ``3_repaired.odb``
   * - Setup repair
     - ``repair_timing.tcl``
     - ``3_resized.odb``
   * - Legal placement
     - ``detail_place.tcl``
     - ``3_place.odb``
   * - Clock trees and repair after them
     - ``cts.tcl``
     - ``4_cts.odb``
   * - Global routing
     - ``global_route.tcl``
     - ``5_global_route.odb``
   * - Fill and detailed routing
     - ``detail_route.tcl``
     - ``5_route.odb``
   * - Final database, extraction, timing, stream-out
     - ``final.tcl``
     - ``6_final.odb``, ``6_final.gds``
   * - Hand-off views
     - ``abstract.tcl``, ``timing_model.tcl``, ``write_constraints.tcl``
     - ``build/handoff/``

Synthesis
~~~~~~~~~

ABC maps for delay at the slow corner with all three threshold flavours, but
without its buffering pass. That pass sizes buffer trees with no idea of the
wires, and on our wide selects it built long chains (20 ``BUFx2`` in series
on a select with about 200 loads). High-fanout nets therefore leave
synthesis unbuffered and are buffered after global placement, where their
loads have places. The size check counts cells without buffers and ties,
and the synthesis step prints that count.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Global placement is driven by wirelength and routability. Timing-driven
placement repairs the whole netlist in each of its passes, which took more
than 45 minutes at 260,000 cells. After global placement, any buffer left in
the netlist is removed, every port gets a buffer, and ``repair_design`` fixes
slew, capacitance and fanout on placement parasitics. ``repair_timing``
then works on the worst setup paths for a fixed number of iterations
(``SETUP_REPAIR_ITERATIONS``), and detailed placement makes the result
legal. Hold is left until the clock trees exist.

Clock trees
~~~~~~~~~~~

Run 015's tree had 752 to 868 ps of insertion at SS and about 14,000 buffers.
Reading its paths showed where the depth came from. The ``clk`` pin sat near
the north-east corner, and the unbuffered wire from it to the tree's root in
the middle of the die cost about 200 ps. The tree builder put the 816 clock
gates on a tree of their own and built a second tree below each gate, up to
four levels deep for the gates whose registers spread over the die (the
insert engine's apply gate clocks 875 registers over 190 x 100 um). It then
added chains of up to eleven delay buffers at the roots to balance the
gated registers against the free ones. The tree is now built to this plan.

Root
  ``clk`` and ``s_axil_aclk`` sit at the middle of the north edge, right
  above the root of each tree. The root buffer is a BUFx16f.

Gates at their registers
  Each clock gate is split into copies that each drive at most 16 registers
  lying within 30 um (width plus height), placed at the middle of their
  registers (``CTS_GATE_SINKS``, ``CTS_GATE_SPAN``). The 816 gates become
  about 4,500 ICGx4 cells. No tree is built below a gate, so a gated
  register is one gate delay behind a free one. The copies share the gate's
  enable and test enable, so the logic is unchanged.

One tree per clock
  The tree builder sees the gates and the free registers as sinks of one
  tree (``-no_insertion_delay``, with only the two port nets listed), with
  sink clustering and SLVT buffers from BUFx4 to BUFx16f. Clock wires are
  estimated on M5 (19 ohm/um, where the platform's default for clocks is
  about 51).

Long last-level nets
  The builder's last level of nets drives the leaf buffers, up to 20 of
  them over 90 um. On run 018's placement the latest registers sat behind
  leaves at the far end of such nets, where the wire to the leaf took up
  to 27 ps at SS against 5 ps for most. Distance from the root did not
  matter, since every register is eleven cells deep. A net whose wire to a
  tree cell takes more than 10 ps (``CTS_SPLIT_WIRE``) gets a copy of its
  driver at the far half of its loads, fed from the same input. On run
  018's placement 13 nets were split, and the latest register came 13 ps
  earlier.

Balance points
  Free registers arrive about one gate delay (25 to 30 ps at SS) ahead of
  the gated ones. Each branch whose latest register is early by at least a
  step against the 99th percentile of all arrivals gets a chain of buffers
  at its input, from the root down, so that a delay serves a whole branch
  where it can. A chain is rounded down from the delay that its buffer
  takes at SS driving one clock pin: 31 ps for the BUFx4_L of the first
  round, 20 ps for the BUFx3 of the two rounds that follow. Registers that
  share a net with gates first get a BUFx16f of their own (counted as
  24 ps), so that no chain buffer drives a group of registers. Counted at
  22 ps, run 018's chains pushed the latest registers 19 ps past the
  latest arrival before balancing, since a BUFx4_L takes 28 to 31 ps into
  one pin and 40 to 56 ps into five registers or more.

SRAM taps
  The SRAM clock pins are taken off their nets before the trees are built,
  so the tree builder doesn't balance them with the flops. After balancing,
  each SRAM gets a chain of BUFx16f from a point of its tree to its clock
  pin, one buffer beside the tree cell, one beside the pin, and one every
  50 um between them. The point is the tree net whose arrival plus the
  chain comes nearest 60 ps (``SRAM_CLOCK_LEAD``) ahead of the flops' mean
  at FF. The port net counts as a point too, beside the root buffer, since
  the lookup SRAMs in the west corners lie 340 to 360 um from the root and
  can't lead by 40 ps from any later point. The three taps hung there add
  7 fF to the ``clk`` pin and make every register about 18 ps later at SS.
  A tap that comes out late is built again from an earlier point, and one
  that comes out early gets delay buffers beside its pin. The lead is
  measured as our check measures it, from early arrivals at FF, with the
  flops' mean taken again after every change. The lead covers the 50 ps
  hold of the SRAM inputs and the 8 ps hold uncertainty at FF, as derived
  under "Hold at the SRAM inputs".

  Run 018 placed a tap's first buffer up to 50 um out on the tree net, and
  eight such wires on the root net made every flop 53 ps later at SS. Its
  taps were aimed at the flops' mean from before they were built, so they
  led by 30 ps more than aimed. The first buffer's pin still loads the
  tree net. Two more fine balance rounds follow the taps, and the taps are
  then padded again for the later flops.

The own clock-tree check holds the skew at SS and FF to 50 ps and every SRAM
clock 40 to 80 ps ahead of the flops' mean at FF, and reports the insertion
and the buffer count of each clock. On run 018's placement the stage gives
a skew of 28.2 ps at SS and 17.9 ps at FF, insertion of 423.1 to 451.3 ps
at SS (436.4 ps on average), 7,428 tree buffers on ``clk``, and SRAM leads
of 47.4 to 67.2 ps (runs/019).

The ``axil_clk`` tree holds under 200 flops against some 53,000 on
``clk``, so its insertion delay is much shorter. Both clocks come from the
chip's core root, so buffers are added at the ``s_axil_aclk`` root until the
two mean arrivals are within 15 ps (``CTS_ROOT_STEP``). Paths between the
domains then see only the skew of the trees. Port budgets count from the
mean arrival at the registers, so the registers at the ports are hung on
taps of their own where their arrival is more than 15 ps from the mean, and
the SDC is read again once the trees are built. Setup and hold are then
repaired at both corners, and the placement is legalized again.

The reset input
  ``rst_n`` was first budgeted like the north edge's ports, 900 ps of the
  1.0 ns ``clk`` cycle, counted from the mean arrival. Its input delay
  takes the clock latency of the reference register, and OpenSTA credits
  no common clock path to an input delay, so the early-to-late spread of
  that register's latency and of the first reset stage's both come out of
  the window. With 30 ps of setup and 8 ps of hold uncertainty, about 28 ps
  of setup and 4 ps of hold time and 5% derates, the window closed once
  each latency spread by more than about 13 ps, that is above about 100 ps
  of insertion at SS. Release 1.0 missed setup by 58.7 ps and hold by
  35.3 ps there (design review, row L1). The budget is now 500 ps in
  ``func``, so setup has about 400 ps in hand and the hold repair can add
  the delay that the hold check needs. ``shift`` keeps 900 ps at 10 ns.

Global routing
~~~~~~~~~~~~~~

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with a
quarter of each layer's capacity held back for the detailed router. The
reserved M7 bands are routing obstructions from the floorplan on, so the
global router leaves them empty.

Detailed routing
~~~~~~~~~~~~~~~~

Decap and filler cells fill every free site before detailed routing, widest
first (``DECAP_CELLS``, then ``FILL_CELLS``). The router then keeps its wires
clear of the decaps' M1 shapes, which it would not do for decaps dropped in
afterwards. Antenna repair runs on the global routes first, with five
iterations and a 30% margin on the ratio. The kit's technology LEF has no
antenna rules and the library has no diode cell, so today it finds nothing,
and ``check_antennas`` after routing reports zero.

The router uses the layers of the global route (M2 to M7) and the session's
threads (``NUM_CORES``). The band obstructions are still in the database, so
no wire or via pad lands in a reserved M7 band. The stage prints the
router's remaining markers and stops on any signal net that has no wire.
Markers are judged by sign-off, not here.

Post-route ECO
~~~~~~~~~~~~~~

The last repair runs on the routed database, because slew and hold are
only known on its extracted parasitics. Placement estimates put the slew
of the worst nets at a third to four fifths of the routed value, so no
earlier repair sees them. The stage has three sessions. The first extracts
the routed database and writes only the SPEF, since extraction drops the
router's patches from the wires in memory. The second reads that SPEF at
both corners and repairs: one tie cell beside each constant input, buffers
at groups of at most 16 loads on each net over the slew limit, then
``repair_design`` and setup and hold repair. Only new and resized cells are
legalised, with every other cell locked, and the nets on them get new
global routes. The third session destroys every signal wire and routes all
nets again from their guides, because routing only the touched nets left
shorts beside the new cells that the router would not clear (runs/018).

Redrawing every wire moves slack by some picoseconds, so the repair works
to 30 ps of setup and to 90% of the slew limit (run 020 moved paths by up
to 24 ps after a repair to zero). Hold keeps the flow's 10 ps margin. In
run 021 the slew margin left no miss after the route, but setup repair
brought few of the paths within the margin up to it, and one path from
``m_axis_tready`` ended 7.9 ps short.

A fourth session then swaps threshold on what is still short. Every path
within 10 ps of setup at SS gets the LVT and RVT cells of its data part
swapped to their SLVT twins, which keep the footprint and pins, so no wire
moves and the ECO's extraction still holds. A swap that takes a pin below
the 10 ps hold margin is undone. In run 023 this swapped 6 cells on three
egress paths behind ``m_axis_tready`` and left ``rst_n`` as the flow's only
setup miss. The final stage takes the swapped database; ``ECO=0`` takes
the route's.

Final database and stream-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``final.tcl`` connects the supplies of every cell once more, checks
placement and supplies, and writes ``6_final.odb``. The DEF and the netlist
(taps, decaps and fillers left out) are written before extraction, because
extraction drops the router's patches. OpenRCX then extracts with the kit's
rules. The kit has one rule set, so the one SPEF is read at both corners, and
the stage reports setup and hold at each.

The GDS is streamed by KLayout from the final DEF, with the kit's cell
layouts merged in. The technology file names its LEFs relative to the DEF's
folder, so make writes it there. Streamed from another folder, the GDS would
lose its vias with only warnings, so make fails on those warnings
(``Cannot determine routing layers``, ``Macro not found in LEF``, ``Invalid
via name``). The fakeram macros have no layout in the kit and stay empty
cells, as sign-off expects for them.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views for the chip into ``build/handoff/`` from
the final database, and ``make handoff-check`` reads each back as the
chip's owner would, in fresh sessions (integration notes, section Views).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fru.gds``
     - Layout, from ``6_final.gds``
   * - ``fru.lef``
     - Abstract with every pin and the reserved M7 bands free of
       obstructions, every other routing layer obstructed over the outline
   * - ``fru_slow.lib``, ``fru_typical.lib``, ``fru_fast.lib``
     - Timing models of the functional mode at SS, TT and FF, with VDD and
       VSS as supply pins
   * - ``fru.v``
     - Netlist without taps, decaps and fillers
   * - ``fru_slow.spef``, ``fru_typical.spef``, ``fru_fast.spef``
     - Parasitics (one extraction, see above)
   * - ``fru_func.sdc``, ``fru_shift.sdc``
     - Constraints of each mode as read on the final layout
   * - ``fru.pins.txt``
     - Pin order, generated by ``scripts/pin_order.tcl``: each pin shape
       with its edge, layer and position

OpenROAD's abstract copies the band obstructions into the LEF, which would
hide the chip's third of M7 from its router (design review, row R8). We take
them out of the session's database first. Every routing layer is then
obstructed over the whole outline, except M7, whose obstruction is narrowed
to the wires of the 64 tracks in every 96 that the block keeps. Each band
track keeps its normal spacing to the obstruction next to it. ``make
check-m7-lef`` judges the result.

Each Liberty view is written in a session that loads its corner alone. With
several corners loaded, the fast view takes the slow clock-to-output and
hides hold misses at the chip. The model writer counts a driving cell into
every arc, so the views are written from the SDC without any driving cell,
and the SDC is read before the parasitics, since after a full timing update
the writer gave outputs 22 to 30 ps late (runs/017). The model keeps the
insertion delay of the trees and no source latency. The SDC files are
written with ``write_sdc``, so they stand alone, with each port delay
referred to the register nearest the mean clock arrival.

Sign-off run
~~~~~~~~~~~~

``make signoff`` builds every stage from a clean checkout through the
hand-off views, runs ``signoff run signoff/fru.toml`` over both modes, and
then our own checks: ``signoff-own``, the scan shift simulation on
``6_final.odb``, the four-state reset check, the gather latency and the level
step. Every step runs whatever the earlier ones gave. The target prints a
line per step with its result, time and log, and fails if any step failed.
Only SIGNOFF PASS counts as a pass of the command. The run takes hours and CI
never starts it.

Limits
------

The limits seen at the ports are listed in the port and register
specification (section Limits). Their causes in the design are these:

* Short fragments. A fragment with 32 bytes of payload or less gives at most
  a beat per cell read, so it can leave gaps in the egress. Fragments under
  100 bytes at line rate ask for more than one insert every 4 cycles. They
  wait in the insert queue, and once it is full they are dropped.
* Two searches per datagram. Shuffled fragments of one datagram wait on at
  most two searches at a time, so a shuffled train at line rate still fills
  the 24-job queue.
  This stays open until the train run shows otherwise (design review, row
  S5).
* Cache misses. The context cache holds 20 contexts, enough for the
  workload's 32 datagrams in flight (3.977 cycles per insert and no loss in
  the workload run), since not every datagram has a job waiting at once. With
  more than 20 datagrams in flight in turn, jobs miss and each takes a
  search, and the insert unit bench measures about 3.2 cycles per insert for
  32 datagrams in turn. The 8 contexts of the first plan were not enough, and 16 lost 123
  fragments in the workload (design review, row S8).
* Descriptors held after a loss. A lost fragment keeps its datagram's
  descriptors until the datagram times out. Under sustained load a loss can
  therefore spread to descriptor exhaustion and more drops (design review,
  row S8).
* Short datagrams. Four patch places cover the head cells of datagrams of
  4 beats or more in the ring. In a backlog of datagrams of 1 or 2 beats,
  head reads wait for a place, which leaves idle cycles between those
  packets, never inside one.
* Gather jobs waiting. The gather queue holds 32 jobs, completions,
  discards and pass-through packets alike. With more waiting than that, for
  example while ``m_axis_tready`` is held low, the insert engine holds the
  next gather jobs in its retire queue and stops once three wait there,
  until the gather takes a job.
* Free counts. A run that the gather did not walk to its end (trimmed,
  discarded, dropped or a duplicate) is credited only after the free list
  has walked it, one cell every 2 cycles and one run at a time, and the
  releases behind it wait meanwhile.
* Padding. A pass-through packet's padding past the cells of its stated
  length takes cells only while their source's count is over 152. Such a
  pop reaches the count 3 cycles late, so admission is shown each count
  less the pops still on their way, and a check never counts a cell that
  has gone. A check that reads N cells reserves at most 150 of them 2
  cycles later. In the check's cycle and the two after it the count reads
  at most N + 2, N + 1 and N, so the pops let through in those cycles and
  the reservation never come to more than N. For example, with 154
  never-used cells, a packet of one cell takes one of them and its padding
  the next while a packet of 3 cells is reserved. A packet of 150 cells
  right behind them is then checked against 149 never-used cells and
  takes a free list.
