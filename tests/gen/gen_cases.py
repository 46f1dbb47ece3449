#!/usr/bin/env python3
"""Write the bench's case files into tests/cases, one per run."""

import argparse
import os
import random
import sys
import zlib

from case import (Case, Flow, new_flow, fragment_packet, split_sizes, datagram, fm,
                  BACKGROUND, TOLERANT, ABANDON_OK, CONCURRENT, WRITE_ORDER, ADDRESS_FIRST, DATA_FIRST,
                  RESP_OKAY, RESP_SLVERR)

GENERATOR = "tests/gen/gen_cases.py"


def shuffled(case, items):
    items = list(items)
    case.random.shuffle(items)
    return items


def random_sizes(case, total, count, minimum=40, maximum=None):
    return split_sizes(case.random, total, count, minimum=minimum, maximum=maximum)


def send_all(case, fragments, gap=(0, 0), bubbles=False):
    for _, _, packet in fragments:
        bubble = None
        if bubbles and len(packet) > 64 and case.random.random() < 0.3:
            bubble = {case.random.randint(1, (len(packet) - 1) // 32): case.random.randint(1, 3)}
        case.send(packet, gap=case.random.randint(*gap), bubbles=bubble)


def interleave(case, datagrams):
    """Fragments of several datagrams, each in its own order, mixed at random."""
    queues = [list(fragments) for fragments in datagrams]
    mixed = []
    while any(queues):
        queue = case.random.choice([queue for queue in queues if queue])
        mixed.append(queue.pop(0))
    return mixed


IPV6_CHAINS = [
    [],
    [(0, b"")],
    [(0, bytes(14)), (43, bytes([0, 0, 0, 0]) + bytes(20)), (60, b"")],
    [(60, bytes(30))],
    [(43, bytes(6))],
]


def run_ordered(case):
    rng = case.random

    case.scenario("IPv4 in order, with options and flags")
    for options in ({}, {"options": bytes([1, 1, 1, 0])}, {"options": bytes([7]) + bytes(39)},
                    {"dont_fragment": True}, {"reserved": True, "tos": 0x2E, "ttl": 3}):
        flow = new_flow(rng, False)
        count = rng.randint(3, 8)
        sizes = random_sizes(case, rng.randint(60 * count, 180 * count), count)
        send_all(case, datagram(flow, sizes, rng.getrandbits(16), options), gap=(0, 3))
    case.settle()

    case.scenario("IPv4 shuffled")
    for _ in range(5):
        flow = new_flow(rng, False)
        count = rng.randint(3, 10)
        sizes = random_sizes(case, rng.randint(60 * count, 200 * count), count)
        send_all(case, shuffled(case, datagram(flow, sizes, rng.getrandbits(16))), gap=(0, 2))
    case.settle()

    case.scenario("IPv6 in order, extension headers ahead of the Fragment header")
    for chain in IPV6_CHAINS:
        flow = new_flow(rng, True)
        count = rng.randint(3, 8)
        sizes = random_sizes(case, rng.randint(64 * count, 200 * count), count)
        send_all(case, datagram(flow, sizes, rng.getrandbits(16),
                                {"extensions": chain, "next_header": rng.choice((6, 17, 60))}),
                 gap=(0, 3))
    case.settle()

    case.scenario("IPv6 shuffled")
    for chain in IPV6_CHAINS:
        flow = new_flow(rng, True)
        count = rng.randint(3, 10)
        sizes = random_sizes(case, rng.randint(64 * count, 200 * count), count)
        send_all(case, shuffled(case, datagram(flow, sizes, rng.getrandbits(16), {"extensions": chain})))
    case.settle()

    case.scenario("interleaved datagrams with bubbles and egress back-pressure")
    case.tready(2, 60)
    datagrams = []
    for index in range(8):
        ipv6 = index % 2 == 1
        flow = new_flow(rng, ipv6)
        count = rng.randint(2, 9)
        sizes = random_sizes(case, rng.randint(64 * count, 300 * count), count)
        options = {"extensions": rng.choice(IPV6_CHAINS)} if ipv6 else {}
        fragments = datagram(flow, sizes, rng.getrandbits(16), options)
        if index % 3 == 0:
            fragments = shuffled(case, fragments)
        datagrams.append(fragments)
    send_all(case, interleave(case, datagrams), gap=(0, 4), bubbles=True)
    case.settle(timeout=10000)
    case.tready(1)

    case.scenario("unsupported packets and non-fragments among fragments")
    flow = new_flow(rng, False)
    fragments = datagram(flow, [128, 128, 96, 77], rng.getrandbits(16))
    source, destination = rng.getrandbits(32), rng.getrandbits(32)
    v6source, v6destination = rng.getrandbits(128), rng.getrandbits(128)
    unsupported = [
        fm.ipv4_packet(source, destination, 17, 1, 0, False, fm.pattern(100, 1)),
        fm.ipv4_packet(source, destination, 17, 2, 0, False, fm.pattern(60, 2), padding=bytes(10)),
        fm.ipv4_packet(source, destination, 17, 3, 8, True, fm.pattern(64, 3), ihl=4),
        bytes([0x50]) + fm.ipv4_packet(source, destination, 17, 4, 8, True, fm.pattern(63, 4))[1:],
        fm.ipv6_packet(v6source, v6destination, 5, 0, False, fm.pattern(90, 5), fragment=False),
        fm.ipv6_packet(v6source, v6destination, 6, 0, False, fm.pattern(90, 6)),
        fm.ipv6_packet(v6source, v6destination, 7, 8, True, fm.pattern(64, 7),
                       extensions=[(51, bytes(14))]),
        fm.ipv6_packet(v6source, v6destination, 8, 8, True, fm.pattern(64, 8),
                       extensions=[(0, bytes(86))]),
        fm.ipv6_packet(v6source, v6destination, 9, 0, False, fm.pattern(33, 9),
                       extensions=[(0, b""), (60, b"")], fragment=False),
        fm.ipv4_packet(source, destination, 17, 10, 8, True, fm.pattern(64, 10))[:17],
        fm.ipv6_packet(v6source, v6destination, 11, 8, True, fm.pattern(64, 11))[:36],
        fm.ipv6_packet(v6source, v6destination, 12, 8, True, fm.pattern(64, 12),
                       extensions=[(0, bytes(30))])[:60],
        # The last extension header names a Fragment header, but the packet ends where it would begin
        fm.ipv6_packet(v6source, v6destination, 13, 8, True, fm.pattern(64, 13),
                       extensions=[(0, b"")])[:48],
        fm.ipv6_packet(v6source, v6destination, 14, 8, True, fm.pattern(64, 14),
                       extensions=[(60, bytes(16))])[:56],
    ]
    mixed = []
    for index, packet in enumerate(unsupported):
        mixed.append(packet)
        if index < len(fragments):
            mixed.append(fragments[index][2])
    for packet in mixed:
        case.send(packet, gap=rng.randint(0, 2))
    case.settle()

    case.scenario("padding after the stated length of a fragment")
    flow = new_flow(rng, False)
    for offset, more, packet in datagram(flow, [96, 96, 50], rng.getrandbits(16)):
        case.send(packet + fm.pattern(13, offset), gap=1)
    flow = new_flow(rng, True)
    for offset, more, packet in datagram(flow, [96, 96, 50], rng.getrandbits(16)):
        case.send(packet + fm.pattern(21, offset), gap=1)
    case.settle()

    case.scenario("a datagram of 28 fragments in reverse order, back to back")
    # Each fragment waits for the search of the one before it, so the queue
    # holds most of them at once. At 4 cycles apart and 20 cycles a search it
    # stays below 24 jobs, so none is dropped.
    flow = new_flow(rng, False)
    sizes = [40] * 27 + [64]
    send_all(case, reversed(datagram(flow, sizes, rng.getrandbits(16))))
    case.settle()

    case.counters()
    case.idle_state()


def line_rate_sizes(case, ipv6, count, short_share):
    """Payloads of 4-beat fragments (100 to 128 bytes), a share of them 3 beats."""
    header = 48 if ipv6 else 20
    sizes = []
    for index in range(count):
        if case.random.random() < short_share:
            sizes.append(8 * ((96 - header) // 8))
        elif index == count - 1:
            sizes.append(case.random.randint(100 - header, 128 - header))
        else:
            sizes.append(8 * case.random.randint((100 - header + 7) // 8, (128 - header) // 8))
    return sizes


def configure_timeout(case, tick_cycles, timeout):
    """Settings change only while the block is disabled and empty."""
    case.write(fm.ADDRESS_CONTROL, 0)
    case.write(fm.ADDRESS_TICK_CYCLES, tick_cycles)
    case.write(fm.ADDRESS_TIMEOUT, timeout)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)


def expiry_wait(tick_cycles, timeout):
    """Cycles after a first fragment by which its datagram has surely timed out."""
    return timeout * (tick_cycles + 1) + 16384 + (tick_cycles + 1) + 1000


class Slots:
    """Set occupancy, with a completed datagram's way held a while after it leaves."""

    def __init__(self, case, linger):
        self.case = case
        self.linger = linger
        self.busy = {}

    def pick(self, ipv6, now, limit=2):
        def crowded(set_index):
            ends = self.busy.get(set_index, [])
            return sum(1 for end in ends if end is None or end > now) >= limit
        flow = new_flow(self.case.random, ipv6, avoid=crowded)
        self.busy.setdefault(flow.set_index, []).append(None)
        return flow

    def release(self, flow, now):
        ends = self.busy[flow.set_index]
        ends[ends.index(None)] = now + self.linger


def run_workload(case):
    rng = case.random
    in_flight = 32
    datagrams_total = 150
    slots = Slots(case, linger=96)

    case.scenario("sustained workload, 32 datagrams in flight, trains")
    case.measure(1)

    def new_datagram(now):
        ipv6 = rng.random() < 0.5
        flow = slots.pick(ipv6, now)
        count = rng.randint(4, 24)
        sizes = line_rate_sizes(case, ipv6, count, short_share=0.025)
        fragments = datagram(flow, sizes, rng.getrandbits(16))
        if rng.random() < 0.5:
            fragments = shuffled(case, fragments)
        return [flow, fragments]

    active = []
    started = 0
    sent = 0
    peak_cells = 0
    peak_descriptors = 0
    window = []
    while started < datagrams_total or active:
        while len(active) < in_flight and started < datagrams_total:
            active.append(new_datagram(sent))
            started += 1
            if started % 10 == 0 and started < datagrams_total:
                # A train: one datagram in order, back to back
                flow, fragments = new_datagram(sent)
                started += 1
                fragments.sort(key=lambda item: item[0])
                for _, _, packet in fragments:
                    outcome = case.send(packet, pace=False)
                    assert outcome == "INSERTED", outcome
                    sent += 1
                slots.release(flow, sent)
        entry = rng.choice(active)
        flow, fragments = entry
        _, _, packet = fragments.pop(0)
        outcome = case.send(packet, pace=False)
        assert outcome == "INSERTED", outcome
        sent += 1
        if not fragments:
            active.remove(entry)
            slots.release(flow, sent)
        peak_cells = max(peak_cells, fm.CELLS - case.model.cells_free)
        peak_descriptors = max(peak_descriptors, fm.DESCRIPTORS - case.model.descriptors_free)
    assert peak_cells < 1100 and peak_descriptors < 400, (peak_cells, peak_descriptors)
    case.comments.append("fragments %d, peak cells %d, peak descriptors %d" % (sent, peak_cells, peak_descriptors))

    # Insert rate over the middle of the traffic
    case.wait_sent(sent // 5)
    case.window_start()
    case.wait_sent(sent * 4 // 5)
    case.window_end(sent)
    case.wait_ingress()
    case.measure(0)
    case.check(timeout=20000, quiet=300)
    case.counters()
    case.idle_state()
    case.figures(sent)
    case.fragments_offered = sent


def run_train(case):
    rng = case.random

    case.scenario("trains of one datagram, 24 fragments of 100 bytes in order at line rate")
    for index in range(8):
        ipv6 = index % 4 == 3
        flow = new_flow(rng, ipv6)
        # 100-byte packets; an IPv6 fragment's payload must stay a multiple of 8
        sizes = [56] * 23 + [52] if ipv6 else [80] * 24
        for _, _, packet in datagram(flow, sizes, rng.getrandbits(16)):
            outcome = case.send(packet, pace=False)
            assert outcome == "INSERTED", outcome
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("shuffled train of 64 fragments of one datagram at line rate")
    flow = new_flow(rng, False)
    fragments = shuffled(case, datagram(flow, [80] * 63 + [80], rng.getrandbits(16)))
    case.optional = True
    for _, _, packet in fragments:
        case.send(packet, pace=False)
    case.optional = False
    case.wait_ingress()
    case.wait(2000)
    case.check(timeout=100, quiet=100)
    case.counters(any_of=("INSERTED", "DATAGRAMS_OUT", "DROP_QUEUE_FULL", "DROP_OVERFLOW"), show=True)
    # An incomplete datagram would wait for its timeout, so a core reset clears it
    case.reset_core(4)
    case.wait(20)
    case.idle_state()

    case.scenario("traffic after the shuffled train")
    flow = new_flow(rng, True)
    for _, _, packet in datagram(flow, [56] * 10 + [60], rng.getrandbits(16)):
        case.send(packet)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("twenty datagrams in the insert engine's cache, two appending in turn, holes filled later")
    # Nineteen datagrams wait with one fragment each, so the next new key
    # takes the last cache entry. It appends in turn with a duplicate of the
    # first datagram's tail, and both lists are then searched for their holes.
    waiting = [new_flow(rng, False) for _ in range(19)]
    for flow in waiting:
        assert case.send(piece_packet(flow, 0, 64, True, rng.getrandbits(16)), gap=4) == "INSERTED"
    case.wait_ingress()
    case.wait(50)
    first = waiting[0]
    last = new_flow(rng, False)
    steps = 30
    first_pieces = [(64 * (2 * step + 2), 64 * (2 * step + 3), True) for step in range(steps)]
    for piece in first_pieces:
        assert case.send(piece_packet(first, *piece, rng.getrandbits(16)), gap=2) == "INSERTED"
    for step in range(steps):
        assert case.send(piece_packet(last, 32 * step, 32 * step + 16, True, rng.getrandbits(16)), gap=2) == "INSERTED"
        assert case.send(piece_packet(first, *first_pieces[-1], rng.getrandbits(16)), gap=2) == "DUPLICATES"
    first_holes = [(first, (64 * (2 * step + 1), 64 * (2 * step + 2), True)) for step in range(steps + 1)]
    first_holes.append((first, (64 * (2 * steps + 2), 64 * (2 * steps + 2) + 40, False)))
    last_holes = [(last, (32 * step + 16, 32 * step + 32, True)) for step in range(steps)]
    last_holes.append((last, (32 * steps, 32 * steps + 20, False)))
    endings = [(flow, (64, 100, False)) for flow in waiting[1:]]
    streams = [shuffled(case, first_holes), shuffled(case, last_holes), endings]
    # Each datagram's out-of-order fragments come 36 cycles apart
    while any(streams):
        for stream in streams:
            if stream:
                flow, piece = stream.pop(0)
                case.send(piece_packet(flow, *piece, rng.getrandbits(16)), gap=9)
            else:
                case.wait(12)
    case.settle(timeout=10000)
    case.counters()
    case.idle_state()


def piece_packet(flow, start, end, more, seed, **options):
    return fragment_packet(flow, start, more, fm.pattern(end - start, seed), **options)


def send_pieces(case, flow, pieces, gap=(0, 2), **options):
    """pieces: (start, end, more) in arrival order, each with its own bytes."""
    outcomes = []
    for start, end, more in pieces:
        seed = case.random.getrandbits(16)
        outcomes.append(case.send(piece_packet(flow, start, end, more, seed, **options),
                                  gap=case.random.randint(*gap)))
    return outcomes


def run_overlap(case):
    rng = case.random
    configure_timeout(case, 15, 40)

    case.scenario("IPv4 overlaps, first arrival kept")
    shapes = [
        # inside an earlier fragment
        [(0, 96, True), (96, 296, True), (120, 200, True), (296, 340, False)],
        # stored [80,88) and [88,128), then [64,128) keeps one piece in one cell
        [(80, 88, True), (88, 128, True), (64, 128, True), (0, 64, True), (128, 170, False)],
        # covering fragment split around an earlier one
        [(800, 840, True), (720, 960, True), (0, 360, True), (360, 720, True), (960, 1000, False)],
        # chained covers
        [(200, 240, True), (320, 360, True), (440, 480, True), (160, 520, True), (120, 560, True),
         (0, 120, True), (560, 600, False)],
        # exact duplicates, of a middle and of the last fragment
        [(0, 128, True), (256, 300, False), (256, 300, False), (128, 192, True), (128, 192, True),
         (192, 256, True)],
        # head and tail trims
        [(64, 128, True), (32, 96, True), (96, 160, True), (0, 32, True), (160, 237, False)],
        # trim against the odd end of the last fragment
        [(160, 237, False), (152, 200, True), (0, 152, True)],
        # covering fragment whose pieces meet in one cell
        [(16, 24, True), (40, 48, True), (8, 64, True), (0, 8, True), (64, 99, False)],
    ]
    for pieces in shapes:
        send_pieces(case, new_flow(rng, False), pieces)
    case.settle()

    case.scenario("offset-0 duplicates keep the first header")
    flow = new_flow(rng, False)
    case.send(piece_packet(flow, 0, 128, True, 1, ttl=64))
    case.send(piece_packet(flow, 0, 128, True, 2, ttl=99, options=bytes([1, 1, 1, 0])))
    case.send(piece_packet(flow, 0, 64, True, 3, ttl=7))
    case.send(piece_packet(flow, 128, 200, False, 4, ttl=5))
    flow = new_flow(rng, False)
    case.send(piece_packet(flow, 0, 64, True, 5, ttl=11))
    case.send(piece_packet(flow, 0, 160, True, 6, ttl=12))
    case.send(piece_packet(flow, 160, 211, False, 7, ttl=13))
    case.settle()

    case.scenario("random IPv4 overlaps under egress back-pressure")
    case.tready(2, 50)
    for _ in range(12):
        flow = new_flow(rng, False)
        total = 8 * rng.randint(20, 120)
        pieces = []
        for _ in range(rng.randint(3, 8)):
            start = 8 * rng.randint(0, total // 8 - 1)
            end = min(total, start + 8 * rng.randint(1, 30))
            pieces.append((start, end, True))
        # then cover everything, so the datagram completes
        step = 8 * rng.randint(4, 20)
        cover = [(start, min(total, start + step), True) for start in range(0, total, step)]
        pieces += shuffled(case, cover)
        pieces.append((total, total + rng.randint(1, 60), False))
        # Paced to the specification's search limit for one datagram
        send_pieces(case, flow, pieces, gap=(24, 32))
    case.settle(timeout=10000)
    case.tready(1)
    case.counters()
    case.idle_state()

    case.scenario("IPv6 overlaps discard the datagram")
    chain = [(0, b"")]
    flow = new_flow(rng, True)
    send_pieces(case, flow, [(0, 64, True), (32, 96, True)])
    flow = new_flow(rng, True)
    send_pieces(case, flow, [(0, 64, True), (0, 64, True)], extensions=chain)
    flow = new_flow(rng, True)
    send_pieces(case, flow, [(64, 128, True), (0, 72, True), (128, 160, False)])
    flow = new_flow(rng, True)
    send_pieces(case, flow, [(0, 64, True), (64, 128, True), (64, 128, True), (128, 160, False)])
    flow = new_flow(rng, True)
    send_pieces(case, flow, [(0, 64, True), (64, 128, True), (128, 160, False)])
    case.settle()
    case.wait_expiry(expiry_wait(15, 40))
    case.check(timeout=100, quiet=100)
    case.counters()
    case.idle_state()

    case.scenario("IPv6 datagrams marked for discard, completing back to back")
    # Inner fragments, then covers around them, so every datagram overlaps.
    # The last fragments come together, and the discards follow one another
    # with nothing to read.
    endings = []
    queues = []
    for _ in range(6):
        flow = new_flow(rng, True)
        pieces = [(16 * unit + 8, 16 * unit + 16, True) for unit in range(6) if rng.random() < 0.5]
        pieces += [(16 * unit, 16 * unit + 32, True) for unit in range(0, 6, 2)]
        queues.append([(flow, piece) for piece in pieces])
        endings.append((flow, (96, 96 + rng.randint(1, 20), False)))
    for flow, piece in interleave(case, queues):
        case.send(piece_packet(flow, *piece, rng.getrandbits(16)), gap=rng.randint(2, 6))
    case.wait_ingress()
    case.wait(60)
    for flow, piece in endings:
        case.send(piece_packet(flow, *piece, rng.getrandbits(16)))
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("covering fragments of twelve datagrams back to back, each split with its rest past the end")
    # Each datagram holds one inner fragment. The covers then come one every
    # 4 cycles, so that four searches run at once, and each rest is linked
    # after the inner fragment with nothing behind it.
    flows = [new_flow(rng, False) for _ in range(12)]
    for flow in flows:
        send_pieces(case, flow, [(16, 24, True)])
    case.settle()
    for flow in flows:
        send_pieces(case, flow, [(0, 48, True)], gap=(0, 0))
    case.wait_ingress()
    case.wait(100)
    for flow in flows:
        send_pieces(case, flow, [(48, 48 + rng.randint(1, 20), False)])
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("covering fragments of 32 datagrams in turn, each split with its rest on a stored fragment")
    # Each datagram holds 32 to 64 and 64 to 96. Its cover, 0 to 96, keeps 0
    # to 32, and the rest's cell goes to that piece, as the rest lies wholly
    # on the second fragment. The covers come back to back, so that several
    # splits run in the lanes at once. The scenario takes longer than the
    # short timeout, so the reset values come back first.
    configure_timeout(case, 0xF423F, 1000)
    flows = [new_flow(rng, False) for _ in range(32)]
    for pieces in ([(32, 64, True)], [(64, 96, True)], [(0, 96, True)]):
        for flow in flows:
            send_pieces(case, flow, pieces, gap=(0, 0))
    case.wait_ingress()
    case.wait(100)
    for flow in flows:
        send_pieces(case, flow, [(96, 96 + rng.randint(1, 40), False)], gap=(0, 0))
    case.settle()
    case.counters()
    case.idle_state()


def run_invalid(case):
    rng = case.random
    configure_timeout(case, 15, 40)

    case.scenario("discard conditions")
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(80, 120, False), (120, 160, True), (0, 80, True)])
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(80, 160, True), (104, 120, False), (0, 40, True)])
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(0, 104, True), (152, 184, True), (104, 200, False)])
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(40, 80, False), (80, 120, False), (0, 40, True)])
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(0, 600, True), (1000, 1880, True), (1000, 1480, False), (600, 1000, True)])
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(1400, 1480, True), (1000, 1480, False), (0, 1000, True)])
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(0, 64, True), (65512, 65520, False)])
    flow = new_flow(rng, True)
    send_pieces(case, flow, [(0, 64, True), (65520, 65528, False)], extensions=[(0, bytes(14))])
    case.settle()
    before = dict(case.model.counters)
    assert case.model.counters["DISCARD_INVALID"] == 6, case.model.counters

    case.scenario("malformed headers and receive errors among good fragments")
    flow = new_flow(rng, False)
    good = [piece_packet(flow, start, end, more, rng.getrandbits(16)) for start, end, more in
            [(0, 200, True), (200, 400, True), (400, 9980, False)]]
    source, destination = flow.source, flow.destination
    bad = [
        fm.ipv4_packet(source, destination, flow.protocol, flow.identification, 200, True,
                       fm.pattern(200, 1), total_length=16),
        good[1][:150],
        fm.ipv4_packet(source, destination, flow.protocol, flow.identification, 200, True, fm.pattern(44, 2)),
        fm.ipv4_packet(source, destination, flow.protocol, flow.identification, 200, True, b""),
        fm.ipv4_packet(source, destination, flow.protocol, flow.identification, 65528, True, fm.pattern(16, 3)),
        fm.ipv4_packet(source, destination, flow.protocol, flow.identification, 200, True, fm.pattern(9600, 4)),
        fm.ipv4_packet(source, destination, flow.protocol, flow.identification, 200, True, fm.pattern(200, 5),
                       padding=bytes(9500)),
    ]
    case.send(good[0])
    for packet in bad:
        assert case.send(packet, gap=1) == "DROP_ERROR"
    assert case.send(good[1], rx_error=True) == "DROP_ERROR"
    case.send(good[1], gap=2)
    case.send(good[2], gap=2)
    flow6 = new_flow(rng, True)
    good6 = [piece_packet(flow6, start, end, more, rng.getrandbits(16)) for start, end, more in
             [(0, 96, True), (96, 200, False)]]
    assert case.send(piece_packet(flow6, 65528, 65530, False, 9)) == "DROP_ERROR"
    assert case.send(good6[0][:100]) == "DROP_ERROR"
    assert case.send(fm.ipv6_packet(flow6.source, flow6.destination, flow6.identification, 96, True, b"")) == "DROP_ERROR"
    assert case.send(good6[0], rx_error=True) == "DROP_ERROR"
    case.send(good6[0])
    case.send(good6[1])
    case.settle()

    case.scenario("fragment limit")
    case.write(fm.ADDRESS_CONTROL, 0)
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 4)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    flow = new_flow(rng, False)
    send_pieces(case, flow, [(0, 64, True), (64, 128, True), (128, 192, True), (192, 256, False)])
    flow = new_flow(rng, True)
    outcomes = send_pieces(case, flow, [(0, 64, True), (64, 128, True), (128, 192, True), (192, 256, True),
                                        (256, 300, False)])
    assert outcomes[-1] == "DROP_LIMIT", outcomes
    case.settle()
    case.wait_expiry(expiry_wait(15, 40))
    case.check(timeout=100, quiet=100)
    case.counters()
    case.idle_state()
    case.write(fm.ADDRESS_CONTROL, 0)
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 64)
    case.write(fm.ADDRESS_CONTROL, 1)


