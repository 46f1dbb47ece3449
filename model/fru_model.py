"""Reference model of Shantou-FRU at its ports, after doc/interface.rst."""

import struct

# Register map
ID_VALUE = 0x46525531
REGISTER_RESET = {
    0x000: ID_VALUE,
    0x004: 0x00000001,
    0x008: 0x000003E8,
    0x00C: 0x000F423F,
    0x010: 0x00000040,
}
REGISTER_FIELDS = {
    0x004: 0x00000001,
    0x008: 0x00000FFF,
    0x00C: 0x00FFFFFF,
    0x010: 0x0000007F,
}
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_TIMEOUT = 0x008
ADDRESS_TICK_CYCLES = 0x00C
ADDRESS_FRAGMENT_LIMIT = 0x010
ADDRESS_CELLS_FREE = 0x014
ADDRESS_DESCRIPTORS_FREE = 0x018
ADDRESS_CONTEXTS_LIVE = 0x01C
ADDRESS_COUNTERS = 0x100

COUNTER_NAMES = [
    "FRAGMENTS_IN", "INSERTED", "DATAGRAMS_OUT", "PASS_ROOM", "PASS_REFUSED",
    "PASS_UNSUPPORTED", "PASS_DISABLED", "DROP_NO_CELLS", "DROP_NO_DESC",
    "DROP_QUEUE_FULL", "DROP_LATE", "DROP_ERROR", "DROP_OVERFLOW",
    "DROP_LIMIT", "DUPLICATES", "TRIMMED", "DISCARD_OVERLAP",
    "DISCARD_INVALID", "TIMEOUTS", "PASS_OUT",
]
COUNTER_INDEX = {name: index for index, name in enumerate(COUNTER_NAMES)}

# Outcome counters: every packet ends in exactly one of these
OUTCOMES = [
    "INSERTED", "DUPLICATES", "PASS_ROOM", "PASS_REFUSED", "PASS_UNSUPPORTED",
    "PASS_DISABLED", "DROP_NO_CELLS", "DROP_NO_DESC", "DROP_QUEUE_FULL",
    "DROP_LATE", "DROP_ERROR", "DROP_OVERFLOW", "DROP_LIMIT",
]

# Buffer sizes
CELLS = 1024                # BANKS = 8 banks of 128 cells
CELL_BYTES = 64
DESCRIPTORS = 512
DESCRIPTOR_RESERVE = 4
SETS = 64
WAYS = 4
REFUSED_KEYS = 16
MAX_PACKET_BYTES = 9600
MAX_IP_BYTES = 65535
MAX_FRAGMENT_END = 65528
IPV6_SCAN_BYTES = 128

# Egress user flags
USER_DATAGRAM = 0b00
USER_PASS = 0b01
USER_UNSUPPORTED = 0b11


# Packet building

