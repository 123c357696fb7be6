# Datagram and journal tests

import unittest

from robin_model import frame, journal, playback, stripe


class DatagramTest(unittest.TestCase):

    def test_two_halves(self):
        data = frame.Frame(1, 2, 3, bytes(range(256)) * 7).pack()
        first, second = playback.datagrams(data, 0x123456, playback.TYPE_PLAYBACK, 0xBEEF)
        self.assertEqual(first[:12].hex(), "5250" "01" "00" "00123456" "beef" "0000")
        self.assertEqual(second[:12].hex(), "5250" "01" "01" "00123456" "beef" "0000")
        self.assertEqual(first[12:] + second[12:], data)

    def test_monitor_has_no_request(self):
        data = frame.fill_frame(1, 2, 3).pack()
        payload = playback.datagrams(data, 5, playback.TYPE_MONITOR, 99)[0]
        self.assertEqual(playback.parse_datagram(payload)[:4], (2, 0, 5, 0))

    def test_byte_10_flags(self):
        data = frame.Frame(1, 2, 3, bytes(range(256)) * 7).pack()
        first, second = playback.datagrams(data, 0x40, playback.TYPE_PLAYBACK, 7, frame_index=9,
                                           erased=(False, True), uncorrectable=(True, False))
        self.assertEqual((first[10], first[11], second[10], second[11]), (0x91, 0, 0x92, 0))
        parsed = playback.parse_datagram(second)
        self.assertEqual((parsed.frame_index, parsed.erased, parsed.uncorrectable), (9, True, False))
        self.assertEqual(parsed.data, data[1024:])

    def test_parse_rtl_header(self):
        # Second half of frame 10 of unit 2,049, request 3, with an uncorrectable codeword
        payload = bytes.fromhex("5250" "01" "01" "00000801" "0003" "a1" "00") + bytes(1024)
        parsed = playback.parse_datagram(payload)
        self.assertEqual(parsed[:4], (1, 1, 2049, 3))
        self.assertEqual((parsed.frame_index, parsed.erased, parsed.uncorrectable), (10, False, True))

    def test_parse_rejects_reserved_bits(self):
        good = bytearray(playback.datagrams(frame.fill_frame(1, 2, 3).pack(), 5, playback.TYPE_PLAYBACK, 1,
                                            frame_index=15)[0])
        self.assertEqual(playback.parse_datagram(bytes(good)).frame_index, 15)
        for index, value in ((10, good[10] | 0x04), (10, good[10] | 0x08), (11, 0x01)):
            damaged = bytearray(good)
            damaged[index] = value
            with self.assertRaises(ValueError):
                playback.parse_datagram(bytes(damaged))
        monitor = bytearray(playback.datagrams(frame.fill_frame(1, 2, 3).pack(), 5, playback.TYPE_MONITOR)[1])
        monitor[10] = 0x10
        with self.assertRaises(ValueError):
            playback.parse_datagram(bytes(monitor))

    def test_monitor_ignores_flags(self):
        data = frame.fill_frame(1, 2, 3).pack()
        payloads = playback.datagrams(data, 5, playback.TYPE_MONITOR, 0, frame_index=4, uncorrectable=(True, True))
        self.assertEqual((payloads[0][10], payloads[1][10]), (0, 0))

    def test_frame_place(self):
        self.assertEqual(playback.frame_place(100, 0), (100, 0))
        self.assertEqual(playback.frame_place(100, 35), (102, 3))
        self.assertEqual(playback.frame_codewords(3), [12, 13, 14, 15])


class JournalTest(unittest.TestCase):

    def sample(self):
        return journal.Journal(
            sequence=5, next_unit=0x123456, next_recording=3,
            recordings=[journal.Recording(0, 1, 0, 4095, 10, 20, 65536),
                        journal.Recording(1, 5, 4096, 4111, 30, 40, 250)],
            grown_defects=[(2, 100, 7), (15, 2047, 1046527)],
            gaps=[38, 1000000],
            bad_blocks=stripe.BadBlockTable([(0, 5), (13, 2000)]))

    def test_layout(self):
        page = journal.build(self.sample())
        self.assertEqual(len(page), 32768)
        self.assertEqual(page[:18].hex(), "52534a4e" "00000005" "00123456" "0003" "02" "02" "0002")
        self.assertEqual(page[32:64].hex(), "0000" "0001" "00000000" "00000fff" "00000000000a" "000000000014" "00010000" "00000000")
        self.assertEqual(page[2080:2096].hex(), "0200" "0064" "00000007" "0f00" "07ff" "000ff7ff")
        self.assertEqual(page[3104:3112].hex(), "00000026" "000f4240")
        self.assertEqual(page[4128], 0x04)
        self.assertEqual(page[8223:], bytes(32768 - 8223))

    def test_round_trip(self):
        record = self.sample()
        parsed = journal.parse(journal.build(record))
        self.assertEqual(parsed.recordings, record.recordings)
        self.assertEqual(parsed.grown_defects, record.grown_defects)
        self.assertEqual(parsed.gaps, record.gaps)
        self.assertEqual(parsed.bad_blocks.bad, record.bad_blocks.bad)
        self.assertEqual((parsed.sequence, parsed.next_unit, parsed.next_recording), (5, 0x123456, 3))

    def test_parse_rejects_damage(self):
        page = bytearray(journal.build(self.sample()))
        page[9000] = 1
        with self.assertRaises(ValueError):
            journal.parse(bytes(page))

    def test_too_many_gaps(self):
        record = self.sample()
        record.gaps = list(range(257))
        with self.assertRaises(ValueError):
            journal.build(record)


if __name__ == "__main__":
    unittest.main()