def run_collision(case):
    rng = case.random

    case.scenario("five keys in one set, a way freed in the middle of the fifth")
    target = rng.randrange(fm.SETS)
    flows = [new_flow(rng, index % 2 == 1, set_index=target) for index in range(6)]
    fragments = [datagram(flow, random_sizes(case, 600, 5), rng.getrandbits(16)) for flow in flows]
    for index in range(4):
        for _, _, packet in fragments[index][:2]:
            assert case.send(packet, gap=1) == "INSERTED"
    assert case.send(fragments[4][0][2]) == "PASS_ROOM"
    assert case.send(fragments[4][1][2]) == "PASS_REFUSED"
    for _, _, packet in fragments[0][2:]:
        case.send(packet, gap=1)
    case.wait(600)
    for _, _, packet in fragments[4][2:]:
        assert case.send(packet, gap=1) == "PASS_REFUSED"
    for _, _, packet in fragments[5]:
        assert case.send(packet, gap=1) == "INSERTED"
    for index in (1, 2, 3):
        for _, _, packet in fragments[index][2:]:
            case.send(packet, gap=1)
    case.settle()
    case.counters()

    case.scenario("two live keys with the same set and signature")
    first = new_flow(rng, False)
    while True:
        second = new_flow(rng, False, set_index=first.set_index)
        if fm.key_signature(second.key) == fm.key_signature(first.key):
            break
    pair = [datagram(flow, random_sizes(case, 640, 6), rng.getrandbits(16)) for flow in (first, second)]
    for one, two in zip(*pair):
        assert case.send(one[2]) == "INSERTED"
        assert case.send(two[2]) == "INSERTED"
    case.settle()
    case.counters()

    case.scenario("seventeen refused keys with the table full")
    target = rng.choice([index for index in range(fm.SETS) if index != flows[0].set_index])
    live = [new_flow(rng, False, set_index=target) for _ in range(4)]
    live_fragments = [datagram(flow, [64, 64, 40], rng.getrandbits(16)) for flow in live]
    for fragments_of_one in live_fragments:
        case.send(fragments_of_one[0][2], gap=1)
    refused = [new_flow(rng, rng.random() < 0.5, set_index=target) for _ in range(16)]
    refused_fragments = [datagram(flow, [64, 64, 48], rng.getrandbits(16)) for flow in refused]
    for fragments_of_one in refused_fragments:
        assert case.send(fragments_of_one[0][2], gap=1) == "PASS_ROOM"
    assert target in case.model.refusing
    other = new_flow(rng, False, avoid=lambda index: index == target)
    for _, _, packet in datagram(other, [64, 64, 40], rng.getrandbits(16)):
        assert case.send(packet, gap=1) == "INSERTED"
    for _, _, packet in live_fragments[0][1:]:
        assert case.send(packet, gap=1) == "INSERTED"
    case.wait(600)
    for fragments_of_one in refused_fragments[:15]:
        for _, _, packet in fragments_of_one[1:]:
            assert case.send(packet, gap=1) == "PASS_REFUSED"
    for _, _, packet in refused_fragments[15][1:]:
        assert case.send(packet, gap=1) == "PASS_ROOM"
    newcomer = new_flow(rng, True, set_index=target)
    for _, _, packet in datagram(newcomer, [64, 40], rng.getrandbits(16)):
        assert case.send(packet, gap=1) == "PASS_ROOM"
    for fragments_of_one in live_fragments[1:]:
        for _, _, packet in fragments_of_one[1:]:
            assert case.send(packet, gap=1) == "INSERTED"
    case.settle()
    case.counters()
    case.read(fm.ADDRESS_CONTEXTS_LIVE, 0)

    case.scenario("64 datagrams in flight after a core reset")
    case.reset_core(4)
    case.wait(20)
    count = {}
    flows = []
    for index in range(64):
        flow = new_flow(rng, index % 3 == 0, avoid=lambda set_index: count.get(set_index, 0) >= 3)
        count[flow.set_index] = count.get(flow.set_index, 0) + 1
        flows.append(flow)
    datagrams = []
    for flow in flows:
        number = rng.randint(3, 6)
        datagrams.append(datagram(flow, random_sizes(case, number * rng.randint(80, 160), number, minimum=64),
                                  rng.getrandbits(16)))
    for fragments_of_one in datagrams:
        assert case.send(fragments_of_one[0][2]) == "INSERTED"
    assert len(case.model.contexts) == 64
    case.wait_ingress()
    case.wait(100)
    case.read(fm.ADDRESS_CONTEXTS_LIVE, 64)
    rest = interleave(case, [fragments_of_one[1:] for fragments_of_one in datagrams])
    for _, _, packet in rest:
        assert case.send(packet) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("every context live: four datagrams in each of the 64 sets, then a key with no room")
    table = []
    for set_index in range(fm.SETS):
        for way in range(fm.WAYS):
            flow = new_flow(rng, (set_index + way) % 2 == 1, set_index=set_index)
            table.append(datagram(flow, [40, 32], rng.getrandbits(16)))
    # Allocations arrive in a random order, so every way is taken while other
    # contexts of the table are already live. No insert hits the engine's
    # context cache here, so all of them are paced to one every 6 cycles or more.
    for fragments_of_one in shuffled(case, table):
        assert case.send(fragments_of_one[0][2], gap=4) == "INSERTED"
    assert len(case.model.contexts) == fm.SETS * fm.WAYS
    case.wait_ingress()
    case.wait(100)
    case.read(fm.ADDRESS_CONTEXTS_LIVE, fm.SETS * fm.WAYS)
    extra = new_flow(rng, False)
    assert case.send(datagram(extra, [40, 32], rng.getrandbits(16))[0][2]) == "PASS_ROOM"
    for fragments_of_one in shuffled(case, table):
        assert case.send(fragments_of_one[1][2], gap=8) == "INSERTED"
    case.settle(timeout=10000)
    case.counters()
    case.idle_state()


def run_timeout(case):
    rng = case.random
    tick_cycles, timeout = 15, 40
    configure_timeout(case, tick_cycles, timeout)
    wait = expiry_wait(tick_cycles, timeout)

    case.scenario("datagrams, refused keys and a refusing set time out")
    stale = []
    for index in range(6):
        flow = new_flow(rng, index % 2 == 1)
        pieces = [(0, 200, True), (200, 400, True), (600, 1600, True)]
        if index >= 3:
            pieces = [(200, 400, True), (400, 600, True), (600, 700, False)]
        send_pieces(case, flow, pieces)
        stale.append(flow)
    target = rng.choice([index for index in range(fm.SETS)
                         if index not in {flow.set_index for flow in stale}])
    for _ in range(4):
        send_pieces(case, new_flow(rng, False, set_index=target), [(0, 64, True)])
    refused = [new_flow(rng, rng.random() < 0.5, set_index=target) for _ in range(17)]
    for flow in refused:
        assert send_pieces(case, flow, [(0, 64, True)]) == ["PASS_ROOM"]
    assert target in case.model.refusing
    case.wait_ingress()
    case.wait(100)
    case.read(fm.ADDRESS_CONTEXTS_LIVE, 10)
    case.wait(wait)
    case.model.expire()
    case.check()
    case.counters()
    case.idle_state()

    case.scenario("a context allocated again after a timeout starts empty")
    for flow in stale:
        send_pieces(case, flow, [(0, 200, True), (200, 400, True), (400, 480, False)])
    for flow in refused[15:]:
        assert send_pieces(case, flow, [(0, 64, True), (64, 100, False)]) == ["INSERTED", "INSERTED"]
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a long fragment of a context that is about to expire")
    first = new_flow(rng, False)
    second = new_flow(rng, True)
    case.optional = True
    send_pieces(case, first, [(0, 1000, True)])
    send_pieces(case, second, [(0, 1000, True)])
    case.wait(timeout * (tick_cycles + 1) + 3000)
    send_pieces(case, first, [(1000, 8000, False)])
    case.wait(3000)
    send_pieces(case, second, [(1000, 8000, True)])
    case.optional = False
    case.wait_ingress()

    case.scenario("m_axis_tready low past the timeout with completions pending")
    case.tready(0)
    for index in range(3):
        flow = new_flow(rng, index == 1)
        send_pieces(case, flow, [(0, 400, True), (400, 800, True), (800, 900, False)], gap=(4, 8))
    case.send(fm.ipv4_packet(1, 2, 17, 3, 0, False, fm.pattern(300, 9)))
    case.wait_ingress()
    case.wait(wait)
    case.tready(1)
    case.settle()
    case.model.expire()
    case.counters(any_of=("DATAGRAMS_OUT", "TIMEOUTS", "INSERTED", "DROP_LATE"))
    case.idle_state()

    case.scenario("a duplicate just behind a completing fragment")
    case.reset_core(4)
    case.wait(20)
    for index in range(4):
        flow = new_flow(rng, index % 2 == 1)
        last = piece_packet(flow, 128, 200, False, rng.getrandbits(16))
        send_pieces(case, flow, [(0, 128, True)])
        case.send(last)
        assert case.send(last) == "DROP_LATE"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a refusing set holds for one timeout after its last refusal that was not recorded")
    # A timeout is 640 cycles here. The tick count must be well past one
    # timeout since the core reset, so a mark that ages from the wrong time
    # would already have cleared.
    case.wait(700)
    target = rng.randrange(fm.SETS)
    live = [datagram(new_flow(rng, index % 2 == 1, set_index=target), [64, 40], rng.getrandbits(16))
            for index in range(fm.WAYS)]
    for fragments_of_one in live:
        assert case.send(fragments_of_one[0][2], gap=1) == "INSERTED"
    for index in range(fm.REFUSED_KEYS + 1):
        flow = new_flow(rng, index % 2 == 0, set_index=target)
        assert send_pieces(case, flow, [(0, 64, True)]) == ["PASS_ROOM"]
    assert target in case.model.refusing
    case.wait_ingress()
    # A way frees, but the set still refuses new keys
    assert case.send(live[0][1][2]) == "INSERTED"
    case.wait_ingress()
    case.wait(250)
    probe = new_flow(rng, False, set_index=target)
    assert send_pieces(case, probe, [(0, 64, True)]) == ["PASS_ROOM"]
    for fragments_of_one in live[1:]:
        assert case.send(fragments_of_one[1][2], gap=1) == "INSERTED"
    case.wait_ingress()
    # Past one timeout after the mark, but not after the probe, which the full
    # table could not record either
    case.wait(430)
    probe = new_flow(rng, True, set_index=target)
    assert send_pieces(case, probe, [(0, 64, True)]) == ["PASS_ROOM"]
    case.settle()
    case.counters()
    case.idle_state()