def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4_packet(source, destination, protocol, identification, offset, more,
                payload, options=b"", dont_fragment=False, reserved=False,
                ttl=64, tos=0, total_length=None, ihl=None, padding=b"",
                checksum=True):
    """An IPv4 packet; offset is in bytes and must be a multiple of 8."""
    if ihl is None:
        ihl = 5 + len(options) // 4
    header_length = 20 + len(options)
    if total_length is None:
        total_length = header_length + len(payload)
    flags = (4 if reserved else 0) | (2 if dont_fragment else 0) | (1 if more else 0)
    flags_offset = (flags << 13) | ((offset // 8) & 0x1FFF)
    header = bytearray(struct.pack(
        ">BBHHHBBH4s4s", (4 << 4) | (ihl & 15), tos, total_length & 0xFFFF,
        identification & 0xFFFF, flags_offset, ttl, protocol & 0xFF, 0,
        source.to_bytes(4, "big"), destination.to_bytes(4, "big")))
    header += options
    if checksum:
        struct.pack_into(">H", header, 10, ipv4_checksum(header))
    return bytes(header) + bytes(payload) + bytes(padding)


def ipv6_packet(source, destination, identification, offset, more, payload,
                extensions=(), next_header=17, hop_limit=64, flow_label=0,
                payload_length=None, padding=b"", fragment=True,
                fragment_reserved=0):
    """An IPv6 packet with extension headers and a Fragment header.

    extensions lists (type, body) pairs placed ahead of the Fragment header;
    each body is padded to a multiple of 8 bytes with its first two bytes
    (Next Header, length) filled in here.
    """
    chain = []
    for kind, body in extensions:
        body = bytearray(body)
        if len(body) < 8:
            body += bytes(8 - len(body))
        if len(body) % 8:
            body += bytes(8 - len(body) % 8)
        chain.append([kind, body])
    kinds = [kind for kind, _ in chain]
    if fragment:
        kinds.append(44)
    after = next_header
    blocks = bytearray()
    for index, (kind, body) in enumerate(chain):
        body[0] = kinds[index + 1] if index + 1 < len(kinds) else after
        body[1] = len(body) // 8 - 1
        blocks += body
    if fragment:
        blocks += struct.pack(">BBHI", after, fragment_reserved,
                              ((offset // 8) << 3) | (1 if more else 0),
                              identification & 0xFFFFFFFF)
    first = kinds[0] if kinds else after
    body = bytes(blocks) + bytes(payload)
    if payload_length is None:
        payload_length = len(body)
    base = struct.pack(">IHBB16s16s", (6 << 28) | (flow_label & 0xFFFFF),
                       payload_length & 0xFFFF, first, hop_limit,
                       source.to_bytes(16, "big"),
                       destination.to_bytes(16, "big"))
    return base + body + bytes(padding)


def to_beats(packet):
    """Split a packet into 32-byte beats: (data as int, keep, last)."""
    beats = []
    for start in range(0, len(packet), 32):
        chunk = packet[start:start + 32]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        beats.append((data, keep, start + 32 >= len(packet)))
    return beats


def pattern(length, seed):
    """Payload bytes that differ between fragments and offsets."""
    return bytes(((seed * 131 + index * 7 + (index >> 8) * 13) & 0xFF)
                 for index in range(length))


# Parsing

class Header:
    """What the block learns from a packet's header."""

    def __init__(self):
        self.supported = False
        self.malformed = False
        self.ipv6 = False
        self.key = 0
        self.offset = 0
        self.more = False
        self.header_bytes = 0
        self.payload_bytes = 0
        self.stated_length = 0
        self.kept_header = b""
        self.next_header_at = 0
        self.fragment_next_header = 0
        self.extension_bytes = 0


def parse(packet):
    header = Header()
    if len(packet) < 1:
        return header
    version = packet[0] >> 4
    if version == 4:
        _parse_ipv4(packet, header)
    elif version == 6:
        _parse_ipv6(packet, header)
    return header


def _parse_ipv4(packet, header):
    ihl = packet[0] & 15
    if ihl < 5 or len(packet) < 20:
        return
    flags_offset = (packet[6] << 8) | packet[7]
    header.more = bool(flags_offset & 0x2000)
    header.offset = (flags_offset & 0x1FFF) * 8
    if not header.more and header.offset == 0:
        return
    header.supported = True
    total_length = (packet[2] << 8) | packet[3]
    header.header_bytes = ihl * 4
    header.stated_length = total_length
    header.payload_bytes = total_length - ihl * 4
    source = int.from_bytes(packet[12:16], "big")
    destination = int.from_bytes(packet[16:20], "big")
    protocol = packet[9]
    identification = (packet[4] << 8) | packet[5]
    header.key = (source << 56) | (destination << 24) | (protocol << 16) | identification
    header.kept_header = packet[:ihl * 4]
    if total_length < ihl * 4:
        header.malformed = True
    _common_checks(packet, header)


def _parse_ipv6(packet, header):
    if len(packet) < 40:
        return
    header.ipv6 = True
    next_header = packet[6]
    next_header_at = 6
    position = 40
    while next_header in (0, 43, 60) and position + 8 <= IPV6_SCAN_BYTES and position + 2 <= len(packet):
        next_header_at = position
        next_header = packet[position]
        position += (packet[position + 1] + 1) * 8
    if next_header != 44 or position + 8 > IPV6_SCAN_BYTES or position + 8 > len(packet):
        return
    fragment = packet[position:position + 8]
    offset_flags = (fragment[2] << 8) | fragment[3]
    header.more = bool(offset_flags & 1)
    header.offset = (offset_flags >> 3) * 8
    if not header.more and header.offset == 0:
        return
    header.supported = True
    payload_length = (packet[4] << 8) | packet[5]
    header.stated_length = 40 + payload_length
    header.header_bytes = position + 8
    header.payload_bytes = 40 + payload_length - (position + 8)
    source = int.from_bytes(packet[8:24], "big")
    destination = int.from_bytes(packet[24:40], "big")
    identification = int.from_bytes(fragment[4:8], "big")
    header.key = (source << 160) | (destination << 32) | identification
    header.next_header_at = next_header_at
    header.fragment_next_header = fragment[0]
    header.extension_bytes = position - 40
    kept = bytearray(packet[:position])
    kept[next_header_at] = fragment[0]
    header.kept_header = bytes(kept)
    if header.payload_bytes < 0:
        header.malformed = True
    _common_checks(packet, header)


def _common_checks(packet, header):
    if len(packet) < header.stated_length:
        header.malformed = True
    if header.more and (header.payload_bytes <= 0 or header.payload_bytes % 8):
        header.malformed = True
    if header.offset + max(header.payload_bytes, 0) > MAX_FRAGMENT_END:
        header.malformed = True
    if len(packet) > MAX_PACKET_BYTES:
        header.malformed = True


def fold(key):
    value = 0
    for index in range(9):
        value ^= (key >> (32 * index)) & 0xFFFFFFFF
    return value


def key_set(key):
    value = fold(key)
    return (value & 63) ^ ((value >> 16) & 63)


def key_signature(key):
    value = fold(key)
    return ((value >> 8) & 0xFF) ^ ((value >> 24) & 0xFF)


def ipv4_key(source, destination, protocol, identification):
    return (source << 56) | (destination << 24) | (protocol << 16) | identification


def ipv6_key(source, destination, identification):
    return (source << 160) | (destination << 32) | identification


def cells_for(byte_count):
    return (byte_count + CELL_BYTES - 1) // CELL_BYTES


# Reassembly

class Piece:
    def __init__(self, start, end, data):
        self.start = start
        self.end = end
        self.data = data


class Context:
    def __init__(self, key, ipv6):
        self.key = key
        self.ipv6 = ipv6
        self.pieces = []
        self.fragments = 0
        self.byte_count = 0
        self.total = None
        self.header = None
        self.marked = None
        self.uncertain = False
        self.closing = False
        self.first_cycle = None
        self.cells = 0
        self.descriptors = 0
        self.small = False
        self.trimmed = False


class Output:
    def __init__(self, packet, user, fragments, gap_free, cells, descriptors, key=None):
        self.key = key
        self.packet = packet
        self.user = user
        self.fragments = fragments
        self.gap_free = gap_free
        self.cells = cells
        self.descriptors = descriptors

    @property
    def ordered(self):
        return self.user != USER_DATAGRAM


class Model:
    """Fragments in, in arrival order; datagrams, pass-through packets and counters out.

    Timing inside the block is not modelled. Each fragment is inserted before
    the next one arrives, and the egress either drains at once or, with
    drain off, holds every output and its cells until drain() is called.
    """

    def __init__(self):
        self.core_reset()
        self.register_reset()

    def core_reset(self):
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.contexts = {}
        self.closed = {}
        self.refused = []
        self.refusing = set()
        self.refused_since = {}
        self.refusing_since = None
        self.now = None
        self.cells_free = CELLS
        self.descriptors_free = DESCRIPTORS
        self.outputs = []
        self.held = []
        self.drain_on = True
        self.uncertain = set()

    def register_reset(self):
        self.registers = dict(REGISTER_RESET)

    # Settings

    def write(self, address, value, strobe=0xF):
        if address not in REGISTER_FIELDS:
            return
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        old = self.registers[address]
        self.registers[address] = ((old & ~mask) | (value & mask)) & REGISTER_FIELDS[address]

    @property
    def enabled(self):
        return bool(self.registers[ADDRESS_CONTROL] & 1)

    @property
    def fragment_limit(self):
        return self.registers[ADDRESS_FRAGMENT_LIMIT] & 0x7F

    def read(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == ADDRESS_CELLS_FREE:
            return self.cells_free
        if address == ADDRESS_DESCRIPTORS_FREE:
            return self.descriptors_free
        if address == ADDRESS_CONTEXTS_LIVE:
            return len(self.contexts)
        index = (address - ADDRESS_COUNTERS) // 4
        if address >= ADDRESS_COUNTERS and address % 4 == 0 and index < len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[index]] & 0xFFFFFFFF
        return None

    # Egress

    def drain(self, on=True):
        self.drain_on = on
        if on:
            for output in self.held:
                self._release(output)
            self.held = []

    def _emit(self, output):
        self.outputs.append(output)
        if output.user == USER_DATAGRAM:
            self.counters["DATAGRAMS_OUT"] += 1
        else:
            self.counters["PASS_OUT"] += 1
        if self.drain_on:
            self._release(output)
        else:
            self.held.append(output)

    def _release(self, output):
        self.cells_free += output.cells
        self.descriptors_free += output.descriptors

    def take_outputs(self):
        outputs = self.outputs
        self.outputs = []
        return outputs

    # Ingress

    def receive(self, packet, rx_error=False, cycle=None):
        """Take one packet, arriving at a core cycle when given; returns its counter."""
        if cycle is not None:
            self.advance(cycle)
        self.now = cycle
        self.counters["FRAGMENTS_IN"] += 1
        header = parse(packet)
        if not header.supported:
            return self._pass(packet, USER_UNSUPPORTED, "PASS_UNSUPPORTED")
        if header.malformed or rx_error:
            return self._count("DROP_ERROR")
        if not self.enabled:
            return self._pass(packet, USER_PASS, "PASS_DISABLED")

        key = (header.ipv6, header.key)
        context = self.contexts.get(key)
        if context is None and key in self.closed:
            return self._count("DROP_LATE")
        if key in self.refused:
            self.refused_since[key] = self.now
        if context is None:
            if key in self.refused:
                self.refused.remove(key)
                self.refused.append(key)
                return self._pass(packet, USER_PASS, "PASS_REFUSED")
            set_index = key_set(header.key)
            if set_index in self.refusing:
                if len(self.refused) < REFUSED_KEYS:
                    self.refused.append(key)
                    self.refused_since[key] = self.now
                else:
                    self.refusing_since = self.now
                return self._pass(packet, USER_PASS, "PASS_ROOM")
            live = sum(1 for other in self.contexts if key_set(other[1]) == set_index)
            if live >= WAYS:
                if len(self.refused) < REFUSED_KEYS:
                    self.refused.append(key)
                    self.refused_since[key] = self.now
                else:
                    self.refusing.add(set_index)
                    self.refusing_since = self.now
                return self._pass(packet, USER_PASS, "PASS_ROOM")
        elif context.closing:
            return self._count("DROP_LATE")

        stored = header.payload_bytes
        if header.offset == 0:
            stored += len(header.kept_header)
        cells = cells_for(stored)
        if cells > self.cells_free:
            return self._count("DROP_NO_CELLS")
        if self.descriptors_free <= DESCRIPTOR_RESERVE:
            return self._count("DROP_NO_DESC")

        if context is None:
            context = Context(key, header.ipv6)
            context.first_cycle = self.now
            self.contexts[key] = context
        if context.fragments >= self.fragment_limit:
            self._mark(context, "DISCARD_INVALID")
            return self._count("DROP_LIMIT")
        context.fragments += 1
        return self._insert(context, header, packet, cells)

    def _count(self, name):
        self.counters[name] += 1
        return name

    def _pass(self, packet, user, name):
        cells = cells_for(len(packet))
        if cells > self.cells_free:
            return self._count("DROP_NO_CELLS")
        self.cells_free -= cells
        self._emit(Output(bytes(packet), user, 1, True, cells, 0))
        return self._count(name)

    def _mark(self, context, reason):
        if context.marked is None:
            context.marked = reason
            self.counters[reason] += 1

    def _insert(self, context, header, packet, cells):
        start = header.offset
        end = header.offset + header.payload_bytes
        payload = packet[header.header_bytes:header.header_bytes + header.payload_bytes]

        # Discard conditions
        if context.total is not None and end > context.total:
            self._mark(context, "DISCARD_INVALID")
            context.uncertain = True
        if not header.more:
            if any(piece.end > end for piece in context.pieces):
                self._mark(context, "DISCARD_INVALID")
                context.uncertain = True
            if context.total is not None and context.total != end:
                self._mark(context, "DISCARD_INVALID")
                context.uncertain = True
            if context.total is None:
                context.total = end
            if header.ipv6:
                rewritten = header.extension_bytes + end
            else:
                rewritten = header.header_bytes + end
            if rewritten > MAX_IP_BYTES:
                self._mark(context, "DISCARD_INVALID")
        if header.payload_bytes <= 32:
            context.small = True

        # Overlaps
        # IPv6 overlaps mark the datagram, and its fragments are then trimmed
        # like IPv4 ones so that it still completes and is freed
        if header.ipv6:
            if any(piece.start < end and start < piece.end for piece in context.pieces):
                self._mark(context, "DISCARD_OVERLAP")
                context.uncertain = True
        # A last fragment with no payload brings its total and keeps nothing
        kept = [(start, end)] if end > start else []
        for piece in sorted(context.pieces, key=lambda item: item.start):
            trimmed = []
            for low, high in kept:
                if piece.end <= low or piece.start >= high:
                    trimmed.append((low, high))
                    continue
                if low < piece.start:
                    trimmed.append((low, piece.start))
                if piece.end < high:
                    trimmed.append((piece.end, high))
            kept = trimmed

        if not kept:
            context.fragments -= 1
            if context.total is not None and context.byte_count == context.total:
                self._complete(context)
            return self._count("DUPLICATES")
        if kept != [(start, end)] and not header.ipv6:
            context.trimmed = True
            self.counters["TRIMMED"] += 1
        for low, high in kept:
            data = payload[low - start:high - start]
            context.pieces.append(Piece(low, high, data))
            context.byte_count += high - low
        if start == 0 and context.header is None:
            context.header = header
        self.cells_free -= cells
        context.cells += cells
        self.descriptors_free -= len(kept)
        context.descriptors += len(kept)
        self.counters["INSERTED"] += 1

        if context.total is not None and context.byte_count == context.total:
            self._complete(context)
        return "INSERTED"

    def _complete(self, context):
        context.closing = True
        del self.contexts[context.key]
        self.closed[context.key] = context
        if context.uncertain:
            self.uncertain.add("TIMEOUTS")
        if context.marked is not None:
            self.cells_free += context.cells
            self.descriptors_free += context.descriptors
            return
        payload = bytearray(context.total)
        for piece in context.pieces:
            payload[piece.start:piece.end] = piece.data
        packet = rewrite(context.header, context.total) + bytes(payload)
        gap_free = not context.small and not context.trimmed
        self._emit(Output(packet, USER_DATAGRAM, context.fragments, gap_free,
                          context.cells, context.descriptors, context.key))

    def forget_closed(self):
        """Closing contexts are gone once their output has had time to leave."""
        held = {output.key for output in self.held}
        self.closed = {key: context for key, context in self.closed.items() if key in held}

    # Timeouts

    def expire(self):
        """Every open datagram times out; refused keys and sets age out."""
        for context in list(self.contexts.values()):
            if context.uncertain:
                self.uncertain.add("TIMEOUTS")
            self.counters["TIMEOUTS"] += 1
            self.cells_free += context.cells
            self.descriptors_free += context.descriptors
        self.contexts = {}
        self.closed = {}
        self.refused = []
        self.refusing = set()

    def advance(self, cycle):
        """Time out what has surely expired by this core cycle.

        A discard comes between TIMEOUT ticks and TIMEOUT ticks plus 16,384
        cycles plus one tick after the first fragment. A datagram inside that
        window makes TIMEOUTS uncertain. Refused keys age the same way from
        their last fragment, and every refusing mark clears together one
        timeout after the last refusal that could not be recorded.
        """
        tick = (self.registers[ADDRESS_TICK_CYCLES] & 0xFFFFFF) + 1
        earliest = (self.registers[ADDRESS_TIMEOUT] & 0xFFF) * tick
        latest = earliest + 16384 + tick
        for context in list(self.contexts.values()):
            if context.first_cycle is None:
                continue
            age = cycle - context.first_cycle
            if age >= latest:
                self.counters["TIMEOUTS"] += 1
                self.cells_free += context.cells
                self.descriptors_free += context.descriptors
                del self.contexts[context.key]
            elif age >= earliest:
                self.uncertain.add("TIMEOUTS")
        for key in list(self.refused):
            since = self.refused_since.get(key)
            if since is not None and cycle - since >= latest:
                self.refused.remove(key)
        if self.refusing_since is not None and cycle - self.refusing_since >= latest:
            self.refusing = set()
            self.refusing_since = None

    def uncertain_completion(self):
        """True when a marked datagram may complete or time out by reading."""
        return any(context.uncertain for context in self.contexts.values())

    def counter_values(self):
        return [self.counters[name] & 0xFFFFFFFF for name in COUNTER_NAMES]


def rewrite(header, total):
    kept = bytearray(header.kept_header)
    if header.ipv6:
        struct.pack_into(">H", kept, 4, header.extension_bytes + total)
        return bytes(kept)
    struct.pack_into(">H", kept, 2, len(kept) + total)
    flags_offset = (kept[6] << 8) | kept[7]
    struct.pack_into(">H", kept, 6, flags_offset & 0xC000)
    struct.pack_into(">H", kept, 10, 0)
    struct.pack_into(">H", kept, 10, ipv4_checksum(kept))
    return bytes(kept)


# Packet-level invariants

def check_datagram(packet):
    """Raise ValueError when a reassembled datagram is not a plain IP packet."""
    version = packet[0] >> 4
    if version == 4:
        ihl = packet[0] & 15
        if ihl < 5 or len(packet) < ihl * 4:
            raise ValueError("IPv4 header length")
        if ipv4_checksum(packet[:ihl * 4]) != 0:
            raise ValueError("IPv4 checksum")
        if ((packet[2] << 8) | packet[3]) != len(packet):
            raise ValueError("IPv4 total length")
        flags_offset = (packet[6] << 8) | packet[7]
        if flags_offset & 0x3FFF:
            raise ValueError("IPv4 fragment fields left")
        return
    if version == 6:
        if ((packet[4] << 8) | packet[5]) + 40 != len(packet):
            raise ValueError("IPv6 payload length")
        next_header = packet[6]
        position = 40
        while next_header in (0, 43, 60) and position + 2 <= len(packet):
            next_header = packet[position]
            position += (packet[position + 1] + 1) * 8
        if next_header == 44:
            raise ValueError("IPv6 Fragment header left")
        return
    raise ValueError("IP version")


def check_identity(counters):
    """Every packet received ends in exactly one outcome counter."""
    total = sum(counters[name] for name in OUTCOMES)
    if total != counters["FRAGMENTS_IN"]:
        raise ValueError("FRAGMENTS_IN %d, outcomes %d" % (counters["FRAGMENTS_IN"], total))
