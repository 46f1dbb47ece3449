Insert engine for release 2.0
=============================

This document describes a planned change to the insert engine that is not in
release 1.1's RTL.

In release 2.0 a datagram whose fragments pile up in front of the insert
engine parks them. A parked fragment waits in the level-0 word of its own
descriptor, which the lookup reserved at admission and which nobody reads
until the fragment is linked. The parked jobs of the datagram are chained
through the ``next`` field of those words, in arrival order. The engine
reads them back, oldest first, into two queue slots of its own, which the
lookup never hands out, and the datagram's one search lane works through
them. A read-back job starts only on lane time that the other datagrams
leave over. The search itself is unchanged. We keep one search per
datagram, so the list never sees two inserts at once, and linking stays in
arrival order with every rule of release 1.1.

The sizes are these, each derived under Sizes below:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Size
     - Value
     - Meaning
   * - ``PARK_AFTER``
     - 6
     - Jobs of a datagram in the job table at the verdict that makes it the
       parked one
   * - ``PARK_JOBS``
     - 58
     - Jobs parked at once, all of one datagram
   * - ``INSERT_QUEUE``
     - 30
     - Insert queue places that the lookup hands out, 24 today
   * - Read-back slots
     - 2
     - Queue slots filled only by the engine, from the park
   * - Job table
     - 48
     - Insert jobs between verdict and release, 32 today
   * - Park tail buffer
     - 4 jobs
     - Newest parked jobs, held in flip-flops until they are written
   * - Park head register
     - 1 job
     - Oldest parked job, read back ahead of need
   * - Read-back wait limit
     - 256 cycles
     - Wait after which a read-back job starts like any other job
   * - Searches per datagram
     - 1
     - As in release 1.1

While a datagram is parked, the other datagrams keep at least 24 of the 30
queue places, the append path, 19 of the 20 cache entries and all four
search lanes, except one lane while the parked datagram searches in a gap
that they left. A parked datagram loses nothing to ``DROP_QUEUE_FULL``
until 58 of its fragments are parked. A shuffled train of up to 64
fragments (the default ``FRAGMENT_LIMIT``) therefore loses none of them to
it when its first fragments find queue places and no other datagram is
parked from its first fragment to its last. No memory is added, and nothing stalls the
ingress.

Why the shuffled train is lost today
------------------------------------

The train run offers 64 IPv4 fragments of 80 bytes of payload (100-byte
packets of 4 beats) of one datagram in random order, one every 4 cycles. We
traced the release 1.1 insert engine on that train in its unit testbench,
with a probe that printed each take, lane start, level read and apply. The
probe and the case were written for this plan and are not kept in the
repository.

A job that can't be appended takes 2 cycles per node read plus 8, from its
take to the next take of the same datagram. The 8 are 2 cycles to the lane,
2 or 3 to the first read, 3 from the last read to the commit, 1 to the apply
and 2 until the queue sees the context free again (8 to 13 over the 590
searches of 10 shuffles that we offered as fast as the queue took them).
The reads grow with the list:

.. list-table::
   :header-rows: 1

   * - Fragments stored
     - Reads per search
     - Take to next take (cycles)
   * - 0 to 7
     - 3.6
     - 16.1
   * - 16 to 23
     - 9.0
     - 26.0
   * - 32 to 39
     - 11.2
     - 30.5
   * - 56 to 63
     - 12.9
     - 33.7

With 40 or more stored, a search reads level 3 about 3.8 times, level 1 3.3
times, level 2 2.4 times and level 0 3.0 times. In a random order the k-th
fragment lands after every earlier one with probability 1/k, so only about 5
of the 64 take the append path (3 cycles each). The train therefore wants about 1,600 cycles of
engine time and arrives in 256.

The first dozen jobs, with the probe's engine cycles counted from the first
job's arrival (the testbench paced jobs at 3 to 5 cycles, shown here at 4):

.. list-table::
   :header-rows: 1

   * - Fragment
     - Offset (bytes)
     - Arrives
     - Taken
     - Linked
     - Path
   * - 1
     - 400
     - 0
     - 1
     - 12
     - context fetch, empty list
   * - 2
     - 1,520
     - 4
     - 14
     - 17
     - append
   * - 3
     - 1,360
     - 8
     - 17
     - 30
     - search
   * - 4
     - 2,400
     - 12
     - 32
     - 35
     - append
   * - 5
     - 3,760
     - 16
     - 35
     - 38
     - append
   * - 6
     - 1,920
     - 20
     - 38
     - 56
     - search
   * - 7
     - 3,840
     - 24
     - 58
     - 61
     - append
   * - 8
     - 1,280
     - 28
     - 61
     - 78
     - search
   * - 9
     - 3,440
     - 32
     - 80
     - 96
     - search
   * - 10
     - 2,880
     - 36
     - 98
     - 116
     - search
   * - 11
     - 4,480
     - 40
     - 118
     - 121
     - append
   * - 12
     - 4,240
     - 44
     - 121
     - 146
     - search