def run_exhaust(case):
    rng = case.random
    tick_cycles, timeout = 15, 400
    configure_timeout(case, tick_cycles, timeout)
    wait = expiry_wait(tick_cycles, timeout)

    def spread_flows(number, ipv6_share=0.0, per_set=2):
        count = {}
        flows = []
        for _ in range(number):
            flow = new_flow(rng, rng.random() < ipv6_share,
                            avoid=lambda set_index: count.get(set_index, 0) >= per_set)
            count[flow.set_index] = count.get(flow.set_index, 0) + 1
            flows.append(flow)
        return flows

    case.scenario("cell buffer exhaustion with nothing draining")
    case.tready(0)
    # Each first fragment takes 24 cells (20 header bytes and 1,480 of payload),
    # each second one a single cell, so the buffer fills exactly
    whole, rest = divmod(fm.CELLS, 24)
    flows = spread_flows(whole)
    for flow in flows:
        assert case.send(piece_packet(flow, 0, 1480, True, rng.getrandbits(16))) == "INSERTED"
    for flow in flows[:rest]:
        assert case.send(piece_packet(flow, 1480, 1520, True, rng.getrandbits(16)), gap=2) == "INSERTED"
    assert case.model.cells_free == 0
    assert case.send(piece_packet(flows[-1], 1480, 1520, True, 5), gap=2) == "DROP_NO_CELLS"
    extra = new_flow(rng, True, avoid=lambda set_index: set_index in {flow.set_index for flow in flows})
    assert case.send(piece_packet(extra, 0, 1480, True, 6), gap=2) == "DROP_NO_CELLS"
    assert case.send(fm.ipv4_packet(1, 2, 17, 3, 0, False, fm.pattern(40, 7)), gap=2) == "DROP_NO_CELLS"
    case.wait_ingress()
    case.wait(100)
    case.read(fm.ADDRESS_CELLS_FREE, 0)
    case.read(fm.ADDRESS_DESCRIPTORS_FREE, fm.DESCRIPTORS - whole - rest)
    case.read(fm.ADDRESS_CONTEXTS_LIVE, whole)
    case.counters()
    case.tready(1)
    case.wait_expiry(wait)
    case.counters()
    case.idle_state()

    case.scenario("descriptor exhaustion")
    flows = spread_flows(127, ipv6_share=0.3)
    for step in range(4):
        for flow in flows:
            offset = 8 * (step + 1)
            assert case.send(piece_packet(flow, offset, offset + 8, True, rng.getrandbits(16)), gap=7) == "INSERTED"
    assert case.model.descriptors_free == fm.DESCRIPTOR_RESERVE
    assert case.send(piece_packet(flows[0], 40, 48, True, 1), gap=7) == "DROP_NO_DESC"
    assert case.send(piece_packet(flows[1], 40, 48, True, 2), gap=7) == "DROP_NO_DESC"
    case.wait_ingress()
    case.wait(100)
    case.read(fm.ADDRESS_DESCRIPTORS_FREE, fm.DESCRIPTOR_RESERVE)
    case.read(fm.ADDRESS_CELLS_FREE, fm.CELLS - 508)
    case.counters()
    # Released by a core reset here; the first scenario showed release by timeout
    case.reset_core(4)
    case.wait(20)
    case.idle_state()

    case.scenario("insert queue full: a long shuffled train of one datagram")
    case.write(fm.ADDRESS_CONTROL, 0)
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 127)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    flow = new_flow(rng, False)
    case.optional = True
    for _, _, packet in shuffled(case, datagram(flow, [80] * 119 + [80], rng.getrandbits(16))):
        case.send(packet, pace=False)
    case.optional = False
    case.wait_ingress()
    case.wait(2000)
    case.check(timeout=100, quiet=100)
    case.counters(any_of=("INSERTED", "DATAGRAMS_OUT", "DROP_OVERFLOW"),
                  at_least={"DROP_QUEUE_FULL": 1}, show=True)

    case.scenario("one-beat fragments back to back")
    case.optional = True
    floods = [datagram(new_flow(rng, False), [8] * 39 + [4], rng.getrandbits(16)) for _ in range(8)]
    for _, _, packet in interleave(case, floods):
        case.send(packet, pace=False)
    case.optional = False
    case.wait_ingress()
    case.wait(2000)
    case.check(timeout=100, quiet=100)
    case.counters(any_of=("INSERTED", "DATAGRAMS_OUT", "DROP_OVERFLOW", "DROP_QUEUE_FULL"), show=True)

    case.scenario("long egress back-pressure and recovery")
    case.reset_core(4)
    case.wait(20)
    case.tready(0)
    for index in range(3):
        flow = new_flow(rng, index == 2)
        send_pieces(case, flow, [(0, 600, True), (600, 1200, True), (1200, 1300, False)], gap=(4, 8))
    case.send(fm.ipv6_packet(1, 2, 3, 0, False, fm.pattern(500, 3), fragment=False))
    case.wait_ingress()
    case.wait(1000)
    # The last datagram is complete but can't leave, so its context is still closing
    assert send_pieces(case, flow, [(600, 1200, True), (0, 64, True)]) == ["DROP_LATE", "DROP_LATE"]
    case.wait(2000)
    case.tready(1)
    case.settle()
    case.tready(2, 30)
    for index in range(8):
        flow = new_flow(rng, index % 2 == 0)
        send_pieces(case, flow, [(0, 296, True), (296, 600, True), (600, 700, False)], gap=(2, 6))
    case.settle(timeout=10000)
    case.tready(1)
    case.counters()
    case.idle_state()

    case.scenario("verdicts keep coming during a long egress back-pressure")
    # The egress is held while the lookup decides about 120 fragments, 20 of
    # them malformed one-beat fragments three cycles apart. Only four
    # datagrams and three pass-through packets complete while it is held, so
    # the gather queue never refuses and every outcome is known.
    case.tready(0)
    held = []
    for index in range(24):
        flow = new_flow(rng, index % 2 == 1)
        number = rng.randint(3, 6)
        sizes = random_sizes(case, number * rng.randint(80, 160), number, minimum=64)
        held.append(datagram(flow, sizes, rng.getrandbits(16)))
    complete = [datagram(new_flow(rng, index % 2 == 0), random_sizes(case, 300, 3, minimum=64), rng.getrandbits(16))
                for index in range(4)]
    passes = [[(0, False, fm.ipv4_packet(rng.getrandbits(32), rng.getrandbits(32), 17, index, 0, False,
                                         fm.pattern(rng.randint(60, 200), index)))] for index in range(3)]
    for _, _, packet in interleave(case, [fragments[:-1] for fragments in held] + complete + passes):
        case.send(packet)
    flow = new_flow(rng, False)
    for index in range(20):
        assert case.send(piece_packet(flow, 8 * index, 8 * index + 4, True, index), gap=2, pace=False) == "DROP_ERROR"
    for fragments in held[:12]:
        case.send(fragments[-1][2])
    case.wait_ingress()
    case.wait(200)
    case.tready(1)
    for fragments in held[12:]:
        case.send(fragments[-1][2])
    case.settle(timeout=10000)
    case.counters()
    case.idle_state()

    case.scenario("pass-through packets during a long egress back-pressure")
    case.tready(0)
    case.optional = True
    for index in range(40):
        case.send(fm.ipv4_packet(rng.getrandbits(32), rng.getrandbits(32), 6, index, 0, False,
                                 fm.pattern(rng.randint(40, 120), index)), gap=rng.randint(0, 3))
    case.optional = False
    case.wait_ingress()
    case.wait(200)
    case.tready(1)
    case.wait(400)
    case.check(timeout=100, quiet=100)
    case.counters(any_of=("PASS_UNSUPPORTED", "PASS_OUT", "DROP_QUEUE_FULL", "DROP_NO_CELLS"), show=True)
    case.idle_state()

    case.scenario("pass-through packets at full line rate with the egress half ready")
    # Past 200 Gb/s the writer can fall behind its buffer while a packet's
    # verdict has already admitted it. The beats lost then drop it as an overflow.
    case.tready(2, 50)
    case.optional = True
    for index in range(60):
        case.send(fm.ipv4_packet(rng.getrandbits(32), rng.getrandbits(32), 17, index, 0, False,
                                 fm.pattern(200, index)), pace=False)
    case.optional = False
    case.wait_ingress()
    case.tready(1)
    case.wait(300)
    case.check(timeout=100, quiet=100)
    case.counters(any_of=("PASS_UNSUPPORTED", "PASS_OUT", "DROP_OVERFLOW", "DROP_QUEUE_FULL"), show=True)
    case.idle_state()


def mixed_traffic(case, datagrams, ipv6_share=0.5, passes=3, optional=False):
    rng = case.random
    items = []
    for _ in range(datagrams):
        flow = new_flow(rng, rng.random() < ipv6_share)
        number = rng.randint(3, 8)
        items.append(datagram(flow, random_sizes(case, number * rng.randint(64, 200), number, minimum=64),
                              rng.getrandbits(16)))
    for index in range(passes):
        items.append([(0, False, fm.ipv4_packet(rng.getrandbits(32), rng.getrandbits(32), 17, index, 0, False,
                                                fm.pattern(rng.randint(40, 300), index)))])
    previous = case.optional
    case.optional = optional
    for _, _, packet in interleave(case, items):
        case.send(packet, gap=rng.randint(0, 2))
    case.optional = previous


def run_reset_core(case):
    rng = case.random

    case.scenario("core reset in mid-traffic at its minimum length")
    case.write(fm.ADDRESS_TIMEOUT, 0x123)
    mixed_traffic(case, 10, optional=True)
    case.wait_sent(40)
    case.reset_core(4)
    mixed_traffic(case, 6)
    case.settle()
    case.counters()
    case.idle_state()
    case.read(fm.ADDRESS_TIMEOUT, 0x123)

    case.scenario("register port during a long core reset and in the first cycle after it")
    case.send(fm.ipv4_packet(5, 6, 17, 7, 0, False, fm.pattern(100, 1)))
    case.settle()
    case.reset_core(40)
    case.read(fm.ADDRESS_COUNTERS, 0)
    case.read(fm.ADDRESS_COUNTERS + 4 * fm.COUNTER_INDEX["PASS_OUT"], 0)
    case.read(fm.ADDRESS_ID)
    case.write(fm.ADDRESS_TIMEOUT, 0x321)
    case.read(fm.ADDRESS_TIMEOUT, 0x321)
    case.wait(30)
    case.read(fm.ADDRESS_COUNTERS, 0)
    case.read(fm.ADDRESS_CELLS_FREE, fm.CELLS)
    case.write(fm.ADDRESS_TIMEOUT, 0x3E8)
    for offset in range(8):
        case.send(fm.ipv4_packet(5, 6, 17, offset, 0, False, fm.pattern(50, offset)))
        case.settle(quiet=20)
        case.align(offset % 2)
        case.reset_core(4)
        case.wait(offset)
        # The first reads may start before the counters have been cleared
        case.read(fm.ADDRESS_COUNTERS + 4 * fm.COUNTER_INDEX["PASS_OUT"], 0, flags=TOLERANT,
                  alternative=1 if offset < 3 else 0)
        case.wait(10)
    case.counters()

    case.scenario("a packet offered in each cycle around the end of a core reset")
    for gap in range(10):
        case.reset_core(4)
        case.send(fm.ipv4_packet(7, 8, 17, gap, 0, False, fm.pattern(90, gap)), gap=gap, pace=False)
        case.settle(quiet=20)
    case.counters()
    case.idle_state()

    case.scenario("an egress packet cut by a core reset")
    case.tready(0)
    flow = new_flow(rng, False)
    case.optional = True
    send_pieces(case, flow, [(0, 1000, True), (1000, 2000, True), (2000, 2100, False)])
    case.optional = False
    case.wait_ingress()
    case.wait(300)
    case.tready(1)
    case.wait(20)
    case.reset_core(4)
    case.wait(10)
    case.read(fm.ADDRESS_CONTEXTS_LIVE, 0)
    mixed_traffic(case, 4)
    case.settle()
    case.counters()
    case.idle_state()


def run_reset_axil(case):
    rng = case.random

    case.scenario("register reset in mid-traffic and mid-access")
    case.write(fm.ADDRESS_CONTROL, 0)
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 100)
    case.write(fm.ADDRESS_TIMEOUT, 0x7FF)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    mixed_traffic(case, 10)
    case.wait_sent(20)
    case.read(fm.ADDRESS_COUNTERS + 4 * fm.COUNTER_INDEX["PASS_OUT"], 0, mask=0, flags=BACKGROUND | ABANDON_OK)
    case.wait(2)
    case.reset_axil(8)
    case.wait_axi()
    case.wait(8)
    case.read(fm.ADDRESS_FRAGMENT_LIMIT, 0x40)
    case.read(fm.ADDRESS_TIMEOUT, 0x3E8)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("register reset during a write, in each cycle of it")
    for offset in range(8):
        case.align(offset % 2)
        case.write(fm.ADDRESS_TICK_CYCLES, 0x1234, flags=BACKGROUND | ABANDON_OK, model=False)
        case.wait(offset)
        case.reset_axil(8)
        case.wait_axi()
        case.wait(8)
        case.read(fm.ADDRESS_TICK_CYCLES, 0xF423F)

    case.scenario("an access in the first cycles after a register reset")
    for offset in range(8):
        case.write(fm.ADDRESS_FRAGMENT_LIMIT, 0x22)
        case.align(offset % 2)
        case.reset_axil(8)
        case.model.register_reset()
        case.wait(8 + offset)
        case.read(fm.ADDRESS_FRAGMENT_LIMIT, 0x40)
        case.write(fm.ADDRESS_CONTROL, 1)
    case.read(fm.ADDRESS_ID)

    case.scenario("traffic after register resets")
    mixed_traffic(case, 6)
    case.settle()
    case.counters()
    case.idle_state()


def run_reset_both(case):
    rng = case.random

    case.scenario("both resets from a random state")
    case.write(fm.ADDRESS_CONTROL, 0)
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 9)
    case.write(fm.ADDRESS_TIMEOUT, 0x55)
    case.write(fm.ADDRESS_TICK_CYCLES, 0x3FF)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    case.tready(2, 50)
    case.optional = True
    for _ in range(8):
        flow = new_flow(rng, rng.random() < 0.5)
        pieces = []
        for _ in range(rng.randint(2, 6)):
            start = 8 * rng.randint(0, 60)
            pieces.append((start, start + 8 * rng.randint(5, 40), rng.random() < 0.8))
        send_pieces(case, flow, pieces)
    case.send(fm.ipv4_packet(1, 2, 17, 3, 0, False, fm.pattern(900, 3)))
    mixed_traffic(case, 6, optional=True)
    case.optional = False
    case.wait_sent(30)
    case.reset_axil(8)
    case.reset_core(4)
    case.tready(1)
    case.wait(20)
    case.counters()
    case.idle_state()
    for address in (fm.ADDRESS_CONTROL, fm.ADDRESS_TIMEOUT, fm.ADDRESS_TICK_CYCLES, fm.ADDRESS_FRAGMENT_LIMIT):
        case.read(address)
    mixed_traffic(case, 6)
    case.settle()
    case.counters()

    case.scenario("both resets in each cycle of a setting write")
    for offset in range(10):
        case.align(0)
        case.write(fm.ADDRESS_FRAGMENT_LIMIT, 0x11, flags=BACKGROUND | ABANDON_OK, model=False)
        case.wait(offset)
        case.reset_axil(8)
        case.reset_core(4)
        case.wait_axi()
        case.wait(12)
        case.read(fm.ADDRESS_FRAGMENT_LIMIT, 0x40)

    case.scenario("both resets in each cycle of a counter read")
    for offset in range(10):
        case.send(fm.ipv4_packet(1, 2, 17, offset, 0, False, fm.pattern(60, offset)))
        case.settle(quiet=20)
        case.align(0)
        case.read(fm.ADDRESS_COUNTERS, 0, flags=BACKGROUND | ABANDON_OK | TOLERANT, alternative=1)
        case.wait(offset)
        case.reset_axil(8)
        case.reset_core(4)
        case.wait_axi()
        case.wait(12)
        case.read(fm.ADDRESS_COUNTERS, 0)

    case.scenario("core reset alone in each cycle of a counter read")
    for offset in range(10):
        case.send(fm.ipv4_packet(1, 2, 17, offset, 0, False, fm.pattern(60, offset)))
        case.settle(quiet=20)
        case.align(0)
        case.read(fm.ADDRESS_COUNTERS, 0, flags=BACKGROUND | TOLERANT, alternative=1)
        case.wait(offset)
        case.reset_core(4)
        case.wait_axi()
        case.wait(12)
        case.read(fm.ADDRESS_COUNTERS, 0)

    case.scenario("traffic after the resets")
    mixed_traffic(case, 6)
    case.settle()
    case.counters()
    case.idle_state()


