import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdt_model as rm  # noqa: E402


def host(value):
    return int(round(value * (1 << 32)))


class SineTable(unittest.TestCase):
    def test_ends(self):
        # 32767 sin(2 pi 0.5 / 4096) = 25.13 and 32767 cos(2 pi 0.5 / 4096) = 32766.995
        self.assertEqual(rm.TABLE[0], 25)
        self.assertEqual(rm.TABLE[1023], 32767)
        self.assertEqual(len(rm.TABLE), 1024)

    def test_quadrants(self):
        self.assertEqual(rm.table_sin(0), 25)
        self.assertEqual(rm.table_sin(1023), 32767)
        self.assertEqual(rm.table_sin(1024), 32767)
        self.assertEqual(rm.table_sin(2048), -25)
        self.assertEqual(rm.table_sin(4095), -25)
        self.assertEqual(rm.table_cos(0), 32767)
        self.assertEqual(rm.table_cos(2048), -32767)


class Mix(unittest.TestCase):
    def test_phase_zero(self):
        # I = (1000 * 32767 + 16384) >> 15 = 1000, Q = (-25000 + 16384) >> 15 = -1
        self.assertEqual(rm.mix(1000, 0), (1000, -1))

    def test_quarter_turn(self):
        # n = 1024: sin = T[1023] = 32767 and cos = sin(2048) = -T[0] = -25
        self.assertEqual(rm.mix(-32768, 0x4000_0000), (25, 32767))

    def test_range(self):
        for f in (-32768, 32767):
            for n in range(0, 4096, 97):
                real, imag = rm.mix(f, n << 20)
                self.assertTrue(-32767 <= real <= 32767)
                self.assertTrue(-32767 <= imag <= 32767)


class Interpolator(unittest.TestCase):
    def test_two_taps(self):
        taps = [0] * rm.TAPS
        taps[7] = taps[8] = 1024
        window = [0] * rm.TAPS
        window[7], window[8] = 100, 51
        # S = 1024 * 151 = 154624, (154624 + 8) >> 4 = 9664
        self.assertEqual(rm.filter_output(taps, window), 9664)

    def test_rounding_negative(self):
        taps = [0] * rm.TAPS
        taps[0] = 1
        # (-8 + 8) >> 4 = 0, (-9 + 8) >> 4 = -1, (7 + 8) >> 4 = 0, (8 + 8) >> 4 = 1
        for sample, out in ((-8, 0), (-9, -1), (7, 0), (8, 1)):
            self.assertEqual(rm.filter_output(taps, [sample] + [0] * (rm.TAPS - 1)), out)

    def test_saturation(self):
        self.assertEqual(rm.filter_output([-2048] * rm.TAPS, [-128] * rm.TAPS), 32767)
        self.assertEqual(rm.filter_output([2047] * rm.TAPS, [-128] * rm.TAPS), -32768)

    def test_straddling_tap(self):
        # tap 5 is bits 71:60, so its sign bit is bit 7 of macro 2
        taps = [0] * rm.TAPS
        taps[5] = -2048
        self.assertEqual(rm.macro_words(rm.word_of(taps)), [0, 0, 0x80, 0, 0, 0, 0, 0])
        taps[5] = 1
        self.assertEqual(rm.macro_words(rm.word_of(taps)), [0, 0x1000_0000, 0, 0, 0, 0, 0, 0])
        self.assertEqual(rm.taps_of(rm.word_of(taps))[5], 1)


class DelayModel(unittest.TestCase):
    def test_first_pair(self):
        model = rm.Evaluator(rm.Load(host(10.5), host(1.25), 0, 0))
        pair = model.peek()
        self.assertEqual(rm.Pair.integer(pair.xa), 10)
        self.assertEqual(rm.Pair.phase(pair.xa), 256)
        self.assertEqual(rm.Pair.integer(pair.xb), 11)
        self.assertEqual(rm.Pair.phase(pair.xb), 384)
        self.assertEqual(pair.first(), 1)
        self.assertEqual(pair.last(), 21)
        model.advance(pair)
        self.assertEqual(model.x, 13 << 56)

    def test_second_difference(self):
        # d2 = 2^46 units = 2^-10 sample: x = 2 + 2^-10, then 4 + 6 * 2^-10
        model = rm.Evaluator(rm.Load(0, host(1.0), 1 << 46, 0))
        model.advance(model.peek())
        self.assertEqual(model.x, (2 << 56) + (1 << 46))
        self.assertEqual(model.d1, (1 << 56) + (1 << 47))
        pair = model.peek()
        self.assertEqual(rm.Pair.phase(pair.xa), 0)
        model.advance(pair)
        self.assertEqual(model.x, (4 << 56) + 6 * (1 << 46))
        self.assertEqual(rm.Pair.phase(model.x), 3)

    def test_clamp_upper(self):
        # d1 = 1.5 - 2^-32 and d2 = 2^-32 give d1 + 2 d2 = 1.5 + 2^-32
        model = rm.Evaluator(rm.Load(0, rm.D1_LIMIT - 1, 1 << 24, 0))
        pair = model.peek()
        self.assertTrue(pair.clamp)
        model.advance(pair)
        self.assertEqual(model.x, (3 << 56) - (1 << 25))
        self.assertEqual(model.d1, (rm.D1_LIMIT - 1) << 24)

    def test_clamp_lower_edge(self):
        # d1 = 1 + 2^-31 and d2 = -2^-32 give d1 + 2 d2 = 1.0, inside the range
        model = rm.Evaluator(rm.Load(0, host(1.0) + 2, -(1 << 24), 0))
        self.assertFalse(model.peek().clamp)
        model.advance(model.peek())
        self.assertTrue(model.peek().clamp)

    def test_nco(self):
        model = rm.Evaluator(rm.Load(0, host(1.0), 0, 0, nco_freq=0x8000_0001, nco_phase=5))
        pair = model.peek()
        self.assertEqual((pair.nco_a, pair.nco_b), (5, 0x8000_0006))
        model.advance(pair)
        self.assertEqual(model.nco, 7)


