import random
import unittest

from model import line, scrambler, xgtc
from model.receiver import EVENT_INDEX, Burst, Grant, PortModel, UpstreamTime


def send(frames, codewords=2, seed=0x123, grant_seed=None, errors=(), dbru=0xABCDEF, keep=None, starved=False,
         corrupt_bip=False):
    body = xgtc.build_burst(codewords, 5, 0, None, dbru, frames, corrupt_bip=corrupt_bip)
    state = scrambler.preset(5, 0x401, 600, seed)
    coded = bytearray(scrambler.scramble(xgtc.fec_encode(body), state))
    for position in errors:
        coded[position] ^= 0x3C
    if keep is None:
        words = line.encode(bytes(coded), 7)
    else:
        words = line.encode(bytes(coded[:keep]), 0, guard_words=0)
    burst = Burst(0, 0, 600, words)
    grant = Grant(300, 0, 0, 600, 0x401, codewords, True, 5, seed if grant_seed is None else grant_seed)
    model = PortModel(0, 12860)
    if starved:
        model.starved = {0}
    model.run([burst], [grant], UpstreamTime([(0, 0)]), 3000)
    return model


class ReceiverTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(11)

    def payload(self, length):
        return bytes(self.random.randrange(256) for _ in range(length))

    def test_clean_burst(self):
        first, second = self.payload(100), self.payload(257)
        model = send([xgtc.XgemFrame(0x101, first), xgtc.XgemFrame(0x102, second)])
        self.assertEqual([(frame.port_id, frame.data) for frame in model.frames],
                         [(0x101, first), (0x102, second)])
        self.assertEqual([report.report for report in model.reports], [0xABCDEF])
        self.assertEqual(model.counters[EVENT_INDEX["BURST_PAIRED"]], 1)
        self.assertEqual(model.counters[EVENT_INDEX["BIP_ERR"]], 0)

    def test_corrected_errors(self):
        data = self.payload(300)
        model = send([xgtc.XgemFrame(0x101, data)], errors=range(10, 18))
        self.assertEqual(model.frames[0].data, data)
        self.assertEqual(model.counters[EVENT_INDEX["SYMBOLS_CORRECTED"]], 8)

    def test_uncorrectable_frame_is_aborted(self):
        model = send([xgtc.XgemFrame(0x101, self.payload(100))], errors=range(20, 29))
        self.assertEqual(model.frames, [])
        self.assertEqual(model.counters[EVENT_INDEX["CW_UNCORRECTABLE"]], 1)
        self.assertEqual(model.counters[EVENT_INDEX["FRAMES_ABORTED"]], 1)

    def test_wrong_seed_loses_the_frames(self):
        model = send([xgtc.XgemFrame(0x101, self.payload(300))], grant_seed=0x124)
        self.assertEqual(model.frames, [])
        self.assertEqual(model.counters[EVENT_INDEX["CW_UNCORRECTABLE"]], 2)

    def test_short_frames_after_a_short_page_may_find_no_page(self):
        lengths = [256, 1, 2, 3, 31, 32, 33]
        model = send([xgtc.XgemFrame(0x101 + index, self.payload(length)) for index, length in enumerate(lengths)])
        self.assertEqual([frame.page_risk for frame in model.frames],
                         [False, False, False, True, True, True, False])
        self.assertEqual(model.ranges["FRAMES_NO_PAGE"], (0, 3))

    def test_frames_past_a_page_boundary_find_pages(self):
        lengths = [257, 264, 70, 64, 513]
        model = send([xgtc.XgemFrame(0x101 + index, self.payload(length)) for index, length in enumerate(lengths)],
                     codewords=6)
        self.assertFalse(any(frame.page_risk for frame in model.frames))
        self.assertNotIn("FRAMES_NO_PAGE", model.ranges)

    def test_parsing_stops_at_a_truncated_codeword(self):
        first, second = self.payload(216), self.payload(100)
        model = send([xgtc.XgemFrame(0x101, first), xgtc.XgemFrame(0x102, second)], codewords=3, keep=2 * 248 - 8)
        self.assertEqual([frame.data for frame in model.frames], [first])
        self.assertEqual(model.counters[EVENT_INDEX["BURST_TRUNCATED"]], 1)
        self.assertEqual(model.counters[EVENT_INDEX["FRAMES_ABORTED"]], 0)

    def test_a_burst_ending_at_a_codeword_boundary_keeps_that_codeword(self):
        first, second, third = self.payload(216), self.payload(100), self.payload(300)
        frames = [xgtc.XgemFrame(0x101, first), xgtc.XgemFrame(0x102, second), xgtc.XgemFrame(0x103, third)]
        for keep in (2 * 248, 2 * 248 - 4):
            model = send(frames, codewords=3, keep=keep)
            self.assertEqual([frame.data for frame in model.frames], [first, second])
            self.assertEqual(model.counters[EVENT_INDEX["BURST_TRUNCATED"]], 1)
            self.assertEqual(model.counters[EVENT_INDEX["FRAMES_ABORTED"]], 1)
            self.assertEqual(model.counters[EVENT_INDEX["DBRU_OK"]], 1)

    def test_the_trailer_is_checked_after_an_xgem_hec_error(self):
        for corrupt_bip in (False, True):
            frames = [xgtc.XgemFrame(0x101, self.payload(100)),
                      xgtc.XgemFrame(0x102, self.payload(100), corrupt_hec=True),
                      xgtc.XgemFrame(0x103, self.payload(100))]
            model = send(frames, codewords=3, corrupt_bip=corrupt_bip)
            self.assertEqual(len(model.frames), 1)
            self.assertEqual(model.counters[EVENT_INDEX["XGEM_HEC_ERR"]], 1)
            self.assertEqual(model.counters[EVENT_INDEX["BIP_ERR"]], int(corrupt_bip))
            self.assertNotIn("BIP_ERR", model.uncertain)

    def test_a_truncated_first_codeword_counts_no_report(self):
        model = send([xgtc.XgemFrame(0x101, self.payload(100))], codewords=2, keep=240)
        self.assertEqual(model.frames, [])
        for name in ("DBRU_OK", "DBRU_CRC_ERR", "DBRU_DROPPED", "BURST_HEC_ERR"):
            self.assertEqual(model.counters[EVENT_INDEX[name]], 0)

    def test_a_starved_port_keeps_two_frames(self):
        frames = [xgtc.XgemFrame(0xFFFF, bytes(96))] + [xgtc.XgemFrame(0x101, self.payload(4)) for _ in range(20)]
        model = send(frames, starved=True)
        self.assertEqual(len(model.frames), 2)
        self.assertEqual(model.counters[EVENT_INDEX["FRAMES_NO_PAGE"]], 18)
        self.assertNotIn("FRAMES_NO_PAGE", model.ranges)
