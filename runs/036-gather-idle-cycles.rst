Idle cycles inside packets: the urgent writer's give-way and cut datagrams
==========================================================================

Two faults left idle cycles inside packets at the egress while
``m_axis_tready`` was high: review row P7 inside pass-through packets, and
the open part of row P6 inside cut IPv4 datagrams of more than 64
fragments. This record covers the RTL and bench work on both. No layout was
run.

Pass-through packets and the urgent writer
------------------------------------------

A pass-through packet is one node, and its one lane walks a cell every 2
cycles, which is the packet's 2 beats a cell, so its reads have no lead
when nothing is queued ahead of it at the egress. The gather's
``write_clash`` made such a read give way whenever both parked words were on
its pair and the writer's beat buffer held 18 beats or more
(``write_urgent``). The read went a cycle late and the egress idled inside
the packet. Both parked words stop the writer only when the word that the
port register holds in the read's cycle is on that pair too, so the read
now gives way only then: the held word and the writer's word both on its
pair, or the read ahead on it with one of them.

The review's random traffic sends nine packets in ten back to back. Short
fragments that fast lose headers at the lookup's queue, which the
specification allows beyond the design point but the model can't foresee,
so no such run passes the bench. The ``urgentpass`` run therefore sends the
random short-fragment traffic at one packet every 4 cycles at most, which
stays exact, and then a few short unsupported packets and 10 to 40 long
ones back to back. The short packets' verdicts fall behind, the writer
stays urgent while the long ones arrive one beat a cycle, and each long one
is read with no lead as the one before leaves. We searched about 770
seeds of this run for the case, with a probe of the give-way in a scratch
copy of the bench, and kept seed 1006. On a4a3a10 it fails with::

    ERROR urgentpass: cycle 10382, scenario 1: 1 idle cycles inside a 16-beat packet, tuser 11, ...

Seed 624 also met the case and passed after the mend, but after the walk
change below its timing moved, and a read found the writer's next word on
its pair for four cycles in a row (the held word and the writer's words
all on pair 1). The rule then gives way, and the packet leaves with 2 idle
cycles inside. That seed was the first form of the run ``urgentmisses``, a listed miss
outside the sign-off runs.

Merged with the search-rate mends (6090cc5), the timing moved again, and
seed 1006 met no give-way at all, while seed 624 passed. A new search of
seeds 1 to 1500, each on 6090cc5 and on a copy with the term before the
mend, found 13 that fail only before the mend and three that fail on
6090cc5 because a read gave way with the writer's next word on its pair.
``urgentpass`` now runs seeds 17 and 185 (2 and 1 idle cycles inside 19-
and 17-beat pass-through packets before the mend) and ``urgentmisses``
seeds 35 and 571::

    ERROR urgentmisses: cycle 9610, scenario 1: 1 idle cycles inside a 15-beat packet, tuser 11, ...
    ERROR urgentmisses: cycle 21742, scenario 2: 3 idle cycles inside a 19-beat packet, tuser 11, ...

Of the 1500 seeds, 22 fail on 6090cc5 for other reasons. Seven lose a
pass-through packet to lookup headers or writer beats dropped in the
unpaced tail, which the specification allows beyond the design point but
the model cannot foresee. Three leave 1 or 2 idle cycles inside 4- to
6-beat datagrams (review row P8). Five miss a reassembled datagram in runs
past 28,000 cycles, three show unexpected flagged packets and four read
``FRAGMENTS_IN`` short by 1 or 2, with no loss seen; these twelve were not
diagnosed.

Cut datagrams drained from one-cell runs
----------------------------------------

The step onto a run's last cell took the cell from the level-0 node without
a walk only in datagrams with no fragment cut at its end or split
(``whole_runs``). In a cut datagram every node's last step was a walk read,
the drain asked the link memory for about 1.3 accesses a cycle, the appends
fell behind, the release queue held 48 of 48 and retire stopped. The insert
engine now tells the gather, as it writes each level-0 node, whether the
node can end before its run's last cell (``node_cut_*``): a piece that was
split or had its end trimmed, and an owner that takes over cells in front
of a remainder. The gather keeps one bit per descriptor, 512 flip-flops,
and only the cut nodes take the walk read. ``whole_runs`` and the context
word's ``spare[1]``, which nothing read any more, were taken out when the
change was merged with the search-rate mends (0da577d).

``cutruns`` also drains datagrams split around an 8-byte fragment from free
lists of long runs now. On a4a3a10::

    ERROR cutruns: cycle 14095, scenario 2: 11 idle cycles inside a 241-beat packet, tuser 00, ...
    ERROR cutruns: cycle 14480, scenario 2: 32 idle cycles inside a 241-beat packet, tuser 00, ...
    ERROR cutruns: cycle 14859, scenario 2: 27 idle cycles inside a 241-beat packet, tuser 00, ...
    ERROR cutruns: cycle 24818, scenario 4: 2 idle cycles inside a 241-beat packet, tuser 00, ...
    ERROR cutruns: cycle 25275, scenario 4: 8 idle cycles inside a 241-beat packet, tuser 00, ...

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - a4a3a10
     - After both mends
   * - ``urgentpass`` (seed 1006, on a4a3a10)
     - 1 error, 1 idle cycle
     - pass
   * - ``urgentmisses`` (seed 624, on a4a3a10)
     - 2 errors, 3 idle cycles
     - 1 error, 2 idle cycles (listed miss)
   * - ``urgentpass`` (seeds 17 and 185, on 6090cc5)
     - 2 errors before the mend
     - pass
   * - ``urgentmisses`` (seeds 35 and 571, on 6090cc5)
     - not run
     - 2 errors, 1 and 3 idle cycles (listed miss)
   * - ``cutruns``
     - 5 errors, 80 egress gaps
     - pass, 0 egress gaps
   * - ``make bench``, 12 runs
     - not run
     - 12 pass, with ``urgentpass`` and ``cutruns`` (169 s)
   * - Workload figures
     - not run
     - 228.96 Gb/s, 3.971 cycles an insert, 0 egress gaps

The gather unit bench (11 runs), the insert engine unit bench (18 cases on
seeds 1 to 8), the gather latency check (at most 4 cycles, bound 8, with
its two demonstrations failing), ``make ci-own`` and ``make formal`` (13 of
13, 4,288 s) pass. The gather unit bench fails in mode 2 when every node is
taken as not cut, so it checks the new mark.

Not checked
-----------

The area of the 512 flip-flops and the new compares is not measured, and
neither synthesis nor the flow was run. A datagram in which many nodes are
cut still walks them all, and no test drains such a datagram from one-cell
runs. The specification's Limits entry on cut datagrams of more than 64
fragments went with the merge, since the case that it described passes. The committed ``searches`` case
file had fallen behind the generator at a4a3a10 and was written again. The
``urgentpass`` seeds hold the case only for the RTL's present timing, as
seeds 1006 and 624 showed.

The ``urgentpass`` traffic does not set the review's timeout of 100 ticks of
100 cycles, which only shapes the generator's margins. Scratch runs of the
random traffic alone, at one packet every 4 cycles, showed two datagrams of
4 and 6 beats, with no fragment of 32 bytes or less, that left with 1 or 2
idle cycles inside while the writer was not urgent. They were not
diagnosed. The four-state reset check did not run: Icarus stops on
``cache_tail_known[index][3]`` in the insert engine, a line of a4a3a10.