def run_registers(case):
    rng = case.random

    case.scenario("reset values")
    for address in (0x000, 0x004, 0x008, 0x00C, 0x010):
        case.read(address)
    case.idle_state()
    case.counters()

    case.scenario("settings, field widths and write strobes")
    for address in (fm.ADDRESS_TIMEOUT, fm.ADDRESS_TICK_CYCLES, fm.ADDRESS_FRAGMENT_LIMIT, fm.ADDRESS_CONTROL):
        for value in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
            case.write(address, value)
            case.read(address)
        for strobe in range(1, 16):
            case.write(address, 0xFFFFFFFF)
            case.write(address, 0x00000000, strobe=strobe)
            case.read(address)
        case.write(address, 0x12345678, flags=ADDRESS_FIRST)
        case.read(address)
        case.write(address, 0x87654321, flags=DATA_FIRST)
        case.read(address)
        case.write(address, fm.REGISTER_RESET[address])
        case.read(address)

    case.scenario("unmapped addresses and read-only registers")
    for address in (0x001, 0x006, 0x00B, 0x020, 0x024, 0x040, 0x0FC, 0x102, 0x14F, 0x150, 0x154, 0x1FC,
                    0x200, 0x404, 0x800, 0x804, 0xFFC):
        case.read(address, 0, resp=RESP_SLVERR)
        case.write(address, 0xFFFFFFFF, resp=RESP_SLVERR)
    for address in (0x000, 0x014, 0x018, 0x01C, 0x100, 0x104, 0x14C):
        case.write(address, 0x12345678, resp=RESP_OKAY, model=False)
        case.read(address)
    for address in (0x004, 0x008, 0x00C, 0x010):
        case.read(address)
    case.counters()

    case.scenario("a read of a register while a write to it is in flight")
    for offset in range(8):
        case.write(fm.ADDRESS_TIMEOUT, 0x111 + offset)
        case.write(fm.ADDRESS_TIMEOUT, 0x222 + offset, flags=BACKGROUND)
        case.wait(offset)
        case.read(fm.ADDRESS_TIMEOUT, 0x222 + offset, flags=CONCURRENT | WRITE_ORDER, alternative=0x111 + offset)
        case.wait_axi()
        case.read(fm.ADDRESS_TIMEOUT, 0x222 + offset)
    case.write(fm.ADDRESS_TIMEOUT, 0x3E8)

    case.scenario("settings take effect within 2 cycles of the write response")
    for enable in (0, 1, 0, 1):
        case.write(fm.ADDRESS_CONTROL, enable)
        case.wait(2)
        flow = new_flow(rng, enable == 1)
        outcomes = [case.send(packet) for _, _, packet in datagram(flow, [64, 40], rng.getrandbits(16))]
        assert outcomes == (["INSERTED"] * 2 if enable else ["PASS_DISABLED"] * 2), outcomes
        case.settle()
    case.counters()

    case.scenario("disabled block")
    old = new_flow(rng, False)
    old_fragments = datagram(old, [200, 200, 100], rng.getrandbits(16))
    for _, _, packet in old_fragments[:2]:
        case.send(packet, gap=2)
    case.wait_ingress()
    case.wait(100)
    case.write(fm.ADDRESS_CONTROL, 0)
    case.wait(4)
    assert case.send(old_fragments[2][2]) == "PASS_DISABLED"
    flow = new_flow(rng, True)
    for _, _, packet in datagram(flow, [64, 64, 30], rng.getrandbits(16)):
        assert case.send(packet, gap=1) == "PASS_DISABLED"
    assert case.send(fm.ipv4_packet(1, 2, 6, 9, 0, False, fm.pattern(77, 1))) == "PASS_UNSUPPORTED"
    # Supported fragments with a receive error are still dropped while disabled
    assert case.send(piece_packet(new_flow(rng, False), 0, 64, True, 3), rx_error=True) == "DROP_ERROR"
    assert case.send(piece_packet(new_flow(rng, True), 64, 128, True, 4), rx_error=True) == "DROP_ERROR"
    case.settle()
    case.read(fm.ADDRESS_CONTEXTS_LIVE, 1)
    case.read(fm.ADDRESS_DESCRIPTORS_FREE, fm.DESCRIPTORS - 2)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    assert case.send(old_fragments[2][2]) == "INSERTED"
    flow = new_flow(rng, False)
    for _, _, packet in datagram(flow, [64, 64, 30], rng.getrandbits(16)):
        case.send(packet, gap=1)
    case.settle()
    case.counters()
    case.idle_state()


def whole_datagram(flow, payload):
    """The datagram that a flow's fragments rebuild, as the model writes it."""
    model = fm.Model()
    model.receive(fragment_packet(flow, 0, False, payload))
    packet = model.take_outputs()[0].packet
    fm.check_datagram(packet)
    return packet


def run_descriptors(case):
    rng = case.random
    tick_cycles, timeout = 99, 100
    configure_timeout(case, tick_cycles, timeout)
    slots = Slots(case, linger=0)

    case.scenario("a new key admitted with five descriptors free while a covering fragment splits")
    # Nine datagrams of 8-byte pieces hold all but eight descriptors. Each
    # step stores a head and an inner piece of a datagram and ends it with a
    # cover that splits around the inner piece, taking a kept-back
    # descriptor. A new key arrives after the cover, one cycle later at each
    # step, so that its admission meets the split in some step. Whether the
    # new key then finds a descriptor depends on that timing, so these
    # datagrams may or may not leave, and the counts are checked once the
    # block is idle.
    holders = [slots.pick(False, 0) for _ in range(9)]
    held = 0
    pieces = []
    for index, flow in enumerate(holders):
        count = 56 if index < 8 else fm.DESCRIPTORS - 8 - 8 * 56
        pieces.append([(flow, 16 * step + 8) for step in range(count)])
        held += count
    assert held == fm.DESCRIPTORS - 8
    for flow, start in interleave(case, pieces):
        case.send(piece_packet(flow, start, start + 8, True, rng.getrandbits(16)), gap=8, model=False)
    case.wait_ingress()
    case.wait(200)
    case.read(fm.ADDRESS_DESCRIPTORS_FREE, 8)

    for delay in range(48):
        cover = slots.pick(False, 0)
        newcomer = slots.pick(False, 0)
        cover_payload = fm.pattern(48, rng.getrandbits(16))
        newcomer_payload = fm.pattern(rng.randint(65, 120), rng.getrandbits(16))
        for flow, payload in ((cover, cover_payload), (newcomer, newcomer_payload)):
            packet = whole_datagram(flow, payload)
            for _ in range(2):
                case.expect(packet, fm.USER_DATAGRAM, gap_free=False, optional=True)
        case.send(fragment_packet(cover, 0, True, cover_payload[:8]), gap=4, model=False)
        case.send(fragment_packet(cover, 16, True, cover_payload[16:24]), gap=4, model=False)
        case.send(fragment_packet(cover, 8, False, cover_payload[8:]), gap=30, model=False)
        case.send(fragment_packet(newcomer, 0, True, newcomer_payload[:64]), gap=delay, model=False, pace=False)
        case.wait_ingress()
        case.wait(150)
        case.send(fragment_packet(newcomer, 64, False, newcomer_payload[64:]), model=False)
        case.wait_ingress()
        case.wait(150)
        slots.release(cover, 0)
    offered = case.sent

    case.wait(expiry_wait(tick_cycles, timeout))
    case.wait_expiry(expiry_wait(tick_cycles, timeout))
    case.wait(3000)
    case.check(timeout=100, quiet=100)
    case.model.counters["FRAGMENTS_IN"] = offered
    case.counters(any_of=[name for name in fm.COUNTER_NAMES if name != "FRAGMENTS_IN"], show=True)
    case.idle_state()

    case.scenario("checked traffic on the same block afterwards")
    for _ in range(3):
        mixed_traffic(case, 12, passes=4)
        case.settle()
    case.idle_state()


def run_admission(case):
    rng = case.random

    case.scenario("the block enabled again around the last fragment of a live datagram")
    # The last fragment's first beat comes from 24 cycles before the write
    # of ENABLE starts to 16 cycles after. It may pass through or complete
    # the datagram, but it never opens a second context for the key, so at
    # most one context is live afterwards. A core reset clears each step.
    for start in range(-24, 17):
        flow = new_flow(rng, start % 2 == 0)
        sizes = [64, 64] if not flow.ipv6 else [56, 72]
        (_, _, first), (_, _, last) = datagram(flow, sizes, rng.getrandbits(16))
        assert case.send(first) == "INSERTED"
        case.settle()
        case.write(fm.ADDRESS_CONTROL, 0)
        case.wait(30)
        joined = fm.Model()
        joined.receive(first)
        joined.receive(last)
        case.expect(joined.take_outputs()[0].packet, fm.USER_DATAGRAM, optional=True)
        case.expect(last, fm.USER_PASS, optional=True)
        if start < 0:
            case.send(last, model=False)
            case.wait(-start)
            case.write(fm.ADDRESS_CONTROL, 1, flags=BACKGROUND)
        else:
            case.write(fm.ADDRESS_CONTROL, 1, flags=BACKGROUND)
            case.wait(start)
            case.send(last, model=False)
        case.wait_axi()
        case.wait_ingress()
        case.wait(100)
        case.check(quiet=100)
        case.read(fm.ADDRESS_CONTEXTS_LIVE, 0, flags=TOLERANT, alternative=1)
        case.model.counters["FRAGMENTS_IN"] += 1
        case.counters(any_of=("INSERTED", "DATAGRAMS_OUT", "PASS_DISABLED", "PASS_OUT"))
        case.reset_core(4)
        case.wait(20)

    case.scenario("fragments of new keys dropped at their last beat, then a datagram in each of their sets")
    # Each kind of drop found only at the last beat fills one set, four keys
    # of it, unless the drop leaves no context behind
    kinds = [
        ("receive error", False, lambda flow: piece_packet(flow, 8, 40, True, rng.getrandbits(16)), True),
        ("receive error", True, lambda flow: piece_packet(flow, 8, 40, True, rng.getrandbits(16)), True),
        ("3 bytes short", True, lambda flow: piece_packet(flow, 64, 120, True, rng.getrandbits(16))[:-3], False),
        ("3 bytes short", False, lambda flow: piece_packet(flow, 64, 120, True, rng.getrandbits(16))[:-3], False),
        ("longer than 9,600 bytes", False,
         lambda flow: fragment_packet(flow, 8, True, fm.pattern(64, 1), padding=bytes(9608 - 84)), False),
    ]
    sets = rng.sample(range(fm.SETS), len(kinds))
    for (_, ipv6, make, rx_error), set_index in zip(kinds, sets):
        for _ in range(fm.WAYS):
            flow = new_flow(rng, ipv6, set_index=set_index)
            assert case.send(make(flow), rx_error=rx_error) == "DROP_ERROR"
    case.wait_ingress()
    case.wait(100)
    case.read(fm.ADDRESS_CONTEXTS_LIVE, 0)
    for set_index in sets:
        flow = new_flow(rng, rng.random() < 0.5, set_index=set_index)
        for _, _, packet in datagram(flow, [64, 40], rng.getrandbits(16)):
            assert case.send(packet) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a first fragment dropped at its last beat, its partner at every gap, then a new key of the set")
    # The partner may come while the dropped fragment's context is being
    # freed. It must then open or join a context that lives on, and the new
    # key of the same set must not take that context.
    for gap in range(0, 48):
        for ipv6 in (False, True):
            flow = new_flow(rng, ipv6)
            other = new_flow(rng, not ipv6, set_index=flow.set_index)
            pieces = datagram(flow, [64, rng.choice([24, 40, 56])], rng.getrandbits(16))
            others = datagram(other, [64, 40], rng.getrandbits(16))
            case.send(pieces[0][2], rx_error=True, pace=False)
            case.send(pieces[1][2], gap=gap, pace=False)
            case.send(others[0][2], gap=rng.randint(0, 3), pace=False)
            case.wait(60)
            case.send(others[1][2], gap=2)
            case.send(pieces[0][2], gap=2)
            case.wait(60)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a dropped first fragment of a key with live keys of its set and signature, its next fragment "
                  "at small gaps, with and without a header between, then a new key of the set")
    # The live keys of the signature make the lookup keep a way hint for the
    # dropped key, so its next fragment may be steered to the way just freed.
    # Each step takes a set that the two steps before left alone, since a
    # datagram's context is freed some time after it has completed.
    recent = []
    for gap in list(range(10)) + [16, 32]:
        for between in (None, "other set", "same signature"):
            for short in (False, True):
                flow = new_flow(rng, rng.random() < 0.5, avoid=lambda index: index in recent)
                recent = [flow.set_index] + recent[:1]
                live = [twin(rng, flow, flow.ipv6) for _ in range(1 + (gap + short) % 2)]
                held = [datagram(other, [64, 64, 40], rng.getrandbits(16)) for other in live]
                for fragments in held:
                    assert case.send(fragments[0][2], gap=4) == "INSERTED"
                case.wait(20)

                pieces = datagram(flow, [64, 64, rng.choice([24, 40, 56])], rng.getrandbits(16))
                rest = [pieces[0][2], pieces[2][2]]
                first = pieces[0][2][:-3] if short else pieces[0][2]
                assert case.send(first, rx_error=not short, pace=False) == "DROP_ERROR"
                if between == "other set":
                    unrelated = new_flow(rng, rng.random() < 0.5, avoid=lambda index: index == flow.set_index)
                    fragments = datagram(unrelated, [64, 40], rng.getrandbits(16))
                    assert case.send(fragments[0][2], pace=False) == "INSERTED"
                    rest.append(fragments[1][2])
                elif between == "same signature":
                    assert case.send(held[0].pop(1)[2], pace=False) == "INSERTED"
                assert case.send(pieces[1][2], gap=gap, pace=False) == "INSERTED"

                if rng.random() < 0.5:
                    newcomer = twin(rng, flow, rng.random() < 0.5)
                else:
                    newcomer = new_flow(rng, rng.random() < 0.5, set_index=flow.set_index)
                fragments = datagram(newcomer, [64, 40], rng.getrandbits(16))
                if len(live) == 2:
                    case.wait(60)
                assert case.send(fragments[0][2], gap=rng.randint(0, 3), pace=False) == "INSERTED"
                rest.append(fragments[1][2])
                case.wait(60)

                for fragments in held:
                    rest += [packet for _, _, packet in fragments[1:]]
                for packet in shuffled(case, rest):
                    assert case.send(packet, gap=2) == "INSERTED"
                case.wait(60)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a new key's first fragment stored and its second dropped at its last beat, "
                  "at every gap of 0 to 31 cycles")
    recent = []
    for gap in range(32):
        for ipv6 in (False, True):
            flow = new_flow(rng, ipv6, avoid=lambda index: index in recent)
            recent = [flow.set_index] + recent[:1]
            sizes = [rng.choice([32, 64, 96]), rng.choice([8, 40, 72]), rng.choice([24, 40])]
            pieces = datagram(flow, sizes, rng.getrandbits(16))
            assert case.send(pieces[0][2], gap=4, pace=False) == "INSERTED"
            short = gap % 2 == 1
            second = pieces[1][2][:-3] if short else pieces[1][2]
            assert case.send(second, rx_error=not short, gap=gap, pace=False) == "DROP_ERROR"
            case.wait(40)

            newcomer = new_flow(rng, not ipv6, set_index=flow.set_index)
            fragments = datagram(newcomer, [64, 40], rng.getrandbits(16))
            assert case.send(fragments[0][2], gap=4) == "INSERTED"
            assert case.send(pieces[1][2], gap=2) == "INSERTED"
            assert case.send(pieces[2][2], gap=2) == "INSERTED"
            assert case.send(fragments[1][2], gap=2) == "INSERTED"
            case.wait(40)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a last fragment with no payload opens a datagram, then the key's first fragment is dropped "
                  "at its last beat and its next follows at small gaps, then a new key of the set")
    recent = []
    for gap in range(12):
        for ipv6 in (False, True):
            flow = new_flow(rng, ipv6, avoid=lambda index: index in recent)
            recent = [flow.set_index] + recent[:1]
            total = 8 * rng.randint(16, 24)
            payload = fm.pattern(total, rng.getrandbits(16))
            empty = fragment_packet(flow, total, False, b"")
            first = fragment_packet(flow, 0, True, payload[:64])
            second = fragment_packet(flow, 64, True, payload[64:])
            assert case.send(empty, gap=4, pace=False) == "DUPLICATES"
            case.wait(20)
            short = gap % 2 == 1
            assert case.send(first[:-3] if short else first, rx_error=not short, pace=False) == "DROP_ERROR"
            assert case.send(second, gap=gap, pace=False) == "INSERTED"

            newcomer = new_flow(rng, not ipv6, set_index=flow.set_index)
            fragments = datagram(newcomer, [64, 40], rng.getrandbits(16))
            assert case.send(fragments[0][2], gap=rng.randint(0, 3), pace=False) == "INSERTED"
            case.wait(60)
            assert case.send(first, gap=2) == "INSERTED"
            assert case.send(fragments[1][2], gap=2) == "INSERTED"
            case.wait(60)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("new keys whose only fragment is dropped, in every set, then new keys of those sets "
                  "through a whole round of the timeout scan")
    # A way freed by a drop must never be taken for an expired datagram, nor
    # expire the datagram of the key that takes it next. The traffic lasts a
    # timeout plus a whole scan round, so that the scan meets every such way
    # while it is free, just taken or held.
    tick_cycles, timeout = 15, 40
    configure_timeout(case, tick_cycles, timeout)
    for number, set_index in enumerate(shuffled(case, range(fm.SETS))):
        flow = new_flow(rng, number % 2 == 1, set_index=set_index)
        packet = piece_packet(flow, 64, 64 + rng.choice([40, 80, 120]), True, rng.getrandbits(16))
        short = number % 4 >= 2
        assert case.send(packet[:-3] if short else packet, rx_error=not short, gap=4) == "DROP_ERROR"
    # Each round of 28 fragments takes at least 196 cycles
    waiting = []
    for _ in range((timeout * (tick_cycles + 1) + 16384 + 1000) // 196 + 1):
        sets = rng.sample(range(fm.SETS), 16)
        started = []
        for set_index in sets[:12]:
            flow = new_flow(rng, rng.random() < 0.5, set_index=set_index)
            fragments = datagram(flow, [64, rng.choice([24, 40, 56])], rng.getrandbits(16))
            assert case.send(fragments[0][2], gap=4) == "INSERTED"
            started.append(fragments[1][2])
        for set_index in sets[12:]:
            flow = new_flow(rng, rng.random() < 0.5, set_index=set_index)
            packet = piece_packet(flow, 64, 64 + rng.choice([40, 80]), True, rng.getrandbits(16))
            assert case.send(packet, rx_error=True, gap=4) == "DROP_ERROR"
        for packet in waiting:
            assert case.send(packet, gap=4) == "INSERTED"
        waiting = started
    for packet in waiting:
        assert case.send(packet, gap=4) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()
    configure_timeout(case, 0xF423F, 0x3E8)

    case.scenario("two fragments decided 3 cycles apart with cells left for the first alone")
    # A held datagram leaves 40 never-used cells. An IPv6 fragment decided at
    # its fourth beat, and an IPv4 one right behind it, have their verdicts 3
    # cycles apart, the closest that the lookup gives. The first takes 2
    # cells, so the second, which needs 40, must be dropped.
    case.reset_core()
    case.wait(10)
    held = new_flow(rng, False)
    offset = 8
    for cells in [132] * 7 + [60]:
        fragment = piece_packet(held, offset, offset + 64 * cells, True, rng.getrandbits(16))
        assert case.send(fragment, pace=False) == "INSERTED"
        offset += 64 * cells
    case.wait_ingress()
    case.wait(20)
    case.read(fm.ADDRESS_CELLS_FREE, 40)
    first = piece_packet(new_flow(rng, True), 8, 88, True, rng.getrandbits(16))
    assert len(first) == 128
    assert case.send(first, gap=4) == "INSERTED"
    second = piece_packet(new_flow(rng, False), 8, 8 + 64 * 40, True, rng.getrandbits(16))
    assert case.send(second, pace=False) == "DROP_NO_CELLS"
    case.wait_ingress()
    case.wait(200)
    case.counters()
    case.read(fm.ADDRESS_CELLS_FREE, 38)
    case.reset_core()
    case.wait(10)


def twin(rng, flow, ipv6):
    """A new flow in the set of another and with its signature."""
    # The low 16 bits of the identification enter the fold alone, in bits
    # 15:0, so they are chosen to give the set and signature
    other = new_flow(rng, ipv6)
    other.identification &= ~0xFFFF
    base = fm.fold(other.key)
    low = (flow.set_index ^ base ^ (base >> 16)) & 0x3F
    high = (fm.key_signature(flow.key) ^ (base >> 8) ^ (base >> 24)) & 0xFF
    other.identification |= (high << 8) | (rng.getrandbits(2) << 6) | low
    assert other.set_index == flow.set_index
    assert fm.key_signature(other.key) == fm.key_signature(flow.key)
    return other


def full_sets(case, count, ipv6_share=0.5):
    """Sets made full by four live datagrams each, one 84-byte fragment apiece."""
    rng = case.random
    sets = rng.sample(range(fm.SETS), count)
    live = []
    for set_index in sets:
        for _ in range(fm.WAYS):
            flow = new_flow(rng, rng.random() < ipv6_share, set_index=set_index)
            fragments = datagram(flow, [64, rng.randint(20, 60)], rng.getrandbits(16))
            assert case.send(fragments[0][2], gap=4) == "INSERTED"
            live.append(fragments[1][2])
    return sets, live


def run_passthrough(case):
    rng = case.random

    case.scenario("fragments of new keys of full sets pass through in arrival order under long egress stalls")
    sets, endings = full_sets(case, 4, ipv6_share=0.0)
    case.settle()
    case.optional = True
    start = case.sent
    for _ in range(300):
        flow = new_flow(rng, rng.random() < 0.3, set_index=rng.choice(sets))
        offset = 8 * rng.randint(1, 100)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 8)
        case.send(piece_packet(flow, offset, offset + 8 * rng.randint(1, 8), True, rng.getrandbits(16)),
                  gap=gap, pace=False)
    # Egress stalls of up to 400 cycles while the fragments come in
    case.wait_sent(start + 1)
    for _ in range(4):
        case.tready(0)
        case.wait(rng.randint(100, 400))
        case.tready(1)
        case.wait(rng.randint(5, 60))
    case.optional = False
    case.wait_ingress()
    case.tready(1)
    case.wait(500)
    case.check(timeout=100, quiet=100)
    case.counters(any_of=("PASS_ROOM", "PASS_REFUSED", "PASS_OUT", "DROP_QUEUE_FULL", "DROP_NO_CELLS",
                          "DROP_OVERFLOW"), show=True)

    case.scenario("the full sets' datagrams completed")
    for packet in endings:
        assert case.send(packet, gap=4) == "INSERTED"
    case.settle()
    case.idle_state()

    case.scenario("a datagram's fragments held in the insert queue behind pass-through packets, "
                  "then inserted in order")
    # With the egress held, the gather's queues and the insert engine's
    # retire queue take about 54 pass-through jobs before the engine stops,
    # so the fragments behind them wait in the insert queue, up to its
    # slot 19. They must still be inserted one after another once the
    # egress runs again. The core reset clears the counts that the first
    # scenario leaves open.
    case.reset_core()
    case.wait(10)
    case.tready(0)
    source, destination = rng.getrandbits(32), rng.getrandbits(32)
    for index in range(56):
        packet = fm.ipv4_packet(source, destination, 17, index, 0, False, fm.pattern(40, index))
        assert case.send(packet, gap=4) == "PASS_UNSUPPORTED"
    flow = new_flow(rng, False)
    for _, _, packet in datagram(flow, [80] * 18, rng.getrandbits(16)):
        assert case.send(packet, gap=4) == "INSERTED"
    case.wait_ingress()
    case.wait(100)
    case.tready(1)
    case.settle()
    case.counters()
    case.idle_state()


