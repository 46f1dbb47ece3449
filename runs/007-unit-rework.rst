Unit rework for size and timing
===============================

The netlist of commit 96b2a84 had 327,898 cells and 62,000 flip-flops, and
its global placement was at -2,005 ps. Both came mostly from buffers held in
flip-flops and from wide decodes and mux trees over them, so every large unit
was cut and retimed on its own branch and then merged. Each buffer was sized
from its peak occupancy in all 12 bench runs, logged with a temporary probe
that was not committed, and each depth and its reason is in
``doc/units.rst``.

Figures are from ``scripts/unit_timing MODULE`` (each unit synthesized alone
to the ASAP7 LVT and RVT cells, OpenSTA at SS, 1,000 ps, 30 ps uncertainty,
5% OCV, 250 ps on every port). Before is commit 3a596a8, after is the unit's
last commit before the merge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flip-flops before
     - Flip-flops after
     - Slack before (ps)
     - Slack after (ps)
   * - ``fru_insert_engine``
     - 116,121
     - 68,535
     - 17,816
     - 14,424
     - -225.3
     - +44.7
   * - ``fru_context_lookup``
     - 61,544
     - 37,808
     - 12,969
     - 10,366
     - -205.1
     - +170.3
   * - ``fru_cell_writer``
     - 56,401
     - 36,423
     - 14,296
     - 11,888
     - -344.7
     - +277.4
   * - ``fru_gather_engine``
     - 55,790
     - 30,204
     - 14,231
     - 8,076
     - +77.0
     - +198.1
   * - ``fru_free_list``
     - 14,724
     - 3,235
     - 1,898
     - 398
     - +16.6
     - +168.6
   * - ``fru_crossbar``
     - 9,080
     - 9,127
     - 2,900
     - 2,944
     - +308.3
     - +310.4
   * - ``fru_descriptor_pool``
     - 8,279
     - 8,279
     - 1,005
     - 1,005
     - +76.1
     - +76.1
   * - ``fru_header_extract``
     - 5,407
     - 5,407
     - 1,076
     - 1,076
     - +172.4
     - +172.4

The main changes:

* Insert engine: the context cache from 32 to 20 entries (16 lost 123
  fragments in the workload), retire queues from 8 to 4, the cached word's
  fixed fields kept apart and written only at apply, search decisions
  registered and applied in the lane's address cycle (the level step stays
  at 2 cycles), retire pulses from registers.
* Context lookup: set selection pipelined so that no path decodes a queue
  entry and a 256-entry array in one cycle, header queue from 8 to 4, a
  32-entry table of pending jobs in place of 256 five-bit counters, tags
  behind clock gates.
* Cell writer: beat buffer from 32 to 22 beats, verdicts decoded into a
  plan queue, stores behind clock gates. A pass-through packet whose length
  can't be read no longer pops its unused reserved cells one per cycle after
  its last word; they go back to the free list at once. The writer unit bench
  has a case that overflowed the verdict queue before the fix.
* Free list: the 1,024-bit mark map is gone. A released run's last cell is
  written beside its link, and the count walk tells credited cells from it.
* Gather: one ring of 80 four-byte lanes, reserved at read issue, replaces
  the data FIFO, stage register, accumulator and skid register. Node queue
  from 32 to 16, release queue from 64 to 48, retire queue from 16 to 8.
* Crossbar: the pair select and late-read flag copied for each 64-bit slice
  of a channel register.

Together the units lost one datagram of the workload (20 fragments): the
insert queue of 16 jobs filled once. The likeliest cause, not isolated, is
that the lookup now takes bank C for every IPv6 header that it looks up. With 18 jobs (commit 57ea2ac) all 12
bench runs pass with 228.96 Gb/s in, 3.980 cycles an insert, no egress gap
and no fragment lost.

Not met at unit level: the insert engine (+44.7 ps, at the apply registers
into a retire-queue clock gate) and the descriptor pool (+76.1 ps, claim in
to grant out with 250 ps assumed on each port) are under the 150 ps kept for
wires. The free list's worst path is also port to port.
