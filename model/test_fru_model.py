"""Self-tests of the reference model."""

import random
import unittest

import fru_model as fm

SOURCE = 0x0A000001
DESTINATION = 0xC0A80002


def fragments_of(payload, sizes, ipv6=False, identification=0x4242, **options):
    packets = []
    offset = 0
    for index, size in enumerate(sizes):
        more = index < len(sizes) - 1
        piece = payload[offset:offset + size]
        if ipv6:
            packets.append(fm.ipv6_packet(SOURCE, DESTINATION, identification, offset, more, piece, **options))
        else:
            packets.append(fm.ipv4_packet(SOURCE, DESTINATION, 17, identification, offset, more, piece, **options))
        offset += size
    return packets


def ipv4(offset, end, more, seed, identification=0x77):
    return fm.ipv4_packet(SOURCE, DESTINATION, 6, identification, offset, more, fm.pattern(end - offset, seed))


class Reassembly(unittest.TestCase):

    def test_ipv4_in_order_and_shuffled(self):
        payload = fm.pattern(1000, 3)
        whole = fm.ipv4_packet(SOURCE, DESTINATION, 17, 0x4242, 0, False, payload, options=bytes(8))
        packets = fragments_of(payload, [400, 304, 296], options=bytes(8))
        for order in ([0, 1, 2], [2, 0, 1], [1, 2, 0]):
            model = fm.Model()
            for index in order:
                model.receive(packets[index])
            outputs = model.take_outputs()
            self.assertEqual(len(outputs), 1)
            self.assertEqual(outputs[0].packet, whole)
            self.assertEqual(outputs[0].user, fm.USER_DATAGRAM)
            fm.check_datagram(outputs[0].packet)
            self.assertEqual(model.cells_free, fm.CELLS)
            self.assertEqual(model.descriptors_free, fm.DESCRIPTORS)
            fm.check_identity(model.counters)

    def test_ipv6_extension_headers(self):
        chain = [(0, bytes(6)), (43, bytes(14)), (60, b"")]
        payload = fm.pattern(700, 5)
        whole = fm.ipv6_packet(SOURCE, DESTINATION, 9, 0, False, payload, extensions=chain, fragment=False)
        packets = fragments_of(payload, [256, 256, 188], ipv6=True, identification=9, extensions=chain)
        model = fm.Model()
        for packet in reversed(packets):
            model.receive(packet)
        outputs = model.take_outputs()
        self.assertEqual(len(outputs), 1)
        self.assertEqual(outputs[0].packet, whole)
        fm.check_datagram(whole)

    def test_unsupported_pass_through(self):
        model = fm.Model()
        plain = fm.ipv4_packet(SOURCE, DESTINATION, 17, 1, 0, False, bytes(50), padding=bytes(6))
        self.assertEqual(model.receive(plain), "PASS_UNSUPPORTED")
        atomic = fm.ipv6_packet(SOURCE, DESTINATION, 1, 0, False, bytes(50))
        self.assertEqual(model.receive(atomic), "PASS_UNSUPPORTED")
        deep = fm.ipv6_packet(SOURCE, DESTINATION, 1, 8, True, bytes(48), extensions=[(0, bytes(86))])
        self.assertEqual(model.receive(deep), "PASS_UNSUPPORTED")
        outputs = model.take_outputs()
        self.assertEqual([output.packet for output in outputs], [plain, atomic, deep])
        self.assertTrue(all(output.user == fm.USER_UNSUPPORTED for output in outputs))

    def test_pass_through_keeps_padding(self):
        model = fm.Model()
        plain = fm.ipv4_packet(SOURCE, DESTINATION, 17, 1, 0, False, bytes(20), padding=fm.pattern(31, 1))
        self.assertEqual(model.receive(plain), "PASS_UNSUPPORTED")
        model.write(fm.ADDRESS_CONTROL, 0)
        fragment = ipv4(8, 40, True, 2) + fm.pattern(13, 3)
        self.assertEqual(model.receive(fragment), "PASS_DISABLED")
        outputs = model.take_outputs()
        self.assertEqual([output.packet for output in outputs], [plain, fragment])
        self.assertEqual([len(output.packet) for output in outputs], [71, 65])
        self.assertEqual([output.user for output in outputs], [fm.USER_UNSUPPORTED, fm.USER_PASS])
        self.assertEqual(model.cells_free, fm.CELLS)

    def test_hash(self):
        self.assertEqual(fm.key_set(1), 1)
        self.assertEqual(fm.key_set(1 << 16), 1)
        self.assertEqual(fm.key_set((1 << 16) | 1), 0)
        self.assertEqual(fm.key_signature(0x0100), 1)
        self.assertEqual(fm.key_signature(0x01000100), 0)
        self.assertEqual(fm.key_set(5 << 256), 5)
        key = fm.ipv4_key(0x01020304, 0x05060708, 0x11, 0x2233)
        words = [(key >> (32 * index)) & 0xFFFFFFFF for index in range(9)]
        value = 0
        for word in words:
            value ^= word
        self.assertEqual(fm.key_set(key), (value & 63) ^ ((value >> 16) & 63))