def run_padding(case):
    rng = case.random

    def padded(packet, length):
        return packet + fm.pattern(length - len(packet), len(packet))

    case.scenario("unsupported packets with padding past the cells of their stated length")
    source, destination = rng.getrandbits(32), rng.getrandbits(32)
    v6source, v6destination = rng.getrandbits(128), rng.getrandbits(128)
    unsupported = [
        padded(fm.ipv4_packet(source, destination, 17, 1, 0, False, fm.pattern(20, 1)), 71),
        padded(fm.ipv4_packet(source, destination, 6, 2, 0, False, fm.pattern(44, 2)), 65),
        padded(fm.ipv4_packet(source, destination, 6, 3, 0, False, fm.pattern(100, 3)), 300),
        padded(fm.ipv4_packet(source, destination, 17, 4, 0, False, fm.pattern(12, 4)), 60),
        padded(fm.ipv6_packet(v6source, v6destination, 5, 0, False, fm.pattern(20, 5), fragment=False), 129),
        padded(fm.ipv6_packet(v6source, v6destination, 6, 0, False, fm.pattern(30, 6)), 200),
    ]
    for packet in unsupported:
        assert case.send(packet, gap=rng.randint(0, 4)) == "PASS_UNSUPPORTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("fragments passed through with padding while the block is disabled")
    case.write(fm.ADDRESS_CONTROL, 0)
    case.wait(4)
    for ipv6, payload, length in ((False, 32, 65), (False, 40, 130), (True, 16, 200), (True, 56, 129),
                                  (False, 8, 64)):
        flow = new_flow(rng, ipv6)
        packet = padded(piece_packet(flow, 8, 8 + payload, True, rng.getrandbits(16)), length)
        assert case.send(packet, gap=rng.randint(0, 4)) == "PASS_DISABLED"
    case.settle()
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    case.counters()
    case.idle_state()

    case.scenario("fragments of full sets passed through with padding")
    sets, endings = full_sets(case, 1)
    refused = []
    for length in (65, 100, 129, 300):
        flow = new_flow(rng, length % 2 == 0, set_index=sets[0])
        packet = padded(piece_packet(flow, 64, 96, True, rng.getrandbits(16)), length)
        assert case.send(packet, gap=2) == "PASS_ROOM"
        refused.append(flow)
    for flow, length in zip(refused, (70, 97, 160, 257)):
        packet = padded(piece_packet(flow, 0, 40, True, rng.getrandbits(16)), length)
        assert case.send(packet, gap=2) == "PASS_REFUSED"
    for packet in endings:
        assert case.send(packet, gap=4) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("padding passed with 231 never-used cells left and dropped with 122")
    # After a core reset every cell is never-used and admission takes from
    # there first. Fragments of a held datagram bring that count to 232 and,
    # with the first padded packet's cells gone to a free list, to 123. The
    # model keeps one pool of cells, so the drop is written here.
    case.reset_core()
    case.wait(10)
    held = new_flow(rng, False)
    offsets = [8 + 64 * 132 * index for index in range(8)]
    for start, end in zip(offsets[:6], offsets[1:7]):
        fragment = piece_packet(held, start, end, True, rng.getrandbits(16))
        assert case.send(fragment, pace=False) == "INSERTED"
    case.wait_ingress()
    case.wait(20)
    case.read(fm.ADDRESS_CELLS_FREE, 1024 - 6 * 132)
    packet = padded(fm.ipv4_packet(source, destination, 17, 7, 0, False, fm.pattern(20, 7)), 300)
    assert case.send(packet) == "PASS_UNSUPPORTED"
    case.settle()

    fragment = piece_packet(held, offsets[6], offsets[6] + 64 * 104, True, rng.getrandbits(16))
    assert case.send(fragment, pace=False) == "INSERTED"
    case.wait_ingress()
    case.wait(20)
    case.read(fm.ADDRESS_CELLS_FREE, 1024 - 6 * 132 - 104)
    packet = padded(fm.ipv4_packet(source, destination, 17, 8, 0, False, fm.pattern(20, 8)), 300)
    case.send(packet, model=False)
    case.model.counters["FRAGMENTS_IN"] += 1
    case.model.counters["DROP_NO_CELLS"] += 1
    packet = fm.ipv4_packet(source, destination, 6, 9, 0, False, fm.pattern(40, 9))
    assert case.send(packet, gap=4) == "PASS_UNSUPPORTED"
    case.settle()
    case.counters()
    case.read(fm.ADDRESS_CELLS_FREE, 1024 - 6 * 132 - 104)
    case.reset_core()
    case.wait(10)


def padded_trio(case, idle, model_last=True):
    """P, A and B, all passed through while the block is disabled.

    P states one cell and brings 8 bytes of padding, whose cell the writer
    pops while A's 3 cells are reserved. B then asks for 150 cells, as many
    as the source had left before that pop. A comes idle cycles after P and
    B right after A, so that B's check falls one or two cycles after the
    pop.
    """
    rng = case.random
    small = new_flow(rng, True)
    middle = new_flow(rng, True)
    large = new_flow(rng, False)
    first = piece_packet(small, 8, 20, False, rng.getrandbits(16), padding=fm.pattern(8, 5))
    second = piece_packet(middle, 8, 89, False, rng.getrandbits(16))
    third = piece_packet(large, 8, 9588, False, rng.getrandbits(16))
    assert (len(first), len(second), len(third)) == (68, 129, 9600)
    assert case.send(first, pace=False) == "PASS_DISABLED"
    assert case.send(second, gap=idle, pace=False) == "PASS_DISABLED"
    if model_last:
        assert case.send(third, pace=False) == "PASS_DISABLED"
    else:
        case.send(third, pace=False, model=False)
        case.model.counters["FRAGMENTS_IN"] += 1
        case.model.counters["DROP_NO_CELLS"] += 1
    case.wait_ingress()
    case.wait(40)


def two_fragment_traffic(case, count):
    """IPv4 datagrams of two fragments of 5 cells each, a fragment every 13 cycles."""
    rng = case.random
    for _ in range(count):
        flow = new_flow(rng, False)
        for _, _, packet in datagram(flow, [272, 276], rng.getrandbits(16)):
            assert case.send(packet, gap=13 - len(fm.to_beats(packet)), pace=False) == "INSERTED"


def padding_pop_fresh(case):
    rng = case.random
    case.scenario("a padding cell popped from the last 154 never-used cells while the next two "
                  "packets take 153 of them")
    # Pass-through packets of 8 cells use 870 never-used cells and go back
    # to the free lists. Of the 154 left, P takes one and its padding one
    # more, A takes 3, so B's 150 must come from a free list.
    case.write(fm.ADDRESS_CONTROL, 0)
    case.wait(4)
    for cells in [8] * 108 + [6]:
        flow = new_flow(rng, False)
        packet = piece_packet(flow, 8, 64 * cells - 12, False, rng.getrandbits(16))
        assert case.send(packet) == "PASS_DISABLED"
    case.settle()
    case.read(fm.ADDRESS_CELLS_FREE, fm.CELLS)
    padded_trio(case, 0)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    two_fragment_traffic(case, 120)
    case.settle()
    case.counters()
    case.idle_state()


def padding_pop_list(case):
    rng = case.random
    case.scenario("a padding cell popped from a free list of 154 cells while the next two packets "
                  "take 153 of them")
    # Runs of 148, 100 and 54 cells go back to list 0, list 1 and list 1,
    # each to the list with fewer cells. A held datagram then takes the 722
    # never-used cells. P, A and B each take the larger list, list 1, whose
    # 149 cells left after the padding pop can't hold B, and list 0 holds
    # 148, so B is dropped. The model keeps one pool of cells, so the drop
    # is written here.
    case.reset_core()
    case.wait(10)
    case.write(fm.ADDRESS_CONTROL, 0)
    case.wait(4)
    for cells in (148, 100, 54):
        flow = new_flow(rng, False)
        packet = piece_packet(flow, 8, 64 * cells - 12, False, rng.getrandbits(16))
        assert case.send(packet) == "PASS_DISABLED"
        case.settle()
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    held = new_flow(rng, False)
    start = 8
    for cells in (149, 149, 149, 149, 126):
        fragment = piece_packet(held, start, start + 64 * cells, True, rng.getrandbits(16))
        assert case.send(fragment) == "INSERTED"
        start += 64 * cells
    case.wait_ingress()
    case.wait(40)
    case.read(fm.ADDRESS_CELLS_FREE, 148 + 154)
    case.write(fm.ADDRESS_CONTROL, 0)
    case.wait(4)
    padded_trio(case, 1, model_last=False)
    case.write(fm.ADDRESS_CONTROL, 1)
    case.wait(4)
    two_fragment_traffic(case, 60)
    case.settle()
    case.counters()
    case.read(fm.ADDRESS_CELLS_FREE, 148 + 154)
    case.reset_core()
    case.wait(10)


def run_padding_pops(case):
    padding_pop_fresh(case)
    padding_pop_list(case)