class Loads(unittest.TestCase):
    def core(self):
        core = rm.Core([0] * 512)
        core.feed([0] * 400)
        return core

    def test_order_of_checks(self):
        core = self.core()
        self.assertEqual(core.arm(rm.Load(host(20.0), host(1.0), 0, 100)), "invalid")
        core.set_enable(True)
        self.assertEqual(core.arm(rm.Load(host(20.0), host(0.97), 0, 100)), "invalid")
        self.assertEqual(core.arm(rm.Load(host(20.0), host(1.5), 0, 100)), "invalid")
        self.assertEqual(core.arm(rm.Load(host(20.0), host(1.0), 0, 101)), "invalid")
        self.assertEqual(core.arm(rm.Load(host(20.0), host(1.5) - 1, 0, 100)), "now")
        self.assertEqual(core.count, 100)

    def test_late_load_refused(self):
        core = self.core()
        core.set_enable(True)
        core.arm(rm.Load(host(20.0), host(1.0), 0, 100))
        core.advance()
        # last sample of pair N is 20 + (N - 100) + 1 + 10, below 400 up to N = 468
        self.assertEqual(core.count, 470)
        self.assertEqual(core.arm(rm.Load(host(20.0), host(1.0), 0, 468)), "late")
        self.assertEqual(core.arm(rm.Load(host(20.0), host(1.0), 0, 470)), "pending")

    def test_queued_load(self):
        core = self.core()
        core.set_enable(True)
        core.arm(rm.Load(host(20.0), host(1.0), 0, 0))
        core.advance()
        count = core.count
        self.assertEqual(core.arm(rm.Load(host(500.0), host(1.0), 0, count + 10)), "pending")
        self.assertEqual(core.arm(rm.Load(host(600.0), host(1.0), 0, count + 100)), "queued")
        core.feed([0] * 2000)
        core.advance()
        self.assertEqual(core.queued_result, "pending")

    def test_enable_drops_pending(self):
        core = self.core()
        core.set_enable(True)
        core.arm(rm.Load(host(20.0), host(1.0), 0, 0))
        core.arm(rm.Load(host(500.0), host(1.0), 0, 1000))
        core.set_enable(False)
        self.assertFalse(core.valid)
        self.assertIsNone(core.pending)



class Prefetch(unittest.TestCase):
    def running(self):
        core = rm.Core([0] * 512)
        core.feed([0] * 400)
        core.set_enable(True)
        core.arm(rm.Load(host(200.0), host(1.0), 0, 0))
        core.advance()
        return core

    def jump(self, lead):
        core = self.running()
        count = core.count
        # 150 samples back from the running curve at K
        x = host(200.0 + count + lead - 150.0)
        self.assertEqual(core.arm(rm.Load(x, host(1.0), 0, count + lead)), "pending")
        core.feed([0] * 400)
        core.advance()
        first = [e for e in core.output if e.pair.count == count + lead][0]
        return core, first

    def test_least_lead(self):
        # K - N = 80 at the decision: prefetched, so pair K is not flagged
        core, first = self.jump(rm.LEAST_LEAD)
        self.assertTrue(first.first)
        self.assertFalse(first.jump)
        self.assertEqual(core.prefetches, 1)

    def test_short_lead(self):
        # K - N = 78: refilled as in release 1.1, so pair K is flagged
        core, first = self.jump(rm.LEAST_LEAD - 2)
        self.assertTrue(first.first)
        self.assertTrue(first.jump)
        self.assertEqual(core.prefetches, 0)

    def test_queued_lead_depends_on_timing(self):
        # a queued load is decided 0 to 2 pairs after K of the one before
        core = self.running()
        count = core.count
        core.arm(rm.Load(host(200.0 + count + 100), host(1.0), 0, count + 100))
        core.arm(rm.Load(host(200.0 + count + 182), host(1.0), 0, count + 100 + rm.LEAST_LEAD + 2))
        core.feed([0] * 400)
        with self.assertRaises(ValueError):
            core.advance()

    def test_queued_lead_known(self):
        core = self.running()
        count = core.count
        core.queued_issues = 2
        core.arm(rm.Load(host(200.0 + count + 100), host(1.0), 0, count + 100))
        core.arm(rm.Load(host(200.0 + count + 184), host(1.0), 0, count + 100 + rm.LEAST_LEAD + 4))
        core.feed([0] * 400)
        core.advance()
        self.assertEqual(core.queued_result, "pending")
        self.assertTrue(core.pending_prefetch)


if __name__ == "__main__":
    unittest.main()
