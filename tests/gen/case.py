"""Case files for the top-level testbench: a script of 320-bit records."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fru_model as fm  # noqa: E402

# Record opcodes, bits 319:312; the bench decodes the same values. A beat
# record holds data in 255:0, tkeep in 287:256, tlast in 288, and then tuser
# and the idle cycles before it (ingress) or tuser and the match flags
# (egress). Other records hold 32-bit fields from bit 0 up.
OP_BEAT = 0x01
OP_EXPECT = 0x02
OP_WAIT = 0x10
OP_WAIT_INGRESS = 0x11
OP_WAIT_SENT = 0x12
OP_CHECK = 0x13
OP_LATENCY = 0x14
OP_WRITE = 0x20
OP_READ = 0x21
OP_COUNTER = 0x22
OP_COUNTERS = 0x23
OP_POLL = 0x24
OP_TREADY = 0x30
OP_RESET_CORE = 0x40
OP_RESET_AXIL = 0x41
OP_ALIGN = 0x42
OP_WAIT_AXI = 0x43
OP_WINDOW_START = 0x50
OP_WINDOW_END = 0x51
OP_FIGURES = 0x52
OP_MEASURE = 0x53
OP_LIMIT = 0x60
OP_SCENARIO = 0x61
OP_END = 0xFF

# Access flags
BACKGROUND = 1
TOLERANT = 2
ABANDON_OK = 4
CONCURRENT = 8
WRITE_ORDER = 16
ADDRESS_FIRST = 32
DATA_FIRST = 64

# Counter check modes
EXACT = 0
ANY = 1
AT_LEAST = 2

RESP_OKAY = 0
RESP_SLVERR = 2

MAX_RECORDS = 1 << 16


def record(op, *fields, data=None):
    value = op << 312
    if data is not None:
        value |= data
    for index, field in enumerate(fields):
        value |= (field & 0xFFFFFFFF) << (32 * index)
    return value


class Case:
    """One bench run: stimulus, expected packets and register checks."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = fm.Model()
        self.records = [record(OP_LIMIT, 0)]
        self.sent = 0
        self.optional = False
        # The model lets a trimmed datagram leave with idle cycles, since its
        # kept pieces can be short. A run whose pieces are all long sets this.
        self.trimmed_gap_free = False
        self.scenarios = 0
        self.fragments_offered = 0
        self.ids = 0

    # Stimulus

    def scenario(self, text):
        self.scenarios += 1
        self.comments = getattr(self, "comments", [])
        self.comments.append("scenario %d: %s" % (self.scenarios, text))
        self.records.append(record(OP_SCENARIO, self.scenarios))

    def send(self, packet, rx_error=False, gap=0, bubbles=None, model=True, pace=True, cycle=None):
        """Offer a packet; gap idle cycles before it, bubbles maps beat to idle cycles.

        cycle, when given, is the packet's arrival in core cycles from the
        start of its traffic, so that the model can age its contexts.

        A paced packet takes, with its gap, at least 4 cycles and one cycle
        for every 25 bytes, the design point of 200 Gb/s and one fragment
        every 4 cycles. Past it the block may drop fragments for a full
        insert queue or ingress buffer.
        """
        beats = fm.to_beats(packet)
        if pace:
            gap = max(gap, 4 - len(beats), -(-len(packet) // 25) - len(beats))
        for index, (data, keep, last) in enumerate(beats):
            idle = gap if index == 0 else (bubbles or {}).get(index, 0)
            fields = data | (keep << 256) | (int(last) << 288)
            fields |= (int(rx_error and last) << 289) | ((idle & 0xFFFF) << 290)
            self.records.append((OP_BEAT << 312) | fields)
        self.sent += 1
        outcome = None
        if model:
            outcome = self.model.receive(packet, rx_error, cycle)
        self.collect()
        return outcome

    def collect(self):
        for output in self.model.take_outputs():
            if output.user == fm.USER_DATAGRAM:
                fm.check_datagram(output.packet)
            gap_free = output.gap_free or (self.trimmed_gap_free and output.user == fm.USER_DATAGRAM)
            self.expect(output.packet, output.user, output.fragments, gap_free)

    def expect(self, packet, user, fragments=1, gap_free=True, optional=None):
        optional = self.optional if optional is None else optional
        ordered = user != fm.USER_DATAGRAM
        for data, keep, last in fm.to_beats(packet):
            fields = data | (keep << 256) | (int(last) << 288) | (user << 289)
            fields |= (int(optional) << 291) | (int(ordered) << 292)
            fields |= (int(gap_free) << 293) | ((min(fragments, 255)) << 294)
            self.records.append((OP_EXPECT << 312) | fields)

    # Waits and checks

    def wait(self, cycles):
        self.records.append(record(OP_WAIT, cycles))
        if cycles >= 200:
            self.model.forget_closed()

    def wait_ingress(self, timeout=20000):
        self.records.append(record(OP_WAIT_INGRESS, timeout))

    def wait_sent(self, packets):
        self.records.append(record(OP_WAIT_SENT, packets))

    def check(self, timeout=4000, quiet=200):
        self.records.append(record(OP_CHECK, timeout, quiet))
        self.model.forget_closed()

    def latency(self, limit, timeout=4000):
        """Like check, and the last packet must start within limit cycles of the last beat in."""
        self.records.append(record(OP_LATENCY, timeout, limit))
        self.model.forget_closed()

    def settle(self, timeout=4000, quiet=200):
        self.wait_ingress()
        self.check(timeout, quiet)

    # Register port

    def write(self, address, value, strobe=0xF, resp=None, flags=0, model=True):
        if resp is None:
            resp = RESP_OKAY if self._mapped(address) else RESP_SLVERR
        if model:
            self.model.write(address, value, strobe)
        self.records.append(record(OP_WRITE, address, value, strobe, resp, flags))

    def read(self, address, expected=None, mask=0xFFFFFFFF, resp=None, flags=0, alternative=None):
        if resp is None:
            resp = RESP_OKAY if self._mapped(address) else RESP_SLVERR
        if expected is None:
            expected = self.model.read(address)
            if expected is None:
                expected = 0
        if alternative is None:
            alternative = expected
        self.records.append(record(OP_READ, address, expected, mask, resp, flags, alternative))

    def poll(self, address, expected, timeout, mask=0xFFFFFFFF):
        """Read until the value shows up; the estimate counts the whole timeout."""
        self.records.append(record(OP_POLL, address, expected, mask, timeout))
        self.model.forget_closed()

    def wait_expiry(self, timeout_cycles, margin=600):
        """Until every context has timed out and its discard has freed it."""
        self.poll(fm.ADDRESS_CONTEXTS_LIVE, 0, timeout_cycles)
        self.wait(margin)
        self.model.expire()

    def wait_axi(self):
        self.records.append(record(OP_WAIT_AXI))

    @staticmethod
    def _mapped(address):
        if address in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C):
            return True
        return 0x100 <= address < 0x100 + 4 * len(fm.COUNTER_NAMES) and address % 4 == 0

    def counters(self, any_of=(), at_least=None, identity=True, values=None, show=False):
        """Read all counters; the model gives the values unless overridden."""
        at_least = at_least or {}
        values = values or {}
        current = self.model.counters
        for index, name in enumerate(fm.COUNTER_NAMES):
            mode = EXACT
            value = values.get(name, current[name])
            if name in any_of or name in self.model.uncertain:
                mode = ANY
            if name in at_least:
                mode = AT_LEAST
                value = at_least[name]
            self.records.append(record(OP_COUNTER, index, value, mode))
        self.records.append(record(OP_COUNTERS, int(identity) | (int(show) << 1)))
        if identity:
            check = dict(current)
            check.update(values)
            if not any_of and not at_least:
                fm.check_identity(check)

    def idle_state(self):
        """Every cell, descriptor and context back."""
        self.read(fm.ADDRESS_CELLS_FREE, fm.CELLS)
        self.read(fm.ADDRESS_DESCRIPTORS_FREE, fm.DESCRIPTORS)
        self.read(fm.ADDRESS_CONTEXTS_LIVE, 0)

    def tready(self, mode, percent=100):
        self.records.append(record(OP_TREADY, mode, percent))
        self.model.drain(mode != 0)
        self.collect()

    def reset_core(self, cycles=4):
        self.records.append(record(OP_RESET_CORE, cycles))
        self.model.core_reset()

    def reset_axil(self, cycles=8):
        self.records.append(record(OP_RESET_AXIL, cycles))
        self.model.register_reset()

    def align(self, extra=0):
        self.records.append(record(OP_ALIGN, extra))

    # Workload figures

    def measure(self, on):
        self.records.append(record(OP_MEASURE, int(on)))

    def window_start(self):
        self.records.append(record(OP_WINDOW_START))

    def window_end(self, offered):
        self.records.append(record(OP_WINDOW_END, offered))

    def figures(self, offered):
        self.records.append(record(OP_FIGURES, offered))

    # Output

    def estimate(self):
        """Cycles that the run takes on a design that keeps up."""
        cycles = 0
        for value in self.records:
            op = value >> 312
            if op == OP_BEAT:
                cycles += 1 + ((value >> 290) & 0xFFFF)
            elif op == OP_WAIT:
                cycles += value & 0xFFFFFFFF
            elif op in (OP_CHECK, OP_LATENCY):
                cycles += (value >> 32) & 0xFFFFFFFF
            elif op == OP_POLL:
                cycles += (value >> 96) & 0xFFFFFFFF
            elif op in (OP_READ, OP_WRITE):
                cycles += 10
            elif op == OP_COUNTERS:
                cycles += 200
        return cycles

    def save(self, folder, generator):
        self.records.append(record(OP_END))
        # The watchdog allows twice the estimate
        self.records[0] = record(OP_LIMIT, 2 * self.estimate() + 20000)
        if len(self.records) > MAX_RECORDS:
            raise ValueError("%s: %d records" % (self.name, len(self.records)))
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s from model/fru_model.py; do not edit.\n" % generator)
            handle.write("// Run %s, %d records, about %d cycles.\n" % (self.name, len(self.records), self.estimate()))
            for line in getattr(self, "comments", []):
                handle.write("// %s\n" % line)
            for value in self.records:
                handle.write("%080x\n" % value)
        return path


# Traffic helpers

class Flow:
    """Addresses and identification for one datagram."""

    def __init__(self, ipv6, source, destination, identification, protocol=17):
        self.ipv6 = ipv6
        self.source = source
        self.destination = destination
        self.identification = identification
        self.protocol = protocol

    @property
    def key(self):
        if self.ipv6:
            return fm.ipv6_key(self.source, self.destination, self.identification)
        return fm.ipv4_key(self.source, self.destination, self.protocol, self.identification)

    @property
    def set_index(self):
        return fm.key_set(self.key)


def new_flow(rng, ipv6, set_index=None, avoid=None):
    """A random flow, optionally in a given set and not in the sets of avoid."""
    while True:
        if ipv6:
            flow = Flow(True, rng.getrandbits(128), rng.getrandbits(128), rng.getrandbits(32))
        else:
            flow = Flow(False, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
                        rng.choice((6, 17, 47, 50)))
        if set_index is not None and flow.set_index != set_index:
            continue
        if avoid is not None and avoid(flow.set_index):
            continue
        return flow


def fragment_packet(flow, offset, more, payload, **options):
    if flow.ipv6:
        return fm.ipv6_packet(flow.source, flow.destination, flow.identification,
                              offset, more, payload, **options)
    return fm.ipv4_packet(flow.source, flow.destination, flow.protocol,
                          flow.identification, offset, more, payload, **options)


def split_sizes(rng, total, count, step=8, minimum=40, maximum=None):
    """Cut total bytes into count fragments, all but the last a multiple of step."""
    sizes = []
    left = total
    for index in range(count - 1):
        remaining = count - index - 1
        high = (left - minimum * remaining) // step
        low = minimum // step
        if maximum is not None:
            high = min(high, maximum // step)
        size = step * rng.randint(low, max(low, high))
        sizes.append(size)
        left -= size
    sizes.append(left)
    return sizes


def datagram(flow, sizes, seed, options=None):
    """Fragments of one datagram, in order, as (offset, more, packet)."""
    options = options or {}
    fragments = []
    offset = 0
    for index, size in enumerate(sizes):
        more = index < len(sizes) - 1
        payload = fm.pattern(size, seed * 977 + offset)
        fragments.append((offset, more, fragment_packet(flow, offset, more, payload, **options)))
        offset += size
    return fragments