def run_line_rate(case):
    rng = case.random

    case.scenario("a datagram streams out without gaps while a fragment of about 8,000 bytes is stored")
    for ipv6 in (False, False, True):
        flow = new_flow(rng, ipv6)
        for _, _, packet in datagram(flow, [512, 200], rng.getrandbits(16)):
            assert case.send(packet, pace=False) == "INSERTED"
        large = new_flow(rng, ipv6)
        fragments = datagram(large, [7976 if not ipv6 else 7952, 40], rng.getrandbits(16))
        assert case.send(fragments[0][2], pace=False) == "INSERTED"
        case.wait_ingress()
        case.wait(300)
        assert case.send(fragments[1][2]) == "INSERTED"
        case.settle()
    case.counters()
    case.idle_state()

    case.scenario("IPv4 datagrams of 16 fragments of 100 bytes, in order, back to back")
    for _ in range(60):
        flow = new_flow(rng, False)
        for _, _, packet in datagram(flow, [80] * 16, rng.getrandbits(16)):
            assert case.send(packet, pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("IPv4 datagrams of 2, 3, 4 and 8 fragments of 100 bytes, in order, back to back")
    for number in range(200):
        flow = new_flow(rng, False)
        for _, _, packet in datagram(flow, [80] * (2, 3, 4, 8)[number % 4], rng.getrandbits(16)):
            assert case.send(packet, pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("IPv6 datagrams of four 4,000-byte fragments, in order, a fragment every 160 cycles")
    for _ in range(30):
        flow = new_flow(rng, True)
        for _, _, packet in datagram(flow, [3952] * 4, rng.getrandbits(16)):
            assert len(packet) == 4000
            assert case.send(packet, gap=35, pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("every context live, then 400 fragments of 100 bytes of new keys back to back")
    live = []
    for set_index in range(fm.SETS):
        for _ in range(fm.WAYS):
            flow = new_flow(rng, False, set_index=set_index)
            live.append(datagram(flow, [64, 40], rng.getrandbits(16)))
    for fragments in shuffled(case, live):
        assert case.send(fragments[0][2], gap=4) == "INSERTED"
    case.settle()
    for _ in range(400):
        flow = new_flow(rng, False)
        assert case.send(piece_packet(flow, 80, 160, True, rng.getrandbits(16)), pace=False) == "PASS_ROOM"
    case.settle()
    for fragments in shuffled(case, live):
        assert case.send(fragments[1][2], gap=8) == "INSERTED"
    case.settle(timeout=10000)
    case.counters()
    case.idle_state()

    case.scenario("right after a core reset, with the block disabled, 132-byte IPv4 fragments at 200 Gb/s")
    # Every cell is still unused, and each packet's three cells are read back
    # soon after they are written
    case.write(fm.ADDRESS_CONTROL, 0)
    case.reset_core(4)
    packets = []
    for _ in range(400):
        flow = new_flow(rng, False)
        packets.append(datagram(flow, [112, 40], rng.getrandbits(16))[0][2])
    assert len(packets[0]) == 132
    send_paced(case, packets)
    case.settle(timeout=20000)
    case.counters()
    case.idle_state()


def send_at_line_rate(case, packets):
    """104-byte fragments at 200 Gb/s: four idle cycles after every 25."""
    for index, packet in enumerate(packets):
        gap = 4 if index % 25 == 0 and index > 0 else 0
        assert case.send(packet, gap=gap, pace=False) == "INSERTED"


def run_completions(case):
    rng = case.random

    case.scenario("IPv6 datagrams of two 104-byte fragments, in order, at 200 Gb/s")
    packets = []
    for _ in range(300):
        flow = new_flow(rng, True)
        packets += [packet for _, _, packet in datagram(flow, [56, 56], rng.getrandbits(16))]
    send_at_line_rate(case, packets)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("32 IPv6 datagrams of eight 104-byte fragments in flight in turn at 200 Gb/s, six rounds")
    # Each round takes one set in each half of the table, the halves in
    # turn, so no set is full while the last round's datagrams leave
    packets = []
    for number in range(6):
        half = number % 2
        sets = rng.sample(range(half * fm.SETS // 2, (half + 1) * fm.SETS // 2), 32)
        flows = [new_flow(rng, True, set_index=set_index) for set_index in sets]
        rounds = [datagram(flow, [56] * 8, rng.getrandbits(16)) for flow in flows]
        for index in range(8):
            packets += [fragments[index][2] for fragments in rounds]
    send_at_line_rate(case, packets)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("128 datagrams holding one 100-byte IPv4 fragment, completed in turn one every 6 cycles")
    flows = [new_flow(rng, False, set_index=index // 2) for index in range(128)]
    held = [datagram(flow, [80, 80], rng.getrandbits(16)) for flow in flows]
    for fragments in held:
        assert case.send(fragments[0][2], gap=4) == "INSERTED"
    case.settle()
    for fragments in shuffled(case, held):
        assert case.send(fragments[1][2], gap=2, pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()


    case.scenario("32 IPv4 datagrams in turn, the round of last fragments before the round of first "
                  "fragments, back to back")
    # The first fragments keep their headers, so the writer writes a word
    # every cycle while the gather still streams the datagrams before them
    for number in range(6):
        half = number % 2
        sets = rng.sample(range(half * fm.SETS // 2, (half + 1) * fm.SETS // 2), 32)
        flows = [new_flow(rng, False, set_index=set_index) for set_index in sets]
        rounds = [datagram(flow, [80, 80], rng.getrandbits(16)) for flow in flows]
        for index in (1, 0):
            for fragments in rounds:
                assert case.send(fragments[index][2], pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("runs of eight IPv6 datagrams discarded for overlaps, each followed by eight good datagrams")
    for _ in range(6):
        for _ in range(8):
            flow = new_flow(rng, True)
            seed = rng.getrandbits(16)
            case.send(piece_packet(flow, 0, 64, True, seed), gap=2)
            case.send(piece_packet(flow, 32, 96, True, seed), gap=2)
            case.send(piece_packet(flow, 64, 120, False, seed), gap=2)
        for _ in range(8):
            flow = new_flow(rng, rng.random() < 0.5)
            for _, _, packet in datagram(flow, [80, 80, 40], rng.getrandbits(16)):
                assert case.send(packet, gap=2) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("four datagrams of 60 one-cell fragments in turn, each on one bank pair, read back while "
                  "100-byte IPv4 fragments arrive at 200 Gb/s")
    # After a core reset the never-used cells go to the bank pairs in turn,
    # so with 8 banks each of four datagrams in turn holds one pair, and the
    # gather reads that pair every cycle without running ahead of the egress
    case.reset_core(4)
    case.wait(2000)
    flows = [new_flow(rng, False, set_index=4 * index) for index in range(4)]
    held = [datagram(flow, [32] * 60, rng.getrandbits(16)) for flow in flows]
    for index in range(60):
        for fragments in held:
            assert case.send(fragments[index][2], gap=8) == "INSERTED"
    packets = []
    for number in range(3):
        half = number % 2
        sets = rng.sample(range(half * fm.SETS // 2, (half + 1) * fm.SETS // 2), 8)
        rounds = [datagram(new_flow(rng, False, set_index=set_index), [80] * 8, rng.getrandbits(16))
                  for set_index in sets]
        for index in range(8):
            packets += [fragments[index][2] for fragments in rounds]
    assert all(outcome == "INSERTED" for outcome in send_paced(case, packets))
    case.settle(timeout=20000)
    case.counters()
    case.idle_state()

def same_signature(case, count, ipv6=False):
    """Flows whose keys fall in one set with one signature."""
    first = new_flow(case.random, ipv6)
    flows = [first]
    while len(flows) < count:
        flow = new_flow(case.random, ipv6, set_index=first.set_index)
        if fm.key_signature(flow.key) == fm.key_signature(first.key):
            flows.append(flow)
    return flows


def run_signatures(case):
    rng = case.random

    case.scenario("two live keys with one set and signature, 1,600-byte datagrams alternately back to back")
    flows = same_signature(case, 2)
    pair = [datagram(flow, [80] * 20, rng.getrandbits(16)) for flow in flows]
    for one, two in zip(*pair):
        assert case.send(one[2], pace=False) == "INSERTED"
        assert case.send(two[2], pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()

    for count in (3, 4):
        case.scenario("%d live keys with one set and signature, a fragment every 8 cycles" % count)
        flows = same_signature(case, count, ipv6=count == 4)
        sizes = [56] * 20 if count == 4 else [80] * 20
        datagrams = [datagram(flow, sizes, rng.getrandbits(16)) for flow in flows]
        # Four beats and four idle cycles each
        for index in range(20):
            for fragments in datagrams:
                assert case.send(fragments[index][2], gap=4, pace=False) == "INSERTED"
        case.settle()
        case.counters()
        case.idle_state()

    for warm in (True, False):
        start = "after two slower rounds" if warm else "from their first fragments"
        case.scenario("two sets of four keys with one signature each, in turn at 200 Gb/s %s, "
                      "completed keys replaced by new keys of the set and signature" % start)
        groups = [same_signature(case, 12), same_signature(case, 12, ipv6=True)]
        churn_in_turn(case, groups, [0, 1, 2, 3, 4, 5, 6, 7], warm)

        case.scenario("four pairs of keys with one set and signature, in turn at 200 Gb/s %s, "
                      "completed keys replaced by new keys of the pair's set and signature" % start)
        groups = [same_signature(case, 6, ipv6=index % 2 == 1) for index in range(4)]
        churn_in_turn(case, groups, shuffled(case, range(8)), warm)


def send_paced(case, packets):
    """Back to back, with an idle cycle whenever the bytes run ahead of 25 a
    cycle. None stands for 4 idle cycles."""
    cycles = 0
    volume = 0
    hold = 0
    outcomes = []
    for packet in packets:
        if packet is None:
            hold += 4
            continue
        beats = -(-len(packet) // 32)
        volume += len(packet)
        gap = max(hold, -(-volume // 25) - cycles - beats)
        cycles += gap + beats
        hold = 0
        outcomes.append(case.send(packet, gap=gap, pace=False))
    return outcomes


def churn_in_turn(case, groups, order, warm):
    """Keys of each group share a set and signature. Each group keeps its first
    keys live at once, one fragment of each live key in turn, and a key that
    completes is replaced by the group's next key. With warm set, the first
    round comes one fragment every 16 cycles and the second every 8."""
    rng = case.random
    live_per_group = len(order) // len(groups)
    queues = []
    for group in groups:
        for index in range(live_per_group):
            queues.append((group, []))
    slots = [queues[index] for index in order]
    pending = {id(group): list(group) for group in groups}

    def fragments_of(flow):
        size = 56 if flow.ipv6 else 80
        count = rng.randint(12, 24)
        return [packet for _, _, packet in datagram(flow, [size] * count, rng.getrandbits(16))]

    for group, queue in slots:
        queue.extend(fragments_of(pending[id(group)].pop(0)))

    # A completed key's way is taken again only after its datagram has had
    # 160 fragment times (640 cycles) to leave, so that the set has room.
    # From a cold start all eight datagrams can complete within a few dozen
    # cycles, and up to 8 x 61 beats then wait for the egress.
    resume = {}
    packets = []
    while any(queue for _, queue in slots) or resume:
        sent = len(packets)
        for index, (group, queue) in enumerate(slots):
            if index in resume and resume[index][0] <= len(packets):
                queue.extend(fragments_of(resume.pop(index)[1]))
            if queue:
                packets.append(queue.pop(0))
                if not queue and pending[id(group)]:
                    resume[index] = (len(packets) + 160, pending[id(group)].pop(0))
        if len(packets) == sent:
            packets.append(None)
    outcomes = []
    if warm:
        for index, packet in enumerate(packets[:2 * len(slots)]):
            outcomes.append(case.send(packet, gap=12 if index < len(slots) else 4, pace=False))
        packets = packets[2 * len(slots):]
    outcomes += send_paced(case, packets)
    assert outcomes == ["INSERTED"] * len(outcomes), outcomes
    case.settle()
    case.counters()
    case.idle_state()


def run_interleaved(case):
    rng = case.random

    for count, number in ((24, 15), (32, 15)):
        case.scenario("%d IPv6 datagrams of %d fragments of 104 bytes in turn at 200 Gb/s, each shuffled"
                      % (count, number))
        used = {}
        flows = []
        for _ in range(count):
            flow = new_flow(rng, True, avoid=lambda set_index: used.get(set_index, 0) >= 2)
            used[flow.set_index] = used.get(flow.set_index, 0) + 1
            flows.append(flow)
        datagrams = [shuffled(case, datagram(flow, [56] * number, rng.getrandbits(16))) for flow in flows]
        packets = []
        for index in range(number):
            packets += [fragments[index][2] for fragments in datagrams]
        send_at_line_rate(case, packets)
        case.settle()
        case.counters()
        case.idle_state()


BUSY_HOLES = (36, 30, 24)


def search_piece(count, index):
    """Fragment index of a datagram of count fragments of 104 bytes, the last one short."""
    start = 104 * index
    if index == count - 1:
        return (start, start + 37, False)
    return (start, start + 104, True)


def lane_six_search(case, gap, limit):
    """Six datagrams search in lanes 0 to 5, and a third datagram's hole then goes to lane 6."""
    rng = case.random
    busy = [new_flow(rng, False) for _ in range(6)]
    short = new_flow(rng, False)
    holes = BUSY_HOLES
    for flow in busy:
        send_pieces(case, flow, [search_piece(40, index) for index in range(40) if index not in holes], gap=(0, 0))
    send_pieces(case, short, [(0, 104, True), (128, 232, True), (232, 269, False)], gap=(0, 0))
    others = [new_flow(rng, False) for _ in range(20)]
    for flow in others:
        send_pieces(case, flow, [(0, 104, True)], gap=(0, 0))
    case.settle()

    # Two-beat pieces of the holes reach the lanes a few cycles apart
    for flow in busy:
        send_pieces(case, flow, [(104 * holes[0], 104 * holes[0] + 24, True)], gap=(0, 0))
    send_pieces(case, short, [(104, 128, True)], gap=(gap, gap))
    case.wait_ingress()
    case.latency(limit)
    case.wait(200)
    finish_busy_lanes(case, busy, others)


def busy_lanes(case, count):
    """Datagrams of 40 fragments whose first hole pieces keep the lowest lanes searching.

    Their contexts leave the engine's cache behind 20 new keys, so that each
    search fetches its word from bank C first. Returns the datagrams and the
    new keys, for finish_busy_lanes.
    """
    rng = case.random
    busy = [new_flow(rng, False) for _ in range(count)]
    for flow in busy:
        send_pieces(case, flow, [search_piece(40, index) for index in range(40) if index not in BUSY_HOLES],
                    gap=(0, 0))
    others = [new_flow(rng, False) for _ in range(20)]
    for flow in others:
        send_pieces(case, flow, [(0, 104, True)], gap=(0, 0))
    return busy, others


def start_busy_lanes(case, busy):
    for flow in busy:
        send_pieces(case, flow, [(104 * BUSY_HOLES[0], 104 * BUSY_HOLES[0] + 24, True)], gap=(0, 0))


def finish_busy_lanes(case, busy, others):
    for flow in others:
        send_pieces(case, flow, [(104, 150, False)], gap=(0, 0))
    for flow in busy:
        rest = [(104 * BUSY_HOLES[0] + 24, 104 * BUSY_HOLES[0] + 104, True)]
        send_pieces(case, flow, rest + [search_piece(40, hole) for hole in BUSY_HOLES[1:]], gap=(0, 0))
    case.settle()
    case.counters()
    case.idle_state()


def split_in_lane_four(case, lead, limit):
    """A covering fragment completes its datagram in lane 4, split around a stored fragment.

    lead idle cycles come before the busy lanes' pieces. They set the cycle in
    which the rest's node writes land against the level phases and the busy
    lanes' last reads, which the latency depends on.
    """
    rng = case.random
    busy, others = busy_lanes(case, 4)
    short = new_flow(rng, False)
    send_pieces(case, short, [(0, 104, True), (152, 160, True), (208, 245, False)], gap=(0, 0))
    case.settle()

    # The rest, 160 to 208, searches once the first piece's node writes have landed
    case.wait(lead)
    start_busy_lanes(case, busy)
    send_pieces(case, short, [(104, 208, True)], gap=(0, 0))
    case.wait_ingress()
    case.latency(limit)
    case.wait(200)
    finish_busy_lanes(case, busy, others)


def hole_in_lane_two(case, hole, limit):
    """The last hole of a 40-fragment datagram is searched in lane 2 while lanes 0 and 1 search."""
    rng = case.random
    busy, others = busy_lanes(case, 2)
    target = new_flow(rng, False)
    send_pieces(case, target, [search_piece(40, index) for index in range(40) if index != hole], gap=(0, 0))
    case.settle()

    start_busy_lanes(case, busy)
    send_pieces(case, target, [search_piece(40, hole)], gap=(0, 0))
    case.wait_ingress()
    case.latency(limit)
    case.wait(200)
    finish_busy_lanes(case, busy, others)


def two_holes_side_by_side(case, first, second, limit):
    """Two holes of one cached datagram searched at once in lanes 5 and 6, while lanes 0 to 4 search."""
    rng = case.random
    busy, others = busy_lanes(case, 5)
    target = new_flow(rng, False)
    send_pieces(case, target, [search_piece(40, index) for index in range(40) if index not in (first, second)],
                gap=(0, 0))
    case.settle()

    start_busy_lanes(case, busy)
    send_pieces(case, target, [search_piece(40, first), search_piece(40, second)], gap=(0, 0))
    case.wait_ingress()
    case.latency(limit)
    case.wait(200)
    finish_busy_lanes(case, busy, others)


def run_searches(case):
    rng = case.random

    case.scenario("a search in lane 4 while lanes 0 to 3 search, held to its latency")
    # A job goes to the lowest idle lane, so lane 4 searches only while the
    # lanes below it are busy. Five datagrams of 40 fragments keep them busy,
    # each with three holes that are filled one round at a time. The short
    # datagram's context leaves the engine's cache of 20 behind 20 new keys,
    # so its word comes from bank C. The long one has nodes on level 3 on both
    # sides of its hole, so that its search walks level 3 rather than start
    # from the cached level-3 tail, and it runs in lane 4 too, since lanes are
    # freed at their commit. Lane 2's hole in the first round and lane 3's in the second
    # lie near the head, so that those lanes are off level 0 before lane 4
    # gets there. Each limit is one cycle over what the design takes, and a
    # search that starts late or skips level 3 takes longer.
    busy = [(new_flow(rng, False), 40, holes) for holes in
            ([36, 30, 24], [36, 30, 24], [2, 30, 24], [36, 2, 24], [36, 30, 24])]
    short = (new_flow(rng, False), 4, [1])
    long = (new_flow(rng, False), 56, [28])
    for flow, count, holes in [short] + busy + [long]:
        pieces = [search_piece(count, index) for index in range(count) if index not in holes]
        send_pieces(case, flow, pieces, gap=(0, 0))
    others = [new_flow(rng, False) for _ in range(20)]
    for flow in others:
        send_pieces(case, flow, [(0, 104, True)], gap=(0, 0))
    case.settle()

    for flow, count, holes in busy[:4]:
        send_pieces(case, flow, [search_piece(count, holes[0])], gap=(0, 0))
    flow, count, holes = short
    send_pieces(case, flow, [search_piece(count, holes[0])], gap=(5, 5))
    case.wait_ingress()
    case.latency(68)
    case.wait(200)

    case.scenario("a search from level 3 while lanes 0 to 4 search, held to its latency")
    for flow, count, holes in busy:
        send_pieces(case, flow, [search_piece(count, holes[1])], gap=(0, 0))
    flow, count, holes = long
    send_pieces(case, flow, [search_piece(count, holes[0])], gap=(0, 0))
    case.wait_ingress()
    case.latency(96)
    case.wait(200)

    for flow in others:
        send_pieces(case, flow, [(104, 150, False)], gap=(0, 0))
    for flow, count, holes in busy:
        rest = holes[2:] if flow != busy[4][0] else [holes[0], holes[2]]
        send_pieces(case, flow, [search_piece(count, hole) for hole in rest], gap=(0, 0))
    case.settle()
    case.counters()
    case.idle_state()

    for gap, limit in ((2, 71), (3, 69)):
        case.scenario("a search in lane 6 while lanes 0 to 5 search, %d idle cycles behind them, "
                      "held to its latency" % gap)
        lane_six_search(case, gap, limit)

    case.scenario("a last fragment searched in lane 7 beside an older job while lanes 0 to 6 search, "
                  "and a late duplicate behind it")
    # Six datagrams of 56 fragments keep lanes 0 to 5 busy with a search for
    # the hole at fragment 50, and 20 new keys behind them take most of the
    # engine's cache, so that the first of those searches fetch their words
    # from bank C. The seventh datagram's hole piece goes to lane 6 and its
    # last fragment, which completes it, to lane 7 beside it. The repeated
    # bytes of fragment 10 then come after the completing fragment, so they
    # are a late duplicate.
    busy = [new_flow(rng, False) for _ in range(6)]
    for flow in busy:
        send_pieces(case, flow, [search_piece(56, index) for index in range(56) if index != 50], gap=(0, 0))
    target = new_flow(rng, False)
    pieces = [search_piece(40, index) for index in range(39) if index != 36]
    send_pieces(case, target, pieces + [(104 * 36 + 24, 104 * 37, True)], gap=(0, 0))
    others = [new_flow(rng, False) for _ in range(20)]
    for flow in others:
        send_pieces(case, flow, [(0, 104, True)], gap=(0, 0))
    case.settle()

    for flow in busy:
        send_pieces(case, flow, [(104 * 50, 104 * 50 + 24, True)], gap=(0, 0))
    outcomes = send_pieces(case, target, [(104 * 36, 104 * 36 + 24, True), search_piece(40, 39), (1040, 1064, True)],
                           gap=(0, 0))
    assert outcomes == ["INSERTED", "INSERTED", "DROP_LATE"], outcomes
    case.settle()

    for flow in others:
        send_pieces(case, flow, [(104, 150, False)], gap=(0, 0))
    for flow in busy:
        send_pieces(case, flow, [(104 * 50 + 24, 104 * 51, True)], gap=(0, 0))
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("a covering fragment split in lane 4 while lanes 0 to 3 search, its rest held to its latency")
    split_in_lane_four(case, 2, 81)

    case.scenario("a hole searched in lane 2 while lanes 0 and 1 search, held to its latency")
    hole_in_lane_two(case, 11, 87)

    case.scenario("two holes of one datagram searched side by side in lanes 5 and 6, held to their latency")
    two_holes_side_by_side(case, 5, 30, 112)


def long_runs(case, rng):
    """IPv6 datagrams of four 1,000-byte fragments, each stored in a run of 16 cells."""
    for _ in range(40):
        flow = new_flow(rng, True)
        for _, _, packet in datagram(flow, [952] * 4, rng.getrandbits(16)):
            assert len(packet) == 1000
            assert case.send(packet, gap=8, pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()


def run_freelists(case):
    rng = case.random

    case.scenario("IPv6 datagrams of four 1,000-byte fragments in order, 32 beats back to back and "
                  "8 idle cycles each, past the last never-used cell")
    # A datagram stores 61 cells, so the never-used cells last for 16 of
    # them, and from then on every cell is popped from a free list
    long_runs(case, rng)

    case.scenario("100 datagrams of 2 to 5 fragments of 100 to 600 bytes, 32 in flight, each shuffled, "
                  "at 200 Gb/s")
    slots = Slots(case, linger=96)

    def new_datagram(now):
        ipv6 = rng.random() < 0.5
        flow = slots.pick(ipv6, now)
        header = 48 if ipv6 else 20
        count = rng.randint(2, 5)
        sizes = [8 * rng.randint(-(-(100 - header) // 8), (600 - header) // 8) for _ in range(count - 1)]
        sizes.append(rng.randint(100 - header, 600 - header))
        return [flow, shuffled(case, datagram(flow, sizes, rng.getrandbits(16)))]

    active = []
    started = 0
    packets = []
    while started < 100 or active:
        while len(active) < 32 and started < 100:
            active.append(new_datagram(len(packets)))
            started += 1
        entry = rng.choice(active)
        flow, fragments = entry
        packets.append(fragments.pop(0)[2])
        if not fragments:
            active.remove(entry)
            slots.release(flow, len(packets))
    assert all(outcome == "INSERTED" for outcome in send_paced(case, packets))
    case.settle(timeout=10000)
    case.counters()
    case.idle_state()


def check_drops(case):
    """Drop counters once every verdict has been given, before the egress check."""
    case.wait_ingress()
    case.wait(200)
    case.counters(any_of=("INSERTED", "DATAGRAMS_OUT"), identity=False)


def run_sharedsig(case):
    rng = case.random

    case.scenario("three sets of four IPv4 keys with one signature each, 1,600-byte datagrams of "
                  "100-byte fragments in turn, back to back")
    groups = []
    while len(groups) < 3:
        flows = same_signature(case, 4)
        if all(flows[0].set_index != group[0].set_index for group in groups):
            groups.append(flows)
    datagrams = [datagram(flow, [80] * 20, rng.getrandbits(16)) for group in groups for flow in group]
    for index in range(20):
        for fragments in datagrams:
            assert len(fragments[index][2]) == 100
            assert case.send(fragments[index][2], pace=False) == "INSERTED"
    check_drops(case)
    case.settle()
    case.counters()
    case.idle_state()

    case.scenario("three sets of four IPv4 keys with one whole fold each, 1,600-byte datagrams of "
                  "100-byte fragments in turn, back to back")
    groups = []
    while len(groups) < 3:
        flows = same_fold(case, 4)
        if all(flows[0].set_index != group[0].set_index for group in groups):
            groups.append(flows)
    datagrams = [datagram(flow, [80] * 20, rng.getrandbits(16)) for group in groups for flow in group]
    for index in range(20):
        for fragments in datagrams:
            assert case.send(fragments[index][2], pace=False) == "INSERTED"
    check_drops(case)
    case.settle()
    case.counters()
    case.idle_state()


def same_fold(case, count):
    """IPv4 flows whose keys share the whole 32-bit fold.

    Destination bits 23:8 and the identification stand in the same fold
    bits, so changing both by one value leaves the fold as it was.
    """
    first = new_flow(case.random, False)
    flows = [first]
    for change in case.random.sample(range(1, 1 << 16), count - 1):
        flows.append(Flow(False, first.source, first.destination ^ (change << 8),
                          first.identification ^ change, first.protocol))
    assert len({fm.fold(flow.key) for flow in flows}) == 1
    return flows


def shuffled_in_turn(rng, count, number, per_set=2, orders=None):
    """IPv6 datagrams of 104-byte fragments, each shuffled or in the given
    order, fragment k of each in turn."""
    used = {}
    flows = []
    for _ in range(count):
        flow = new_flow(rng, True, avoid=lambda set_index: used.get(set_index, 0) >= per_set)
        used[flow.set_index] = used.get(flow.set_index, 0) + 1
        flows.append(flow)
    datagrams = []
    for index, flow in enumerate(flows):
        fragments = datagram(flow, [56] * number, rng.getrandbits(16))
        if orders:
            fragments = [fragments[position] for position in orders[index]]
        else:
            rng.shuffle(fragments)
        datagrams.append(fragments)
    packets = []
    for index in range(number):
        packets += [fragments[index][2] for fragments in datagrams]
    return packets


def run_outoforder(case):
    # The second scenario's orders come from seed 7, one of the harder orders
    # of that size for the insert engine
    for count, number, rng in ((8, 40, case.random), (24, 21, random.Random(7))):
        case.scenario("%d IPv6 datagrams of %d shuffled fragments of 104 bytes in turn at 200 Gb/s"
                      % (count, number))
        send_at_line_rate(case, shuffled_in_turn(rng, count, number))
        check_drops(case)
        case.settle()
        case.counters()
        case.idle_state()


def one_cell_runs(case):
    """Datagrams of eight 60-byte fragments, one every 12 cycles, past every cell."""
    # Each fragment goes back as a run of one cell, so once every cell has
    # been used both free lists hold one-cell runs only
    rng = case.random
    for _ in range(132):
        flow = new_flow(rng, False)
        for _, _, packet in datagram(flow, [40] * 8, rng.getrandbits(16)):
            assert len(packet) == 60
            assert case.send(packet, gap=10, pace=False) == "INSERTED"
    case.settle()
    case.counters()
    case.idle_state()


def drain_after_stall(case):
    """m_axis_tready low for 400 cycles from the 300th cycle of what was just queued."""
    case.wait(300)
    case.tready(0)
    case.wait(400)
    case.tready(1)
    case.settle(timeout=10000)
    case.counters()
    case.idle_state()


def run_singleruns(case):
    rng = case.random

    case.scenario("IPv4 datagrams of eight one-cell fragments, one every 12 cycles, until every cell "
                  "has been used")
    one_cell_runs(case)

    case.scenario("IPv4 datagrams of eight 100-byte fragments back to back, m_axis_tready low "
                  "for 400 cycles from the 300th cycle")
    for _ in range(60):
        flow = new_flow(rng, False)
        for _, _, packet in datagram(flow, [80] * 8, rng.getrandbits(16)):
            assert len(packet) == 100
            assert case.send(packet, pace=False) == "INSERTED"
    drain_after_stall(case)

    case.scenario("one-cell fragments again until every cell has been used")
    one_cell_runs(case)

    case.scenario("two IPv4 datagrams of 96 fragments of 100 bytes, then 30 of eight whose seventh "
                  "fragment, sent last, is cut to 80 bytes, back to back, m_axis_tready low for 400 "
                  "cycles from the 300th cycle")
    # Every piece kept is 80 bytes in whole cells, so every datagram must
    # leave without an idle cycle
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 127)
    case.trimmed_gap_free = True
    for _ in range(2):
        flow = new_flow(rng, False)
        for _, _, packet in datagram(flow, [80] * 96, rng.getrandbits(16)):
            assert case.send(packet, pace=False) == "INSERTED"
    pieces = [(80 * k, 80 * k + 80, True) for k in range(6)] + [(560, 640, False), (480, 568, True)]
    send_cut_datagrams(case, rng, 30, pieces)
    drain_after_stall(case)
    case.trimmed_gap_free = False


def send_cut_datagrams(case, rng, count, pieces):
    """IPv4 datagrams of the given pieces, back to back, each of a new flow."""
    for _ in range(count):
        flow = new_flow(rng, False)
        for start, end, more in pieces:
            assert case.send(piece_packet(flow, start, end, more, rng.getrandbits(16)), pace=False) == "INSERTED"


def run_cutruns(case):
    rng = case.random

    case.scenario("IPv4 datagrams of eight one-cell fragments, one every 12 cycles, until every cell "
                  "has been used")
    one_cell_runs(case)

    case.scenario("eight IPv4 datagrams of 96 fragments of 100 bytes back to back, the 94th sent last "
                  "with 88 bytes of payload and cut at the 95th, m_axis_tready low for 400 cycles from "
                  "the 300th cycle")
    case.write(fm.ADDRESS_FRAGMENT_LIMIT, 127)
    case.trimmed_gap_free = True
    pieces = [(80 * k, 80 * k + 80, True) for k in range(93)]
    cut = pieces + [(80 * 94, 80 * 95, True), (80 * 95, 80 * 96, False), (80 * 93, 80 * 93 + 88, True)]
    send_cut_datagrams(case, rng, 8, cut)
    drain_after_stall(case)

    case.scenario("IPv6 datagrams of four 1,000-byte fragments in order, 8 idle cycles each, so that "
                  "the free lists hold long runs")
    long_runs(case, rng)

    case.scenario("eight IPv4 datagrams of 96 fragments of 100 bytes back to back, the 94th sent last "
                  "and split around an 8-byte fragment, m_axis_tready low for 400 cycles from the "
                  "300th cycle")
    split = pieces + [(7520, 7528, True), (7600, 7680, False), (7440, 7600, True)]
    send_cut_datagrams(case, rng, 8, split)
    drain_after_stall(case)
    case.trimmed_gap_free = False


# Random traffic of short fragments. A context or refused key this old may
# have timed out in the block but not yet in the model with a timeout of 100
# ticks of 100 cycles, and a context may hold its way this long after its
# datagram closed.
SHORT_AGED = 99 * 100 - 500
SHORT_LINGER = 800


class ShortTraffic:
    """Datagrams of 8 to 607 bytes in fragments of 8 to 64 bytes, 64 in flight.

    A datagram is shuffled in 60% of cases and loses one fragment in 10%, a
    fifth of the fragments are sent again later, and a fifth are followed by
    a fragment that repeats up to 480 of the datagram's own bytes. One packet
    in ten is an unsupported packet or a malformed fragment. Nine packets in
    ten follow back to back, but no packet starts sooner than 4 cycles after
    the one before, the design point.

    The outcome of every packet must not hang on timing that the model leaves
    open: how long a closed context keeps its way, and when within its window
    a context, a refused key or a refusing mark ages out. So a packet whose key
    has no context goes only when its set's room, refusing mark and the
    refused-key table are certain, and each datagram is sent out well within
    its timeout.
    """

    def __init__(self, case, rng, count, in_flight=64):
        self.case = case
        self.rng = rng
        self.count = count
        self.in_flight = in_flight
        self.now = 0
        self.closed = []
        self.freed = []
        self.idle = 0

    def plan(self, flow):
        """The packets of one new datagram, in sending order."""
        rng = self.rng
        total = rng.randint(8, 607)
        payload = fm.pattern(total, rng.getrandbits(16))
        if total <= 64:
            ends = [8, total] if total > 8 else [total]
        else:
            ends = []
            end = 0
            while total - end > 64:
                end += 8 * rng.randint(1, 8)
                ends.append(end)
            ends.append(total)
        pieces = list(zip([0] + ends[:-1], ends))
        if rng.random() < 0.6:
            rng.shuffle(pieces)
        if rng.random() < 0.1:
            pieces.pop(rng.randrange(len(pieces)))

        def packet(start, end):
            return fragment_packet(flow, start, end < total, payload[start:end])

        sends = []
        for start, end in pieces:
            sends.append(packet(start, end))
            if rng.random() < 0.2:
                low = 8 * rng.randint(0, (total - 1) // 8)
                sends.append(packet(low, min(total, low + 8 * rng.randint(1, 60))))
        for start, end in pieces:
            if rng.random() < 0.2:
                sends.insert(rng.randint(sends.index(packet(start, end)) + 1, len(sends)),
                             packet(start, end))
        return {"flow": flow, "sends": sends, "first": None}

    def certain(self, flow):
        """Whether the block must give the model's outcome to a packet of this flow."""
        model = self.case.model
        key = (flow.ipv6, flow.key)
        if key in model.contexts or key in model.refused:
            return True
        sure = 0
        maybe = 0
        for other, context in model.contexts.items():
            if fm.key_set(other[1]) == flow.set_index:
                if self.now - context.first_cycle < SHORT_AGED:
                    sure += 1
                else:
                    maybe += 1
        maybe += sum(1 for set_index, when in self.closed
                     if set_index == flow.set_index and self.now - when < SHORT_LINGER)
        room = sure + maybe < fm.WAYS
        full = sure >= fm.WAYS
        if not room and not full:
            return False
        refusing = flow.set_index in model.refusing
        if refusing and self.now - model.refusing_since >= SHORT_AGED and not full:
            return False
        if room and not refusing:
            return True
        if len(model.refused) >= fm.REFUSED_KEYS:
            return all(self.now - model.refused_since[other] < SHORT_AGED for other in model.refused)
        return True

    def send(self, packet, gap, entry=None):
        case = self.case
        model = case.model
        beats = -(-len(packet) // 32)
        gap = max(gap, 4 - beats) + self.idle
        self.now += gap - self.idle
        self.idle = 0
        key = None
        if entry is not None:
            key = (entry["flow"].ipv6, entry["flow"].key)
            if entry["first"] is None:
                entry["first"] = self.now
        assert gap < 1 << 16, gap
        outcome = case.send(packet, gap=gap, pace=False, cycle=self.now)
        assert outcome not in ("DROP_NO_CELLS", "DROP_NO_DESC"), outcome
        self.now += beats
        # The block frees a closed datagram's or a passed packet's cells and
        # descriptors only after the gather has read them, so they count as
        # taken for a while after the model has freed them
        if outcome.startswith("PASS"):
            self.freed.append((self.now, fm.cells_for(len(packet)), 0))
        if key is not None and key in model.closed:
            context = model.closed[key]
            self.closed.append((entry["flow"].set_index, self.now))
            self.freed.append((self.now, context.cells, context.descriptors))
            entry["sends"] = []
        # Admission takes cells from one source, so a quarter of them stay free
        cells, descriptors = self.taken()
        assert cells < fm.CELLS * 3 // 4 and descriptors < fm.DESCRIPTORS - 40, (cells, descriptors)
        return outcome

    def wait(self, cycles):
        """Idle cycles ahead of the next packet, in which time runs on."""
        self.now += cycles
        self.idle += cycles
        self.case.model.advance(self.now)

    def taken(self):
        """Cells and descriptors that the block may still hold."""
        model = self.case.model
        self.closed = [item for item in self.closed if self.now - item[1] < SHORT_LINGER]
        self.freed = [item for item in self.freed if self.now - item[0] < SHORT_LINGER]
        cells = fm.CELLS - model.cells_free + sum(item[1] for item in self.freed)
        descriptors = fm.DESCRIPTORS - model.descriptors_free + sum(item[2] for item in self.freed)
        return cells, descriptors

    def odd_packet(self, gap):
        """An unsupported packet, or a malformed fragment of a new flow."""
        rng = self.rng
        if rng.random() < 0.5:
            body = fm.pattern(rng.randint(20, 580), rng.getrandbits(16))
            if rng.random() < 0.5:
                packet = fm.ipv4_packet(rng.getrandbits(32), rng.getrandbits(32), 17, rng.getrandbits(16),
                                        0, False, body)
            else:
                packet = fm.ipv6_packet(rng.getrandbits(128), rng.getrandbits(128), 0, 0, False, body,
                                        fragment=False)
            assert self.send(packet, gap) == "PASS_UNSUPPORTED"
            return
        flow = new_flow(rng, rng.random() < 0.5)
        start = 8 * rng.randint(0, 70)
        if rng.random() < 0.5:
            packet = fragment_packet(flow, start, True, fm.pattern(rng.randint(1, 63) | 1, start))
        else:
            packet = fragment_packet(flow, start, True, fm.pattern(8 * rng.randint(1, 8), start))
            packet = packet[:-rng.randint(1, 7)]
        assert self.send(packet, gap) == "DROP_ERROR"

    def run(self):
        rng = self.rng
        active = []
        started = 0
        while started < self.count or active:
            # Datagrams that lost a fragment hold their descriptors until they
            # time out, so new ones wait while many are taken
            while len(active) < self.in_flight and started < self.count and self.taken()[1] < 320:
                active.append(self.plan(self.fresh_flow()))
                started += 1
            gap = 0 if rng.random() < 0.9 else rng.randint(0, 60)
            if not active:
                # Wait for lost datagrams to time out
                self.wait(64)
                continue
            if rng.random() < 0.1:
                self.odd_packet(gap)
                continue
            oldest = min(active, key=lambda item: item["first"] if item["first"] is not None else 1 << 40)
            if oldest["first"] is not None and self.now - oldest["first"] > SHORT_AGED - 3000:
                choices = [oldest]
            else:
                choices = list(active)
                rng.shuffle(choices)
            for entry in choices:
                if self.certain(entry["flow"]):
                    break
            else:
                self.wait(gap + 4)
                continue
            packet = entry["sends"].pop(0)
            self.send(packet, gap, entry)
            if not entry["sends"]:
                active.remove(entry)
        return self.now

    def fresh_flow(self):
        rng = self.rng
        while True:
            flow = new_flow(rng, rng.random() < 0.5)
            if self.certain(flow):
                return flow


def unsupported_packet(rng, low, high):
    """An IPv4 packet that is not a fragment, of low to high bytes of payload."""
    body = fm.pattern(rng.randint(low, high), rng.getrandbits(16))
    return fm.ipv4_packet(rng.getrandbits(32), rng.getrandbits(32), 17, 1, 0, False, body)


# Seeds whose stream meets a packet read with no lead, both parked words on
# its read's pair and the writer's next word on another pair. A seed meets
# the case only at the RTL's timing when it was chosen, so a timing change
# anywhere in the block can lose it.
SEEDS_URGENT = [17, 185]


# Seeds whose stream meets such a read while the writer's next word is on
# its pair too, so that the read still gives way (a listed miss, not a
# sign-off run)
SEEDS_URGENT_MISSES = [35, 571]


def run_urgentpass(case, seeds=SEEDS_URGENT):
    for seed in seeds:
        case.scenario("120 datagrams of 8 to 607 bytes in fragments of 8 to 64 bytes, 64 in flight, "
                      "then 2 to 5 short and 10 to 40 long unsupported packets back to back (seed %d)" % seed)
        rng = random.Random(seed)
        case.reset_core()
        case.wait(20)
        ShortTraffic(case, rng, 120).run()
        case.settle(timeout=20000, quiet=50)
        # The short packets' verdicts fall behind, so the writer's beat buffer
        # stays close to full while the long ones arrive one beat a cycle,
        # and each long one is read with no lead as the one before leaves
        for _ in range(rng.randint(2, 5)):
            assert case.send(unsupported_packet(rng, 8, 40), pace=False) == "PASS_UNSUPPORTED"
        for _ in range(rng.randint(10, 40)):
            assert case.send(unsupported_packet(rng, 100, 580), pace=False) == "PASS_UNSUPPORTED"
        case.settle(timeout=3000, quiet=50)
        case.counters()


def run_urgentmisses(case):
    run_urgentpass(case, SEEDS_URGENT_MISSES)


# Seeds of the short-fragment traffic alone in which a datagram of two pieces
# of more than 32 bytes leaves with idle cycles inside (a listed miss, not a
# sign-off run)
SEEDS_SHORT_GAPS = [63, 233]

# Payload of the pass-through packet, then the idle cycles ahead of each of
# the two completing fragments
SHORT_GAP_TRIOS = [(496, 0, 0), (496, 1, 2), (520, 0, 3), (520, 1, 5), (496, 0, 5), (520, 0, 0)]


def short_gap_trio(case, rng, length, pass_gap, last_gap):
    """A pass-through packet, then the last fragments of a discarded IPv6
    datagram of six nodes and of an IPv4 datagram of two, back to back."""
    discard = new_flow(rng, True)
    body = fm.pattern(240, rng.getrandbits(16))
    for start in range(0, 200, 40):
        assert case.send(fragment_packet(discard, start, True, body[start:start + 40])) == "INSERTED"
    assert case.send(fragment_packet(discard, 16, True, body[16:56])) == "DUPLICATES"
    flow = new_flow(rng, False)
    payload = fm.pattern(109, rng.getrandbits(16))
    assert case.send(fragment_packet(flow, 0, True, payload[:64])) == "INSERTED"
    case.wait(100)
    assert case.send(unsupported_packet(rng, length, length), pace=False) == "PASS_UNSUPPORTED"
    assert case.send(fragment_packet(discard, 200, False, body[200:]), gap=pass_gap, pace=False) == "INSERTED"
    assert case.send(fragment_packet(flow, 64, False, payload[64:]), gap=last_gap, pace=False) == "INSERTED"
    case.settle(quiet=100)


def run_shortgaps(case):
    rng = case.random

    case.scenario("a pass-through packet with 496 or 520 bytes of payload, then the last fragments of a "
                  "discarded IPv6 datagram of six nodes and of an IPv4 datagram of 64 and 45 bytes, back "
                  "to back, six times")
    case.reset_core()
    case.wait(20)
    # The discarded datagram's six nodes fill the gather's retire queue
    # behind the passed packet's last cell, which is still being read, when
    # the IPv4 datagram's second node comes to be planned
    for length, pass_gap, last_gap in SHORT_GAP_TRIOS:
        short_gap_trio(case, rng, length, pass_gap, last_gap)
    case.counters()

    for seed in SEEDS_SHORT_GAPS:
        case.scenario("120 datagrams of 8 to 607 bytes in fragments of 8 to 64 bytes, 64 in flight, "
                      "at most one packet every 4 cycles (seed %d)" % seed)
        case.reset_core()
        case.wait(20)
        ShortTraffic(case, random.Random(seed), 120).run()
        # The last inserts can finish well over 50 cycles after the egress
        # falls quiet, so the counters wait longer than in urgentpass
        case.settle(timeout=20000, quiet=2000)
        case.counters()


# One order of seven datagrams of 60 fragments, each datagram's positions in
# sending order
LONG_ORDERS = [[int(position) for position in line.split()] for line in """
24 31 19 16 48 39 25 6 8 52 41 35 49 59 0 3 9 17 47 21 2 1 54 36 10 34 11 12 29 32 33 13 20 14 4 45 56 40 46 50 51 22 44 26 5 30 43 42 23 57 7 38 37 53 18 28 15 58 55 27
40 24 28 43 33 48 58 54 11 4 56 42 9 3 15 55 53 2 7 0 39 30 27 8 13 5 31 35 37 16 12 46 59 41 38 18 23 10 34 44 22 52 21 19 36 20 6 45 57 32 47 17 29 49 14 26 1 25 50 51
59 10 48 22 8 39 25 36 24 13 12 2 32 33 57 16 15 43 34 42 46 18 23 9 27 53 41 21 49 26 51 45 35 1 44 52 11 56 40 14 58 4 38 20 54 55 29 19 50 5 3 6 0 28 7 47 37 31 17 30
58 13 26 35 40 59 38 44 55 4 23 31 19 29 12 57 54 27 0 43 30 46 5 2 48 41 10 21 34 42 25 32 39 50 37 47 3 7 16 18 14 17 20 24 33 8 22 6 9 45 49 36 11 56 51 52 15 1 53 28
59 23 50 9 39 56 3 21 46 18 55 29 20 1 35 2 5 7 25 30 54 19 14 4 58 28 38 40 42 13 43 24 11 6 27 57 33 52 16 8 37 49 36 26 0 10 12 32 34 48 51 17 45 22 41 47 31 53 44 15
41 12 10 34 37 19 56 27 23 29 31 47 28 21 16 57 1 40 11 50 8 53 2 5 22 45 32 46 38 20 17 13 15 30 7 59 26 55 48 54 4 39 3 0 35 6 24 18 52 58 33 36 51 42 49 25 43 9 14 44
12 30 58 40 25 55 54 53 34 5 13 4 33 52 24 47 37 36 51 22 10 0 29 26 45 20 43 16 14 35 18 21 15 28 3 8 56 46 48 9 17 59 7 19 41 1 38 6 57 49 11 32 50 39 44 27 31 42 23 2
""".strip().splitlines()]

# A second fixed order of seven datagrams, given the same way
LONG_ORDERS_SECOND = [[int(position) for position in line.split()] for line in """
27 43 3 13 12 30 55 59 58 28 15 47 14 31 38 17 10 49 26 39 2 53 42 16 25 35 45 56 18 40 46 36 37 50 44 22 34 29 54 23 7 6 1 32 19 52 0 24 8 21 41 57 4 11 5 20 51 9 48 33
26 51 8 41 33 37 58 48 49 59 39 7 20 35 53 56 44 54 40 14 45 42 38 11 3 36 1 52 13 5 34 43 21 23 30 46 2 47 25 4 22 28 9 10 0 12 31 16 18 29 27 32 17 6 50 19 15 24 57 55
54 16 31 55 21 45 2 19 34 43 12 53 56 3 51 20 44 28 36 48 8 9 1 15 49 10 14 0 29 5 37 30 38 52 13 18 39 24 46 22 58 35 42 27 40 26 33 6 4 57 41 59 23 50 25 32 7 47 17 11
12 8 47 10 21 14 40 9 50 54 35 45 46 33 1 27 23 39 58 19 32 22 18 59 28 57 48 55 15 20 11 43 38 53 0 3 4 49 26 56 5 31 30 36 37 24 6 25 51 44 16 7 29 2 34 52 41 13 42 17
5 1 56 46 7 50 24 47 8 45 36 4 17 19 54 32 40 18 39 37 22 14 16 13 51 38 15 3 9 0 21 59 11 58 57 53 49 6 42 48 34 10 2 28 26 52 43 44 23 33 12 27 30 55 20 25 31 35 29 41
36 30 53 46 41 21 43 48 14 32 23 28 56 59 47 49 57 38 10 7 19 37 31 42 52 3 33 20 0 45 11 25 26 9 39 12 55 34 24 8 4 27 51 16 58 1 5 35 54 18 17 15 40 13 22 2 29 50 6 44
55 7 21 23 50 57 49 53 59 44 45 41 31 58 11 32 35 54 10 6 40 33 13 26 22 19 25 12 38 37 4 8 43 5 1 30 56 29 16 27 28 24 2 17 0 3 52 51 34 20 47 48 36 18 46 14 39 9 42 15
""".strip().splitlines()]


# Shuffled orders, each datagram in a set of its own
SEEDS_LONG = [(7, 1003), (7, 1008), (7, 1009), (8, 2001), (8, 2002)]


def long_lists(case, count, rng, orders=None, per_set=2):
    if per_set == 1:
        case.reset_core()
        case.wait(10)
    send_at_line_rate(case, shuffled_in_turn(rng, count, 60, per_set=per_set, orders=orders))
    check_drops(case)
    case.settle()
    case.counters()
    case.idle_state()


def run_longlists(case):
    for count in (7, 8):
        case.scenario("%d IPv6 datagrams of 60 shuffled fragments of 104 bytes in turn at 200 Gb/s"
                      % count)
        long_lists(case, count, case.random)
    case.scenario("7 IPv6 datagrams of 60 fragments of 104 bytes in turn at 200 Gb/s, each in a set "
                  "of its own, in a fixed order, after a core reset")
    long_lists(case, 7, random.Random(1), orders=LONG_ORDERS, per_set=1)
    case.scenario("7 IPv6 datagrams of 60 fragments of 104 bytes in turn at 200 Gb/s, each in a set "
                  "of its own, in a second fixed order, after a core reset")
    long_lists(case, 7, random.Random(2), orders=LONG_ORDERS_SECOND, per_set=1)
    for count, seed in SEEDS_LONG:
        case.scenario("%d IPv6 datagrams of 60 shuffled fragments of 104 bytes in turn at 200 Gb/s, "
                      "each in a set of its own, after a core reset (seed %d)" % (count, seed))
        long_lists(case, count, random.Random(seed), per_set=1)



# Shuffled orders, each datagram in a set of its own, that lost fragments
# while a younger search was redone after every older apply near it
SEEDS_MISSES = [(7, 1133), (7, 1156)]


def run_longmisses(case):
    for count, seed in SEEDS_MISSES:
        case.scenario("%d IPv6 datagrams of 60 shuffled fragments of 104 bytes in turn at 200 Gb/s, "
                      "each in a set of its own, after a core reset (seed %d)" % (count, seed))
        long_lists(case, count, random.Random(seed), per_set=1)


RUNS = {
    "workload": run_workload,
    "ordered": run_ordered,
    "overlap": run_overlap,
    "invalid": run_invalid,
    "collision": run_collision,
    "timeout": run_timeout,
    "exhaust": run_exhaust,
    "reset_core": run_reset_core,
    "reset_axil": run_reset_axil,
    "reset_both": run_reset_both,
    "train": run_train,
    "registers": run_registers,
    "descriptors": run_descriptors,
    "admission": run_admission,
    "passthrough": run_passthrough,
    "padding": run_padding,
    "padding_pops": run_padding_pops,
    "line_rate": run_line_rate,
    "completions": run_completions,
    "signatures": run_signatures,
    "interleaved": run_interleaved,
    "searches": run_searches,
    "freelists": run_freelists,
    "singleruns": run_singleruns,
    "sharedsig": run_sharedsig,
    "outoforder": run_outoforder,
    "longlists": run_longlists,
    "longmisses": run_longmisses,
    "cutruns": run_cutruns,
    "urgentpass": run_urgentpass,
    "urgentmisses": run_urgentmisses,
    "shortgaps": run_shortgaps,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "cases"))
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for index, name in enumerate(names):
        builder = RUNS[name]
        case = Case(name, seed=zlib.crc32(name.encode()))
        builder(case)
        path = case.save(arguments.out, GENERATOR)
        print("%s: %d records, %d packets, about %d cycles" % (path, len(case.records), case.sent, case.estimate()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