By cycle 137, 35 fragments have arrived and 12 have been taken, so 23 jobs
and the next reservation fill the 24 places of the queue
(``INSERT_QUEUE`` = 24 in ``fru_pkg``). From then on a place frees once per
search, every 25 to 34 cycles, while 6 to 8 fragments arrive. Of the last 29
fragments about 5 find a place, so 40 are inserted and 24 are dropped as
``DROP_QUEUE_FULL``, and the datagram never completes. That is the figure of
the design review, row S5.

Choice of design
----------------

More search lanes can't make one datagram keep up. At one insert every 4
cycles with searches of about 28 cycles, one datagram would need 7 searches
in flight, and level 3 would be read in 95 of every 100 cycles (3.8 reads
every 4 cycles) before its writes. The train has to wait somewhere. The
options differ in where it waits and in what they cost. We compared them on a
cycle model of the search, written for this plan and not kept, whose read
counts match the probe within 0.7 reads at every list size. The places
needed are the peak of jobs waiting and reserved over 300 shuffles of the
64-fragment train.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 40

   * - Design
     - Places needed (mean, worst)
     - Cells added (estimate)
     - Near the level memories
   * - Release 1.1 (24 places)
     - 48, 52
     - 0
     -
   * - Deeper insert queue, 56 places
     - 48, 52
     - 15,000
     - A take select and age matrix of 56, a job table of 64
   * - Up to 4 searches per datagram, linked in arrival order
     - 23, 32
     - 13,000
     - Still a queue of about 40. Every lane must take each link of an
       older search of its datagram into its neighbours, and a lane read must
       stall on a node with a queued write, which puts an address compare on
       the 2-cycle level step.
   * - Up to 3 searches per datagram
     - 30, 37
     - 12,000
     - As above, with one lane kept for other datagrams
   * - Parking, one search per datagram
     - 6 and 58 parked, by construction
     - 6,900
     - Two more requesters behind the lanes on the level-0 banks

Parking wins on cost and keeps the level-step loop as it is. Its cost is
latency. Alone, a 64-fragment train completes about 1,600 to 2,100 cycles
after its first fragment (1,584 in the example below), and inside the
workload's traffic about 2,400 to 3,700 cycles, far inside the timeout.
Several searches per datagram would finish the train in about 490 cycles,
but the queue would still need 40 places and every lane would carry the
hazards between concurrent inserts.

Text for the design plan
------------------------

The text below goes into the Shantou-FRU design. It replaces items 3, 6 and 7
of "How a fragment moves", adds a section "Parking" with its hazards, sizes
and worked example after "Timeouts and refused keys", replaces the insert
engine's row of the throughput table in "Budgets" and adds the change's
lane budget, cells and east-zone timing there, and replaces the item "One
search per datagram" of "Limits".

How a fragment moves
~~~~~~~~~~~~~~~~~~~~

Item 3 becomes:

  Admission is decided at the verdict, within the first four beats, when the
  payload length is known. The fragment needs its cells, a descriptor and a
  place to wait for the insert engine, and it is dropped whole and counted
  when any of them is missing. The place is one of the 30 insert queue
  places that the lookup hands out, or a parked place for the parked
  datagram (see Parking). Four descriptors are kept back for splits. The
  block doesn't stall the port in operation, and ``s_axis_tready`` is low
  only around a core reset.

Item 6 becomes:

  At the last beat the writer sends the insert job (context, descriptor,
  offset, end, more-fragments flag, first and last cell, header units, and
  whether it parks). The engine puts it in the insert queue or at the tail
  of the park, and takes the oldest queued job whose context is not busy.

Item 7 keeps its text but for its last sentence, which becomes:

  Only one search per context is in flight, so the jobs of one datagram are
  linked one at a time and in arrival order, whether they waited in the
  queue or parked.

Parking
~~~~~~~

Admission. The lookup keeps the number of the parked context and a park
count. The count includes each of that datagram's jobs that parks, from its
verdict until the engine's ``pending_release`` for the job, which carries a
``parked`` flag, so a job that has been read back still counts until it is
linked or dropped. A parked job takes no entry in the job table. At each
insert verdict the lookup also counts the entries of its job table that
name the fragment's context. The verdict then picks a place in this order:

