#!/usr/bin/env python3
"""Write the bench's case files into tests/cases, one per run."""

import argparse
import os
import sys

from case import (Case, Flow, new_flow, fragment_packet, split_sizes, datagram, fm,
                  BACKGROUND, TOLERANT, ABANDON_OK, RESP_OKAY, RESP_SLVERR)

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
    case.settle(timeout=40000)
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

    case.counters()
    case.idle_state()


RUNS = {
    "ordered": (run_ordered, 200000),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "cases"))
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for index, name in enumerate(names):
        builder, limit = RUNS[name]
        case = Case(name, seed=1000 + list(RUNS).index(name), cycle_limit=limit)
        builder(case)
        path = case.save(arguments.out, GENERATOR)
        print("%s: %d records, %d packets" % (path, len(case.records), case.sent))
    return 0


if __name__ == "__main__":
    sys.exit(main())
