Shantou-FRU ports and registers
===============================

Shantou-FRU reassembles the IPv4 and IPv6 fragments of one 200GbE ingress
port. Fragments enter on a 256-bit AXI4-Stream from the receive parser.
Complete datagrams leave on a 256-bit AXI4-Stream to the filter engine, one
full beat per cycle, with the IP header rewritten as if the datagram had never
been fragmented. A fragment that the block can't or won't reassemble leaves
unchanged and flagged. Settings and counters sit behind a 32-bit AXI4-Lite
port. This document gives everything that can be seen at the ports, so that
the block can be verified from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - Ingress data, byte 0 of the packet in ``tdata[7:0]``
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     - Byte enables, all ones except on the last beat, where they are
       contiguous from lane 0
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - Receive error, read with ``s_axis_tlast``
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Low only while the core is in reset (the AND of two registers, the ``rst_n`` pin flop and the reset pipeline's ready flop)
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - Egress data, byte 0 in ``tdata[7:0]``
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - Byte enables, as on ingress
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - Bit 0: passed through without reassembly. Bit 1: unsupported header
       (only with bit 0).
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Beat taken by the filter engine
   * - ``s_axil_aclk``
     - in
     - 1
     -
     - Register clock, 500 MHz, rising on every other ``clk`` rising edge
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``s_axil_aclk``
     - Register reset, synchronous, active low
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``
     - in, out
     - 12, 32
     - ``s_axil_aclk``
     - AXI4-Lite slave with 12-bit addresses and 32-bit data
       (``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``,
       ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
       ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``,
       ``rvalid``, ``rready``)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, 0 while ``scan_en`` is 0

Both clocks come from the chip's core root. Their rising edges coincide on
every other ``clk`` edge, so nothing in the block is asynchronous.

Normal operation
----------------

Ingress
~~~~~~~

Each packet is one IP packet, header first, with no link-layer header. The
block takes every beat that is offered while ``s_axis_tready`` is high and
never stalls the port otherwise. The packet's length is given by its beats and
the last beat's ``tkeep``. Bytes past the length that the IP header states
(padding) are ignored, except in a pass-through packet, which leaves whole.

A packet is a supported fragment when:

* IPv4: version 4, header length (IHL) at least 5, and either the
  more-fragments flag (MF) set or a non-zero fragment offset;
* IPv6: version 6, and a Fragment header (Next Header 44) reached within the
  first 128 bytes of the packet through any chain of Hop-by-Hop Options (0),
  Routing (43) and Destination Options (60) headers, with its M flag set or a
  non-zero offset.

Any other packet is unsupported, and so is a packet that ends inside its
base header (for IPv4 the first 20 bytes), or inside the extension headers
ahead of its Fragment header, or inside the Fragment header. It leaves
unchanged with ``m_axis_tuser`` = ``11``.

A supported fragment is dropped whole, and counted in ``DROP_ERROR``, when
any of the following holds (an unsupported packet with a receive error is
passed through like any other):

* it arrives with ``s_axis_tuser`` high on its last beat;
* the packet is shorter than the IP header states (IPv4 total length, or 40
  plus the IPv6 payload length), or the IPv4 total length is less than the
  header length;
* it is not the last fragment (MF or M set) and its payload is empty or not a
  multiple of 8 bytes;
* its end (offset plus payload) passes 65,528 bytes;
* the packet is longer than 9,600 bytes.

The fragment's key is its version with, for IPv4, the source, destination,
protocol and identification, and for IPv6, the source, destination and
identification of the Fragment header. Its payload is everything after the
IPv4 header, or after the IPv6 Fragment header, up to the stated length.

Reassembly
~~~~~~~~~~

A fragment whose key has a live context joins that datagram. A fragment with
a new key gets a new context, when its set has room. Contexts are held in 64
sets of 4. The set comes from the 32-bit fold ``h`` of the key, the
exclusive OR of its nine 32-bit words (an IPv4 key stands in bits 87 to 0,
as source 87:56, destination 55:24, protocol 23:16 and identification 15:0;
an IPv6 key as source 287:160, destination 159:32 and identification
31:0)::

    set = h[5:0] ^ h[21:16]

Each fragment is stored, with its payload, and the datagram's fragments are
kept sorted by offset. The datagram is complete when the last fragment (MF or M
clear) has been seen, which gives the total payload length, and the bytes kept
add up to exactly that length. This is checked after every fragment, a
duplicate too. It then leaves as one packet.

For IPv4, overlapping fragments are trimmed so that the first arrival is
kept. A new fragment loses the bytes that an earlier fragment already holds,
in multiples of 8 bytes. If an earlier fragment lies wholly inside the new
one, the new one is split around it. A fragment with nothing left is a
duplicate: it is freed and counted in ``DUPLICATES``. Each fragment that is
trimmed or split is counted once in ``TRIMMED``.

For IPv6, any overlap marks the datagram for discard. Its fragments are
still trimmed as above, so that the datagram completes and is freed; an IPv6
fragment with nothing left counts in ``DUPLICATES``, and IPv6 fragments never
count in ``TRIMMED``.

A datagram is also marked for discard when:

* a fragment ends past the total length, once that is known;
* a last fragment arrives while a stored fragment ends past its end, or a
  second last fragment gives a different total;
* the rewritten datagram would pass 65,535 bytes (IPv4: header plus total
  payload; IPv6: extension headers kept plus total payload);
* more than ``FRAGMENT_LIMIT`` fragments have been inserted (the fragment over
  the limit is dropped and counted in ``DROP_LIMIT``).

A marked datagram never leaves. It is freed when it completes or times out,
and counted once in ``DISCARD_OVERLAP`` (IPv6 overlap) or ``DISCARD_INVALID``
(every other reason) when it is marked.

Egress
~~~~~~

A reassembled datagram leaves with ``m_axis_tuser`` = ``00``. Its header is
that of the first-arriving fragment with offset 0, rewritten:

* IPv4: total length = header length plus total payload, MF cleared (DF and
  the reserved flag as received), fragment offset 0, and the header checksum
  updated from the received one for the changed fields (RFC 1624), so that
  an error in the received checksum is kept. Options are kept as received.
* IPv6: the Fragment header is removed, the Next Header field of the header
  ahead of it takes the Fragment header's Next Header, and the payload length
  becomes the bytes of extension headers kept plus the total payload.

The payload follows the header without a gap. Every beat but the last has
all 32 bytes. The beats of one packet leave on consecutive cycles whenever
``m_axis_tready`` is high: there is no idle cycle inside a packet. The
block holds ``m_axis_tdata``, ``tkeep``, ``tuser`` and ``tlast`` steady while
``m_axis_tvalid`` is high and ``m_axis_tready`` low.

A pass-through packet leaves exactly as it arrived, with ``m_axis_tuser`` =
``01`` (no room, refused key, block disabled) or ``11`` (unsupported).

Packets leave in the order in which they become ready: a datagram when its
completing fragment has been inserted, a pass-through packet after its last
beat has been stored. Pass-through packets keep their arrival order among
themselves. Any other order between packets is free.

Refused keys
~~~~~~~~~~~~

When a fragment with a new key finds all four contexts of its set live, it is
passed through with ``m_axis_tuser`` = ``01`` and counted in ``PASS_ROOM``, and
its key enters a table of 16 refused keys. Every later fragment of a refused
key is passed through too, counted in ``PASS_REFUSED``, even after a context
of its set frees, so that a datagram leaves either whole or entirely as
flagged fragments. The table is checked one entry every 64 cycles, so a
refused key leaves it between ``TIMEOUT`` minus 1 ticks and ``TIMEOUT`` ticks
plus 1,024 cycles after its last fragment.

When the table is full, the set of the key that could not be recorded is
marked refusing. Every new key of a refusing set is then passed through
(counted in ``PASS_ROOM``) and recorded if the table has room again. All
refusing marks clear together, between ``TIMEOUT`` minus 1 ticks and
``TIMEOUT`` ticks after the last refusal that could not be recorded. Keys
with a live context in that set are not affected. A key refused for lack of
room is recorded even when its fragment is then dropped for lack of cells or
a queue place.

Admission
~~~~~~~~~

A fragment is admitted when its verdict, which needs only its first four
beats, is known. The fragment buffer holds 1,024 cells of 64 bytes (8 banks
of 128 cells). A fragment to be stored needs cells for its stored bytes, a
descriptor, and a place in the insert queue of 24 jobs. A pass-through
packet needs cells and a queue place. Admission also refuses a place while
the queued jobs and the fragments still being searched number 28 together.
When one of these can't be reserved the packet is dropped whole and counted
in ``DROP_NO_CELLS``, ``DROP_NO_DESC`` or ``DROP_QUEUE_FULL``, checked in
that order. A dropped
fragment with a new key gets no context. Four descriptors are kept back from
admission for the split of covering fragments.

The stored bytes of a fragment are its payload, plus its header when its
offset is 0 (an IPv6 header without its Fragment header). A pass-through
packet stores every byte. Its cells are reserved for its stated length (9,600
bytes when that can't be read), and padding past them takes more cells as its
beats arrive.

A fragment whose context is closing (complete or being discarded) is a late
duplicate. It is dropped and counted in ``DROP_LATE``. A complete
datagram's context is freed once the gather has read its cells, which can be
before its last beat leaves. A later fragment of its key is a fragment of a
new key.

When the ingress holding buffer of 22 beats or the lookup's queue of 4
headers is full, because verdicts or buffer writes fall behind, the beats
that can't be held are lost. The packet they belong to is dropped whole and
counted in ``DROP_OVERFLOW``. At the design point (fragments of 100 bytes or
more) this does not happen.

Timeouts
~~~~~~~~

Time is counted in ticks of ``TICK_CYCLES`` plus 1 core cycles, and a
context records the tick of its first fragment. A datagram that is not
complete ``TIMEOUT`` ticks after the start of that tick is discarded, counted
in ``TIMEOUTS``, and its context, descriptors and cells are freed. Contexts
are checked one every 64 cycles, so the discard comes between ``TIMEOUT``
minus 1 ticks and ``TIMEOUT`` ticks plus 16,384 cycles after the first
fragment.
``TIMEOUT`` plus the ticks in 16,384 cycles must stay below 4,096. A context
with fragments still on their way to the insert engine is checked again on
the next round.

Disabled block
~~~~~~~~~~~~~~

With ``CONTROL.ENABLE`` at 0, every new packet is passed through (``01``,
counted in ``PASS_DISABLED``, or ``11`` when unsupported), except that a
supported fragment that is malformed or has a receive error is still dropped
and counted in ``DROP_ERROR``. Datagrams already being reassembled complete
or time out as usual, but their new fragments pass through.

A packet takes the value of ``ENABLE`` that the lookup samples for its
header, 4 cycles after the packet's deciding beat. The deciding beat is the
first beat of an IPv4 packet or of another version, and the fourth beat of
an IPv6 packet, or its last beat when it is shorter. For example, with
``ENABLE`` written 1 and the write response accepted in cycle t, a fragment
whose deciding beat comes in cycle t - 2 or later is looked up as enabled,
and one whose deciding beat comes in cycle t - 5 or earlier passes through.

Limits
~~~~~~

* Fragments, or what a trimmed or split fragment keeps, of 32 bytes of
  payload or less can leave gaps in the egress of their datagram.
* Fragments under 100 bytes at line rate ask for more than one insert per 4
  cycles. They wait in the insert queue and, when it is full, are dropped
  and counted in ``DROP_QUEUE_FULL``.
* Padding of a pass-through packet past the cells of its stated length takes
  its cells from where the first ones came from (the never-used cells or one
  of the two free lists) and only while that source holds more than 152
  cells, so that no admission already decided can find it short. Otherwise
  the packet is dropped and counted in ``DROP_NO_CELLS``.
* Fragment ends are kept in 8-byte units, so an IPv6 datagram whose payload
  ends between 65,529 and 65,535 bytes is dropped as malformed.
* A datagram needs a cell for every started 64 bytes that each of its
  fragments stores. One that needs more cells than the buffer holds can't be
  reassembled and times out (with 8 banks, an IPv4 datagram of 65,535 bytes
  is one).
* A datagram of many fragments that arrive out of order back to back waits on
  the insert engine's searches, two at a time for each datagram, about 20
  cycles each. Out-of-order fragments of one datagram closer than 20 cycles
  apart can fill the insert queue, and past its 24 jobs they are dropped.
* A fragment split around more stored fragments than there are spare
  descriptors waits in the insert engine until descriptors are freed.
* With more than 20 datagrams in flight in turn, inserts miss the insert
  engine's cache of 20 recent contexts and each takes a search of its
  datagram's list. Eight searches run at once, so the rate falls as the lists
  grow. With 32 datagrams of up to 24 fragments in flight in turn it is about
  one insert per 3.2 cycles.
* ``CELLS_FREE``, and the cells that admission sees, count a released run
  once it is back on a free list. A run of a trimmed fragment, a discarded
  datagram or a dropped fragment is first walked by the free list, one cell
  every 2 cycles, so ``CELLS_FREE`` is exact once the block has been idle
  that long.

Clocks and resets
-----------------

``rst_n`` resets the core domain, ``s_axil_aresetn`` the register domain. Each
must be held low for at least 4 cycles of its own clock (``rst_n`` 4 ns,
``s_axil_aresetn`` 8 ns). Each is registered at its pin and spread through a
registered tree, so the domain leaves reset 3 cycles of its clock after the
pin rises.

Core reset alone:

* every context, fragment, queued job, partial output, refused key and
  refusing mark is lost, the free lists and descriptors return to empty,
  and every counter returns to 0;
* ``s_axis_tready`` is low from the first cycle after ``rst_n`` is sampled low
  until 4 cycles after it is sampled high, and ``m_axis_tvalid`` is low while
  the core is in reset;
* an ingress packet in progress is lost without a count. The first beat taken
  after reset starts a new packet, so the receive parser must start at a
  packet boundary, as it does when reset with the port;
* an egress packet in progress is cut without ``m_axis_tlast``. The filter
  engine is reset with the port;
* the register domain carries on. Settings keep their values, AXI4-Lite
  accesses complete normally, and counters read as 0 while the core is in
  reset. The status registers read whatever the core holds at that time.

Register reset alone:

* every setting returns to its reset value, which the core uses from then on;
* an AXI4-Lite access in progress is abandoned without a response.
  ``awready``, ``wready`` and ``arready`` are low, and ``bvalid`` and
  ``rvalid`` are low, from the first ``s_axil_aclk`` edge that samples
  ``s_axil_aresetn`` low until 3 cycles after it is sampled high;
* the core carries on with fragments and counters.

Both together: as each alone. An access in the first cycle after either reset
ends is served normally.

Registers
---------

Addresses are byte addresses, each register 32 bits wide, decoded on all 12
bits. Write strobes are honoured byte by byte on settings, and bits outside a
field read as 0. A read or write of an address that is not listed (an
unaligned one too) gets ``SLVERR``, reads as 0 and changes nothing. A write
to a read-only register gets ``OKAY`` and changes nothing. The slave takes one
write and one read at a time, and the write address and data may come in
either order. A write takes effect in the cycle its response is accepted
(``bvalid`` and ``bready`` high). A read samples its register when its
address is accepted, so a read whose address is taken in or before that
cycle returns the value before the write. Read data comes 2 ``s_axil_aclk``
cycles after the address. A counter counts an event one core cycle after it
happens, and a read never sees half an update.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46525531
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 ``ENABLE``
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x000003E8
     - Bits 11:0, datagram timeout in ticks
   * - 0x00C
     - ``TICK_CYCLES``
     - RW
     - 0x000F423F
     - Bits 23:0, core cycles per tick minus 1 (1 ms by default)
   * - 0x010
     - ``FRAGMENT_LIMIT``
     - RW
     - 0x00000040
     - Bits 6:0, most fragments inserted per datagram, 1 to 127. 0 is not
       supported.
   * - 0x014
     - ``CELLS_FREE``
     - RO
     - 
     - Bits 10:0, cells in the free lists and never used. A stored
       fragment's cells are freed when its datagram leaves or is freed. All
       the cells of a fragment with nothing left are freed when it is
       inserted. So are the cells of a fragment split around an earlier one
       that lie wholly ahead of the earlier one's end, when it keeps nothing
       ahead of the earlier one.
   * - 0x018
     - ``DESCRIPTORS_FREE``
     - RO
     - 
     - Bits 9:0, free descriptors
   * - 0x01C
     - ``CONTEXTS_LIVE``
     - RO
     - 
     - Bits 8:0, contexts in use
   * - 0x100 + 4n
     - counter n
     - RO
     - 0
     - 32-bit event count, wrapping, cleared only by core reset

Settings take effect in the core within 2 core cycles of the write response.
``TIMEOUT``, ``TICK_CYCLES`` and ``FRAGMENT_LIMIT`` should be changed only
while the block is disabled and empty.

Counters
~~~~~~~~

Each counter adds one for each event, and a packet is counted once, by its
final outcome.

.. list-table::
   :header-rows: 1

   * - n
     - Name
     - Counts
   * - 0
     - ``FRAGMENTS_IN``
     - Packets received, of every kind
   * - 1
     - ``INSERTED``
     - Fragments (or split pieces' parents) linked into a datagram
   * - 2
     - ``DATAGRAMS_OUT``
     - Reassembled datagrams sent, each counted when its last beat is taken
   * - 3
     - ``PASS_ROOM``
     - Fragments passed through for lack of a context
   * - 4
     - ``PASS_REFUSED``
     - Fragments of a refused key passed through
   * - 5
     - ``PASS_UNSUPPORTED``
     - Unsupported packets passed through
   * - 6
     - ``PASS_DISABLED``
     - Fragments passed through while disabled
   * - 7
     - ``DROP_NO_CELLS``
     - Packets dropped for lack of cells
   * - 8
     - ``DROP_NO_DESC``
     - Fragments dropped for lack of a descriptor
   * - 9
     - ``DROP_QUEUE_FULL``
     - Packets dropped with the insert queue full
   * - 10
     - ``DROP_LATE``
     - Fragments of a closing datagram
   * - 11
     - ``DROP_ERROR``
     - Fragments with a receive error or a malformed header
   * - 12
     - ``DROP_OVERFLOW``
     - Packets lost to a full ingress buffer or header queue
   * - 13
     - ``DROP_LIMIT``
     - Fragments past the fragment limit
   * - 14
     - ``DUPLICATES``
     - Fragments with nothing left after trimming
   * - 15
     - ``TRIMMED``
     - IPv4 fragments trimmed or split
   * - 16
     - ``DISCARD_OVERLAP``
     - IPv6 datagrams marked for discard for an overlap
   * - 17
     - ``DISCARD_INVALID``
     - Datagrams marked for discard for any other reason
   * - 18
     - ``TIMEOUTS``
     - Datagrams discarded at their timeout, marked ones too
   * - 19
     - ``PASS_OUT``
     - Pass-through packets sent, each counted when its last beat is taken

Every packet received ends in exactly one of ``INSERTED``, ``DUPLICATES``,
``DROP_*`` or a ``PASS_*`` counter other than ``PASS_OUT``, once the block is
idle. A fragment that is trimmed or split counts in ``INSERTED`` and in
``TRIMMED``.