* The datagram is the parked one. The fragment parks while fewer than 58
  jobs are parked, and is dropped as ``DROP_QUEUE_FULL`` otherwise, even
  with queue places free. It can't fall back to a queue place, because it
  would then be taken ahead of older parked jobs and linked out of arrival
  order. When the engine's tail buffer has no room beyond the jobs already
  admitted to it, the header is decided again in the lookup's next period.
* No datagram is parked and exactly 6 of this datagram's jobs are in the
  job table. The datagram becomes the parked one and the fragment parks.
* Otherwise the fragment takes a queue place, as in release 1.1. This
  includes a datagram with more than 6 jobs pending, which can't become the
  parked one until it is back at 6.

A pass verdict always takes a queue place. The verdict carries a ``park``
flag to the writer, which passes it on in the job. The datagram stops being
parked when its park count returns to 0, and only then can another one
park. While the count is not 0, the scanner skips the parked context and
the context can't be freed, exactly as for jobs in the table.

The parked datagram therefore holds at most 6 queue places, the ones it
held when it parked, and the other datagrams keep at least 24 of the 30.

Parked word. A parked job is written as the level-0 node it will become,
with the chain in its ``next`` field:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Parked meaning
   * - ``next_valid``
     - 63
     - Another parked job follows
   * - ``next``
     - 62:54
     - Descriptor of the next parked job
   * - ``start8``, ``end8``
     - 53:28
     - As in the node. A job with the more-fragments flag has its end at
       ``end8 * 8``.
   * - ``first_cell``, ``last_cell``
     - 27:6
     - The job's run
   * - ``header_units``
     - 5:2
     - Header units at offset 0. For a last fragment, whose offset is never
       0, bits 2:0 of its end in bytes.
   * - ``level``
     - 1:0
     - Kind: 0 insert with the more-fragments flag, 1 last fragment, 2 drop
       (an insert verdict whose packet failed at its last beat)

The context, the version and the descriptor are the park's own (the
descriptor is the word's address), so the word alone rebuilds the job.

The park in the engine. The newest parked jobs sit in a tail buffer of 4
jobs in flip-flops. The oldest of them is written to its word once the job
behind it is known, since its ``next`` names that job, and it then joins the
chain in the level-0 banks. A word is read back only after its write is
done, so no read of the chain can see a stale word. A head register holds
the oldest parked job, read ahead from the chain, or taken straight from the
tail buffer when the chain in the banks is empty.

The insert queue has 32 slots. The lookup's ``queue_space`` counts 30 of
them, and the other 2 are the read-back slots, which only the head register
loads. The engine moves the head job into a free read-back slot in any
cycle, and the lookup never sees it, so the two never hand out the same
place. A read-back slot gets its age in the matrix when it is loaded, like
any other slot, so it is younger than every queued job of its datagram.

A read-back job is taken only in a cycle in which no job in the other 30
slots can be taken, the engine's two dispatch stages are empty and a search
lane is idle, or once it has waited 256 cycles. It goes to the
highest-numbered idle lane, so its reads yield to lanes 0 and 1 at the level
memories. The parked datagram thus searches on lane time that the rest of
the traffic leaves over, one search at a time (see Budgets).

The level-0 bank ports are shared in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Order
     - Requester
     - Note
   * - 1
     - Lane read
     - Unchanged, so a level step still takes 2 cycles
   * - 2
     - Park write
     - From the tail buffer
   * - 3
     - Gather read
     - Yields to the queued node writes when their queue is half full, as
       today
   * - 4
     - Park read
     - Same rule as the gather read
   * - 5
     - Queued node write
     -