class Overlaps(unittest.TestCase):

    def test_first_arrival_kept_with_split(self):
        model = fm.Model()
        first = fm.pattern(8, 1)
        second = fm.pattern(40, 2)
        model.receive(fm.ipv4_packet(SOURCE, DESTINATION, 6, 5, 80, True, first))
        model.receive(fm.ipv4_packet(SOURCE, DESTINATION, 6, 5, 88, True, second))
        covering = fm.pattern(64, 3)
        self.assertEqual(model.receive(fm.ipv4_packet(SOURCE, DESTINATION, 6, 5, 64, True, covering)), "INSERTED")
        self.assertEqual(model.counters["TRIMMED"], 1)
        head = fm.pattern(64, 4)
        model.receive(fm.ipv4_packet(SOURCE, DESTINATION, 6, 5, 0, True, head))
        tail = fm.pattern(20, 5)
        model.receive(fm.ipv4_packet(SOURCE, DESTINATION, 6, 5, 128, False, tail))
        outputs = model.take_outputs()
        self.assertEqual(len(outputs), 1)
        payload = outputs[0].packet[20:]
        self.assertEqual(payload, head + covering[:16] + first + second + tail)
        self.assertEqual(model.cells_free, fm.CELLS)
        self.assertEqual(model.descriptors_free, fm.DESCRIPTORS)

    def test_duplicates(self):
        model = fm.Model()
        model.receive(ipv4(0, 64, True, 1))
        self.assertEqual(model.receive(ipv4(0, 64, True, 2)), "DUPLICATES")
        self.assertEqual(model.receive(ipv4(8, 40, True, 3)), "DUPLICATES")
        model.receive(ipv4(64, 100, False, 4))
        outputs = model.take_outputs()
        self.assertEqual(outputs[0].packet[20:84], fm.pattern(64, 1))
        fm.check_identity(model.counters)

    def test_ipv6_overlap_discards(self):
        model = fm.Model()
        model.receive(fm.ipv6_packet(SOURCE, DESTINATION, 3, 0, True, bytes(64)))
        model.receive(fm.ipv6_packet(SOURCE, DESTINATION, 3, 32, True, bytes(64)))
        self.assertEqual(model.counters["DISCARD_OVERLAP"], 1)
        model.receive(fm.ipv6_packet(SOURCE, DESTINATION, 3, 96, False, bytes(8)))
        self.assertEqual(model.take_outputs(), [])


class Discards(unittest.TestCase):

    def test_last_inside_stored(self):
        model = fm.Model()
        model.receive(ipv4(80, 160, True, 1))
        model.receive(ipv4(104, 120, False, 2))
        model.receive(ipv4(0, 40, True, 3))
        self.assertEqual(model.take_outputs(), [])
        self.assertEqual(model.counters["DISCARD_INVALID"], 1)

    def test_valid_overlap_with_last(self):
        model = fm.Model()
        model.receive(ipv4(0, 104, True, 1))
        model.receive(ipv4(152, 184, True, 2))
        model.receive(ipv4(104, 200, False, 3))
        outputs = model.take_outputs()
        self.assertEqual(len(outputs), 1)
        self.assertEqual(len(outputs[0].packet), 220)
        self.assertEqual(outputs[0].packet[20 + 152:20 + 184], fm.pattern(32, 2))

    def test_end_past_total(self):
        model = fm.Model()
        model.receive(ipv4(40, 80, False, 1))
        model.receive(ipv4(80, 120, True, 2))
        self.assertEqual(model.counters["DISCARD_INVALID"], 1)

    def test_malformed(self):
        model = fm.Model()
        good = ipv4(8, 48, True, 1)
        self.assertEqual(model.receive(good[:-1]), "DROP_ERROR")
        self.assertEqual(model.receive(ipv4(8, 44, True, 1)), "DROP_ERROR")
        self.assertEqual(model.receive(good, rx_error=True), "DROP_ERROR")
        self.assertEqual(model.receive(ipv4(65528, 65536, True, 1)), "DROP_ERROR")
        self.assertEqual(model.receive(ipv4(65520, 65529, False, 1)), "DROP_ERROR")
        self.assertEqual(model.receive(ipv4(65520, 65528, False, 1)), "INSERTED")
        fm.check_identity(model.counters)

    def test_fragment_limit(self):
        model = fm.Model()
        model.write(fm.ADDRESS_FRAGMENT_LIMIT, 2)
        model.receive(ipv4(0, 40, True, 1))
        model.receive(ipv4(40, 80, True, 2))
        self.assertEqual(model.receive(ipv4(80, 120, True, 3)), "DROP_LIMIT")
        self.assertEqual(model.counters["DISCARD_INVALID"], 1)


class Resources(unittest.TestCase):

    def test_refused_keys(self):
        rng = random.Random(4)
        model = fm.Model()
        keys = []
        while len(keys) < 4 + 17:
            identification = rng.getrandbits(16)
            if fm.key_set(fm.ipv4_key(SOURCE, DESTINATION, 6, identification)) == 9:
                keys.append(identification)
        for identification in keys[:4]:
            self.assertEqual(model.receive(ipv4(0, 40, True, 1, identification)), "INSERTED")
        for identification in keys[4:20]:
            self.assertEqual(model.receive(ipv4(0, 40, True, 1, identification)), "PASS_ROOM")
        self.assertEqual(model.receive(ipv4(0, 40, True, 1, keys[20])), "PASS_ROOM")
        self.assertIn(9, model.refusing)
        model.receive(ipv4(40, 60, False, 2, keys[0]))
        self.assertEqual(model.receive(ipv4(40, 60, False, 2, keys[4])), "PASS_REFUSED")
        self.assertEqual(model.receive(ipv4(40, 60, False, 2, keys[20])), "PASS_ROOM")

    def test_cells_held_without_drain(self):
        model = fm.Model()
        model.drain(False)
        model.receive(ipv4(0, 200, True, 1))
        model.receive(ipv4(200, 230, False, 2))
        self.assertEqual(model.cells_free, fm.CELLS - 4 - 1)
        model.drain(True)
        self.assertEqual(model.cells_free, fm.CELLS)


class Timeouts(unittest.TestCase):

    def test_expiry_window(self):
        model = fm.Model()
        model.write(fm.ADDRESS_TICK_CYCLES, 15)
        model.write(fm.ADDRESS_TIMEOUT, 40)
        model.receive(ipv4(0, 64, True, 1), cycle=0)
        model.advance(639)
        self.assertEqual(len(model.contexts), 1)
        self.assertNotIn("TIMEOUTS", model.uncertain)
        model.advance(640)
        self.assertIn("TIMEOUTS", model.uncertain)
        self.assertEqual(len(model.contexts), 1)
        model.advance(640 + 16384 + 16)
        self.assertEqual(len(model.contexts), 0)
        self.assertEqual(model.counters["TIMEOUTS"], 1)
        self.assertEqual(model.cells_free, fm.CELLS)
        self.assertEqual(model.receive(ipv4(64, 100, False, 2), cycle=20000), "INSERTED")
        self.assertEqual(len(model.contexts), 1)


class Invariants(unittest.TestCase):

    def test_checks_fail_on_bad_input(self):
        good = fm.ipv4_packet(SOURCE, DESTINATION, 17, 1, 0, False, bytes(40))
        fm.check_datagram(good)
        bad = bytearray(good)
        bad[8] ^= 1
        with self.assertRaises(ValueError):
            fm.check_datagram(bytes(bad))
        with self.assertRaises(ValueError):
            fm.check_datagram(fm.ipv4_packet(SOURCE, DESTINATION, 17, 1, 8, True, bytes(40)))
        with self.assertRaises(ValueError):
            fm.check_datagram(fm.ipv6_packet(SOURCE, DESTINATION, 1, 0, False, bytes(40)))
        counters = {name: 0 for name in fm.COUNTER_NAMES}
        counters["FRAGMENTS_IN"] = 1
        with self.assertRaises(ValueError):
            fm.check_identity(counters)


if __name__ == "__main__":
    unittest.main()