The gather's level-0 walk has no fixed latency. A datagram's first cell read
waits until all its nodes are planned, so a cycle lost to a park write
delays the start of a datagram and never opens a gap.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Handling
   * - Two inserts that read the same neighbour
     - Can't happen. One search per datagram is in flight, and a lane waits
       for its context's node writes to reach the memories before it reads,
       as in release 1.1.
   * - Overlaps, duplicates and the fragment limit
     - Linking is in arrival order against a list that holds every earlier
       fragment, so the first arrival is kept, and ``TRIMMED``,
       ``DUPLICATES`` and ``DROP_LIMIT`` count as in release 1.1.
   * - A split with no spare descriptor
     - The reserve of 4 can run out. For example, a datagram holds 32
       fragments [32k + 8, 32k + 16), and 20 shuffled fragments
       [32k, 32k + 24) are admitted with 24 descriptors free. Other traffic
       then takes the pool down to its admission floor of 4, and the fifth
       split finds no spare. A split must not wait for one, because only
       the gather and the engine itself free descriptors, and with the
       lanes waiting on splits and every other holder pending nothing
       would free one. A split that finds no spare
       offered while the pool has none free drops the rest of its job,
       frees its run and descriptor, counts it in ``DROP_NO_DESC`` and marks
       the datagram for discard (``DISCARD_INVALID``). A spare that is only
       late is retried as in release 1.1. Keeping back a spare for every
       pending job would not be enough, because one fragment can cover many
       stored ones and splits once for each.
   * - Completion with jobs still parked
     - The completing job closes the context. The parked jobs behind it
       come back in order and are dropped as ``DROP_LATE``, their cells and
       descriptors freed, and the park count falls to 0. Until then the
       closing context keeps its key, so a repeat of one of its fragments
       is dropped as late, where release 1.1 would often have opened a new
       context for it. The port and register specification leaves both
       outcomes open for this window.
   * - Discard with jobs still parked
     - The marked datagram keeps taking its jobs and is freed at completion
       or timeout, as in release 1.1.
   * - Timeout of a parked datagram
     - The scanner skips a context with parked jobs, as it skips one with
       jobs in the table. It can expire only once all its jobs are linked.
   * - A parked word and the searches or the gather
     - A parked descriptor is in no list, so no lane and no gather walk
       reads its word.
   * - Park write and park read of one word
     - A word joins the chain only after its write is done.
   * - Park write and the node write of one word
     - The node write comes after the job has been read back and searched.
   * - A full tail buffer
     - The lookup decides the parked datagram's next header again in its
       next period. This needs lane reads to hold one level-0 bank for 9
       cycles in a row.
   * - Core reset mid-train
     - The park pointers, counts, tail buffer, head register and read-back
       slots reset with the rest of the core. The parked words stay in the
       banks, unread, and are overwritten when their descriptors are next
       linked.
   * - Register reset mid-train
     - No effect on the park.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Size
     - Value
     - Derivation
   * - ``PARK_AFTER``
     - 6
     - The parked datagram keeps the places it held when it parked, so 6
       is what the 30 places can spare while leaving 24 to the others, the
       depth at which every bench run of release 1.1 passes. Ordinary
       datagrams reach 6 too. In release 1.1's bench runs 3 of 155 insert
       verdicts of the ordered run and about 100 of 2,170 in the workload
       run found 6 or more jobs of their own datagram pending (17 at most),
       mostly in-order trains waiting behind other searches. Such a
       datagram may park, which changes only where its jobs wait.
   * - ``PARK_JOBS``
     - 58
     - A datagram parks with 6 jobs admitted before it, so 58 more make the
       default ``FRAGMENT_LIMIT`` of 64.
   * - ``INSERT_QUEUE``
     - 30
     - The 24 places with which every bench run passed at the frozen RTL
       (unit interfaces, section Insert engine sizes) for the other
       datagrams, and the 6 that the parked datagram can hold.
   * - Read-back slots
     - 2
     - One waiting job lets the next take follow an apply by 2 cycles, as
       in release 1.1. The second covers the cycle in which the head job
       moves in and the read of the next one. With their own slots the
       engine never takes a place that the lookup has counted.
   * - Job table
     - 48
     - An entry lives from the verdict to the release, 2 registers after
       the job retires. Between verdict and take a job holds one of the 30
       places. After the take there can be 18: 1 in the lookup stage, 1 in
       the dispatch stage, 4 in the lanes (a lane keeps its job through
       settle and apply), 2 in settle and apply from the append path, 8 in
       the two retire queues and 2 release registers. Parked and read-back
       jobs have no entry. With 48 the table can't fill, so the retry on a
       full table goes and an assertion takes its place. The 32 of release
       1.1 are short already. We reran release 1.1's workload with nine
       other seeds of the level draw, and with two of them the table filled
       and 24 and 40 packets were lost as ``DROP_OVERFLOW``.
   * - Tail buffer
     - 4
     - Parked jobs arrive one every 3 cycles at most on average (the
       lookup's verdict period). One entry waits for its successor and 3
       wait for a bank cycle, which covers lane reads holding one bank for
       9 cycles.
   * - Head register
     - 1
     - A search takes a job every 16 cycles or more, and a read back takes 3
       cycles, so one job in hand is enough. A run of appends, one every 3
       cycles, can outpace the read back and then waits a cycle or two.
   * - Read-back wait limit
     - 256
     - A parked search holds a lane for at most 34 cycles, so when the
       other traffic never leaves a gap the parked datagram takes at most
       34 of every 290 cycles of one lane (3% of the four), and 58 parked
       jobs still finish within 17,000 cycles.

Worked example
~~~~~~~~~~~~~~

The train of the first table arrives at one fragment every 4 cycles with no
other traffic, so a read-back job never waits for a gap. The engine's cycles
are those of the probe, since the engine is unchanged and a job of the train
is always waiting. The lookup's verdict comes about 2 cycles before a job
reaches the engine (estimate), and a release reaches the job table 3 cycles
after the apply.

.. list-table::
   :header-rows: 1

   * - Fragment
     - Arrives
     - Jobs in the table at its verdict
     - Waits in
   * - 1 to 8
     - 0 to 28
     - 0, 1, 2, 3, 4, 4, 4, 5
     - queue places
   * - 9
     - 32
     - 6
     - park (the datagram becomes the parked one)
   * - 10 to 64
     - 36 to 252
     - any, since the datagram is parked
     - park

.. list-table::
   :header-rows: 1

   * - Cycle
     - Arrived
     - Linked
     - Release 1.1, queue
     - Release 2.0, queue slots of the train
     - Release 2.0, parked
   * - 16
     - 5
     - 1
     - 3 jobs and 1 reserved
     - 3
     - 0
   * - 40
     - 11
     - 5
     - 5
     - 2
     - 3
   * - 80
     - 21
     - 8
     - 12
     - 2
     - 10
   * - 137
     - 35
     - 11
     - full, drops begin
     - 2
     - 21
   * - 254
     - 64
     - 17
     - full, 24 dropped, the datagram can't complete
     - 2
     - 44
   * - 400
     - 64
     - 23
     -
     - 2
     - 38
   * - 800
     - 64
     - 37
     -
     - 2
     - 24
   * - 1,200
     - 64
     - 51
     -
     - 2
     - 10
   * - 1,584
     - 64
     - 64
     -
     - 0
     - 0

From cycle 80 on the train's queue slots are the 2 read-back slots, and the
datagram holds none of the 30 places. At cycle 1,584 the last job
completes the datagram and its completion goes to the gather. The peak of
44 parked leaves 14 of the 58 spare. Over 1,000 shuffles in the cycle model
the peak was 47 on average and 51 at worst, and the train completed after
1,681 cycles on average and 2,100 at worst.

A longer train is dropped from the point where 58 of its jobs are parked.
Once its first 8 fragments are linked, every pending job of the train is a
parked one, so the 6 places it held are not used again. One job is linked
every 25 cycles or so meanwhile, and at one fragment every 4 cycles the
first drop comes at the 70th to 79th fragment (cycles 282 to 322 in the
model, over 300 shuffles). No train of 68 fragments lost one, 23 of 300
trains of 72 lost up to 2, and every train of 80 lost 1 to 9. The
120-fragment train of the "insert queue full" scenario loses 35 to 44.

Budgets
~~~~~~~

The insert engine's row of the throughput table becomes:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Path
     - Demand at the design point
     - Capacity
   * - Insert engine
     - 1 job every 4 cycles
     - append with writes only every 3 cycles, or a search of 2 cycles per
       read plus 8 (16 to 34 cycles up to 64 fragments), up to four in
       flight for four datagrams. A datagram's backlog parks, up to 58 jobs,
       and is searched on lane time left over.

Lanes. The parked datagram can't simply keep a lane for the length of a
train. In release 1.1's workload run, 1,156 of the 2,170 jobs take a search,
at 18.3 lane cycles each, so the run keeps 2.43 of the four lanes busy on
average. We ran it on a copy of release 1.1's RTL (not kept) with lane 3
switched off, and it fell to 4.73 cycles per insert and lost 1,158
fragments. With one of the 20 cache entries withheld it lost 267.

The same copy then carried a stand-in for a parked train: 56 searches, one
at a time, each holding a lane for 2 cycles per read of the first table plus
4, with one cache entry withheld from its start to its end. We started it at
12 points of the workload run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule for starting a parked search
     - Windows with ``DROP_QUEUE_FULL``
     - Stand-in finished after (cycles)
   * - Any lane idle, as the oldest job
     - 3 of 12 (1 to 6 packets)
     - 1,700 to 2,300
   * - The rule above (no other job can start)
     - 0 of 12
     - 2,400 to 3,700

With the rule, the insert interval stayed between 3.965 and 4.020 cycles.
The stand-in reads no level memory, and it left out the 256 cycles in which
the train itself fills the ingress, so both figures are on the safe side.

Note that the workload's margins are thin elsewhere too. In 3 of these 12
windows, and in 3 of the 9 reruns with other seeds of the level draw, the
writer's 22-beat buffer overflowed and lost 1 to 4 packets as
``DROP_OVERFLOW`` with the job table and the insert queue short of full.
The beat buffer is not part of this change, but a run with the park can
meet the same loss.

Level-0 banks. During a 64-fragment train each level-0 bank sees, per cycle:
0.06 lane reads and 0.04 node writes of the train's own inserts, 0.13 park
writes while the train arrives, 0.02 park reads, and up to 0.25 gather reads
while another datagram is gathered. That is half of each bank's cycles at
most, with the other datagrams' lane reads on top at their own rate, as in
release 1.1.

The gather read latency (4 cycles on every bank) and the level step (2
cycles) don't change, since the crossbar is untouched and the lanes keep
first claim on every level memory.

Limits
~~~~~~

The item "One search per datagram" becomes:

* One search per datagram. Fragments of one datagram that need a search are
  linked one at a time, at 2 cycles per read plus 8 each, so a shuffled
  train at line rate is linked long after it has arrived. One datagram at a
  time parks its backlog, up to 58 jobs beyond the 6 places it held, and is
  searched only on lane time that the others leave over. A train of up to
  64 fragments is kept whole as long as no other datagram is parked during
  it, and a longer one loses fragments once 58 are parked (design review,
  rows S5 and P6).

In the item "Short fragments", such fragments wait in the insert queue or
park, and are dropped once neither has room.

Cells
~~~~~

The estimate counts cells the way the size check does, without buffers and
ties, at about one cell per flip-flop, one per bit of a two-way select and
11 per 8-bit equality compare.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 14

   * - Part
     - Flip-flops
     - Other cells
     - Total
   * - Insert queue from 24 to 32 slots (8 slots of 99 bits, the age matrix
       from 576 to 1,024 bits, blocking compares, oldest choice and take
       select of 32, the read-back rule)
     - 1,240
     - 2,280
     - 3,520
   * - Park in the engine (tail buffer, head register, chain head and count,
       park context, wait counter, control)
     - 410
     - 820
     - 1,230
   * - Park write and read at the two level-0 banks
     - 0
     - 180
     - 180
   * - Read-back slot loads from the head register
     - 2
     - 220
     - 222
   * - Lookup (park state and count, the count of 6 over 48 table entries,
       admission, scanner and free checks)
     - 16
     - 800
     - 816
   * - Job table from 32 to 48 entries (context, valid and free mark, clock
       gate, three compares each)
     - 160
     - 720
     - 880
   * - Writer and retire stage (``park`` and ``parked`` flags)
     - 35
     - 20
     - 55
   * - Split with no spare (pool empty flag, drop and mark)
     - 1
     - 40
     - 41
   * - All
     - 1,864
     - 5,080
     - 6,944

That is about 6,900 cells, 4.0% of the frozen 171,632. With the buffers and
repair that placement and the clock tree add (210,874 cells in run 023's
final database against 171,632, so 1.23 times), about 8,500 cells reach the
final database. At the frozen netlist's 0.187 um\ :sup:`2` per cell the
6,900 take about 1,300 um\ :sup:`2`, 1.0% of the core, so the starting
utilization goes from 50.4% to about 51.4% in the same outline, floorplan
and die.

Timing in the east zone
~~~~~~~~~~~~~~~~~~~~~~~

All but the lookup's, the job table's and the writer's 1,750 cells go to the
east zone. Of them only the tail buffer, the head register and the bank
selects (about 600 cells) need to sit beside the level-0 banks, in the
search channel.

* The level-step loop keeps its path. The park's requests come from flops
  and are resolved a cycle ahead behind the lane select, so the lane's
  address still reaches the macro through one final select, and the compare
  at the macro's output is untouched. The level-step simulation must still
  show 2 cycles on every level.
* The park write's address, data and enable start at the tail buffer's
  flops, like the node writes at the write queues' heads. The buffer must
  sit beside the banks, both for setup after the 60 ps early SRAM clock and
  for hold, as the design plan's section "Hold at the SRAM inputs" asks of
  every SRAM input.
* The park read's data goes from the bank's output into the head register
  through a two-way bank select, like the gather's level-0 result. The
  macro's output is late, so the register must sit at the macro.
* The queue's take select and oldest choice grow from 24 to 32 inputs, with
  the same five levels of OR. The read-back rule needs only the OR of the
  other slots' eligibility, which the take forms already, and flags held
  in flops. The writer's job bus gains 6 slot loads, and the head register
  loads the 2 read-back slots.
* The lookup counts the table entries of the candidate way's context in
  the cycle before the verdict and registers the count. The tail buffer's
  room flag crosses from the east zone to the lookup in the west zone
  through a register at each end, as ``queue_space`` does today.

The exposure is therefore in the two new paths into and out of the level-0
macros, which are short by placement, and not in the loop. The insert
engine's unit timing at the slow corner must show them with no less slack
than the write queues' paths into the same macros.

Text for the port and register specification
---------------------------------------------

No port or register is added, and no field changes. The changes to the
Shantou-FRU ports and registers are these.

Admission, third sentence onward
  A fragment to be stored needs cells for its stored bytes, a descriptor,
  and a place to wait for the insert engine. The insert queue has 30
  places. A datagram becomes the parked one when the verdict of one of its
  fragments finds no datagram parked and exactly 6 of its fragments pending
  (admitted and not yet linked or dropped). That fragment and every later
  fragment of the datagram then park instead of taking a queue place, and a
  parked fragment counts as parked until it is linked or dropped. The
  datagram stays parked until none of its fragments is parked, and only
  then can another datagram park. A fragment of the parked datagram is
  dropped when 58 of the datagram's fragments are parked, even with places
  free in the insert queue. A pass-through packet needs cells and a place
  in the insert queue. When one of these can't be had the packet is
  dropped whole and counted in ``DROP_NO_CELLS``, ``DROP_NO_DESC`` or
  ``DROP_QUEUE_FULL``, checked in that order.

Admission, sentence on the split reserve
  Four descriptors are kept back from admission for the split of covering
  fragments. When a split finds none of them left and no descriptor free,
  the rest of the fragment is dropped and counted in ``DROP_NO_DESC``, and
  its datagram is marked for discard and counted in ``DISCARD_INVALID``.

Admission, paragraph on late duplicates, added at its end
  A datagram's context stays closing until the datagram has left or been
  discarded and every fragment admitted for it has been linked or dropped.
  A fragment of its key that arrives in that time, after the datagram
  completed, is either dropped as ``DROP_LATE`` or starts a new datagram
  (``INSERTED``, and ``TIMEOUTS`` later if nothing completes it). Either
  outcome is allowed.

Timeouts, last sentence
  A context with fragments still on their way to the insert engine, parked
  ones included, is checked again on the next round.

Counters 8 and 9
  ``DROP_NO_DESC`` counts fragments dropped for lack of a descriptor, at
  admission or at a split. ``DROP_QUEUE_FULL`` counts packets dropped with
  no insert queue place, or with 58 fragments of their datagram parked.

The item of Limits on out-of-order fragments is replaced by these items:

* Fragments of one datagram are linked one at a time, in arrival order.
  A fragment that doesn't land after all earlier ones takes a search of its
  datagram's list, 2 cycles per node read plus 8, which is about 16 cycles
  for a short list and about 34 cycles at 64 fragments (13 reads). A
  shuffled train at line rate is therefore linked well after it has
  arrived. A train of 64 fragments of 100 bytes, with no other traffic,
  completes 1,600 to 2,100 cycles after its first fragment.
* A parked datagram loses fragments to ``DROP_QUEUE_FULL`` only once 58 of
  them are parked. A shuffled train of up to 64 fragments therefore loses
  none to ``DROP_QUEUE_FULL``, whatever its order, when the fragments that
  come before it parks find places in the insert queue and no other
  datagram is parked from its first fragment to its last. Both always hold
  for a train sent back to back that starts while no job waits for the
  insert engine, queued or parked. A longer train at one 100-byte fragment
  every 4 cycles loses fragments from about its 70th to 79th on.
* A datagram with more than 6 fragments pending can't become the parked one
  until it is back at 6. Until then it takes places in the insert queue, as
  every datagram did in release 1.1, and loses fragments once the queue is
  full.
* While a datagram is parked it holds at most 6 of the insert queue's 30
  places. Its fragments are searched only when no other queued fragment
  can start and a search lane is idle, or after a fragment has waited 256
  cycles. The other datagrams keep at least 24 places, the append path for
  fragments in order, and all four search lanes except one during such a
  search, which lasts 34 cycles at most. With 32 datagrams of up to 24
  fragments in flight in turn the rate then stays near one insert per 3.5
  cycles.
* A parked datagram can't time out before its parked fragments are linked.

The item on fragments under 100 bytes keeps its text, with "wait in the
insert queue" read as "wait in the insert queue or parked".

Text for the unit interfaces
----------------------------

The contracts between the units change in these points:

* ``fru_context_lookup`` keeps 48 job table entries and the parked
  context with its park count. An insert verdict never waits for the
  table, and an assertion checks that it never fills. The verdict carries
  a ``park`` flag, and a parked verdict takes no ``queue_reserve``. A
  header of the parked datagram is decided again while the engine's
  registered tail room is low.
* ``fru_cell_writer`` copies ``park`` into the insert job.
* ``fru_insert_engine`` has 32 queue slots, of which ``queue_space`` counts
  30. Its ``pending_release`` carries a ``parked`` flag, and it drives the
  tail room flag from a register.
* ``fru_descriptor_pool`` gives the engine a registered flag that no
  descriptor is free, for the split rule.

What the bench must show
------------------------

The reference model links each fragment at its arrival and has no queue, so
it needs no change. The testbench needs two. It accepts either outcome for
a repeat of a fragment of a completed datagram while the datagram's context
is closing, and it takes the counts of a split with no spare from the
specification's classes rather than from the model, which never runs out
there. These runs check the change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run and scenario
     - Expected
   * - ``train``, shuffled train of 64 fragments at line rate
     - Required, no longer optional. ``INSERTED`` 64, ``DATAGRAMS_OUT`` 1,
       ``DROP_QUEUE_FULL`` 0, the datagram equal to the model's, and
       ``FIGURE shuffled_train_lost`` 0.
   * - ``train``, insert queue full with a train of 120 fragments and
       ``FRAGMENT_LIMIT`` 127
     - ``DROP_QUEUE_FULL`` at least 1 (35 to 44 in the cycle model), and
       none of the first 64 fragments dropped.
   * - ``train``, a new scenario with traffic as in the workload (32
       datagrams in flight), then 2,500 cycles with no ingress, a shuffled
       train of 64 fragments back to back, and the traffic again at line
       rate
     - The train's datagram reassembled and equal to the model's,
       ``DROP_QUEUE_FULL`` 0, every other datagram reassembled, and
       ``FIGURE train_in_traffic_lost`` (fragments offered in the scenario
       that left in no reassembled datagram) at 0. The idle cycles let
       every earlier fragment be linked (a full queue and 58 parked
       searches of at most 34 cycles), so no datagram is parked when the
       train starts.
   * - ``train``, a new scenario with a shuffled train of 64 and a repeat of
       its fifth fragment 600 cycles after the first
     - Either ``DROP_LATE`` 1, or ``INSERTED`` 65 and ``TIMEOUTS`` 1, with
       the train's datagram reassembled either way.
   * - ``train``, a new scenario with a core reset while a train is parked,
       then a datagram in the first cycles after reset
     - The datagram reassembled, ``DESCRIPTORS_FREE`` and ``CELLS_FREE``
       back at their reset values.
   * - ``overlap``, a new scenario with 32 fragments [32k + 8, 32k + 16) of
       one datagram, other datagrams that hold the descriptor pool at its
       floor, and 20 shuffled fragments [32k, 32k + 24)
     - ``DISCARD_INVALID`` 1 for that datagram, ``DROP_NO_DESC`` at least 1,
       no hang, and after its timeout ``DESCRIPTORS_FREE`` and
       ``CELLS_FREE`` back at their reset values.
   * - ``timeout``, a new case with a shuffled train of 64 and one fragment
       missing
     - One ``TIMEOUTS``, and the free counts back at their reset values.
   * - Insert engine unit bench, new cases
     - ``readback``: 29 of the 30 places held while the head job moves
       into a read-back slot in the cycle of a reserve, with no queue
       overflow. ``parked_rate``: 32 datagrams in turn beside a parked
       datagram, within 3% of the rate without it. ``no_spare``: a split
       with the spare withheld and the pool empty drops and marks.
   * - Lookup unit bench, new cases
     - ``park_rule``: a datagram at 20 pending when the park ends doesn't
       park until it is back at 6, and the park count reaches 58 before a
       drop. ``table_bound``: releases held back while verdicts fill the 30
       places never fill the 48-entry table.
   * - ``workload``
     - The four locked goals as in release 1.1.
   * - Gather latency and level step simulations
     - 4 cycles on every bank, and 2 cycles on every level.

The scenario with the train in the workload's traffic stays out of the
``workload`` run, so that the four locked goals keep measuring the same
traffic as in release 1.1.
