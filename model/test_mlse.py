import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mlse  # noqa: E402

WORKLOAD_TAPS = mlse.Taps(10, 3, -2, 9, -3, 2)
CLEAN_TAPS = mlse.Taps(7, 2, -1, 7, -2, 1)


def clean_stream(seed, pairs, delay_a=0, delay_b=0, taps=CLEAN_TAPS):
    rng = random.Random(seed)
    steps = pairs + mlse.TAIL_STEPS
    symbols_a = [rng.randrange(4) for _ in range(steps + 1)]
    symbols_b = [rng.randrange(4) for _ in range(steps + 1)]
    samples_a, samples_b = mlse.channel(taps, symbols_a, symbols_b)
    lane_a = samples_a[delay_a:delay_a + pairs]
    lane_b = samples_b[delay_b:delay_b + pairs]
    sent = [(symbols_a[i + delay_a + 1], symbols_b[i + delay_b + 1]) for i in range(pairs)]
    return lane_a, lane_b, sent


def beats_of(lane_a, lane_b, gap=0, start=0):
    beats = []
    for first in range(0, len(lane_a), 8):
        beats.append(mlse.Beat(gap if first == 0 else 0, start if first == 0 else 0,
                               tuple(lane_a[first:first + 8]), tuple(lane_b[first:first + 8])))
    return beats


class LevelTest(unittest.TestCase):

    def test_levels_by_hand(self):
        taps = WORKLOAD_TAPS
        self.assertEqual(mlse.level_a(taps, 3, 0, 1), 30 - 9 + 2)
        self.assertEqual(mlse.level_a(taps, 0, 0, 0), -30 - 9 + 6)
        self.assertEqual(mlse.level_b(taps, 2, 3, 0), 9 - 9 - 6)
        self.assertEqual(mlse.level_b(taps, 3, 3, 3), 27 - 9 + 6)

    def test_level_range(self):
        low = mlse.Taps(-32, -32, -32, -32, -32, -32)
        self.assertEqual(mlse.level_a(low, 0, 0, 0), 63)
        self.assertEqual(mlse.level_a(low, 3, 3, 3), -64)
        self.assertEqual(mlse.level_b(low, 0, 0, 0), 63)
        self.assertEqual(mlse.level_a(low, 1, 1, 2), 32)
        self.assertEqual(mlse.level_a(mlse.Taps(21, 0, 0, 0, 0, 0), 3, 0, 0), 63)
        self.assertEqual(mlse.level_a(mlse.Taps(22, 0, 0, 0, 0, 0), 0, 0, 0), -64)

    def test_tap_packing(self):
        taps = mlse.Taps(10, 3, -2, 9, -3, 2)
        word = taps.pack()
        self.assertEqual(word & 0x3f, 10)
        self.assertEqual(word >> 6 & 0x3f, 3)
        self.assertEqual(word >> 12 & 0x3f, 0x3e)
        self.assertEqual(word >> 18 & 0x3f, 9)
        self.assertEqual(word >> 24 & 0x3f, 0x3d)
        self.assertEqual(word >> 30 & 0x3f, 2)
        self.assertEqual(mlse.Taps.unpack(word), taps)
        self.assertEqual(mlse.RESET_TAPS.pack(), 8 << 18 | 8)


class DistanceTest(unittest.TestCase):

    def test_distance(self):
        self.assertEqual(mlse.distance(5, -6), 11)
        self.assertEqual(mlse.distance(-32, 63), 95)
        self.assertEqual(mlse.distance(None, 63), 0)

    def test_branch_metric(self):
        taps = WORKLOAD_TAPS
        # branch (a', b') = (0, 0) to (a, b) = (3, 1): levels 23 and -9 + 9 + 6 = 6
        self.assertEqual(mlse.level_b(taps, 1, 0, 3), 6)
        self.assertEqual(mlse.branch_metric(taps, 20, 10, 0, 13), 3 + 4)
        self.assertEqual(mlse.branch_metric(taps, None, 10, 0, 13), 4)
        self.assertEqual(mlse.branch_metric(taps, 20, None, 0, 13), 3)
        self.assertEqual(mlse.branch_metric(taps, None, None, 0, 13), 0)
        self.assertEqual(mlse.branch_metric(taps, 20, 10, 1, 13), 3 + 10)

    def test_largest_branch_metric(self):
        low = mlse.Taps(-32, -32, -32, -32, -32, -32)
        self.assertEqual(mlse.branch_metric(low, -32, -32, 0, 0), 190)


class CompareTest(unittest.TestCase):

    def test_modulo_compare(self):
        self.assertTrue(mlse.less(10, 20))
        self.assertFalse(mlse.less(20, 10))
        self.assertFalse(mlse.less(20, 20))
        self.assertTrue(mlse.less(1018, 5))
        self.assertFalse(mlse.less(5, 1018))
        self.assertTrue(mlse.less(0, 511))
        self.assertFalse(mlse.less(511, 0))

    def test_tie_takes_lowest_index(self):
        self.assertEqual(mlse.select([7, 3, 3, 9] + [50] * 12), 1)
        values = [50] * 16
        values[13] = 10
        values[5] = 10
        self.assertEqual(mlse.select(values), 5)
        self.assertEqual(mlse.select([4] * 16), 0)

    def test_select_across_wrap(self):
        values = [1023, 2, 1022] + [10] * 13
        self.assertEqual(mlse.select(values), 2)


class AcsTest(unittest.TestCase):

    def test_post_cursor_uses_upper_bits(self):
        # da = |1 - (2a' - 3)| is 4, 2, 0, 2 for a' = 0 to 3, so a' = 2 wins, first at state 8
        taps = mlse.Taps(0, 1, 0, 0, 0, 0)
        metrics, pointers = mlse.acs_step([0] * 16, taps, 1, None)
        self.assertEqual(metrics, [0] * 16)
        self.assertEqual(pointers, [8] * 16)

    def test_crosstalk_uses_current_lane_b(self):
        taps = mlse.Taps(0, 0, 1, 0, 0, 0)
        metrics, pointers = mlse.acs_step(list(range(16)), taps, 3, None)
        self.assertEqual(metrics, [6, 4, 2, 0] * 4)
        self.assertEqual(pointers, [0] * 16)

    def test_one_step_with_wrap(self):
        # main taps only: da = 34, 18, 2, 14 and db = 4, 12, 28, 44, state 0 (1018) is best
        metrics = [(1018 + 3 * s) % 1024 for s in range(16)]
        new_metrics, pointers = mlse.acs_step(metrics, mlse.RESET_TAPS, 10, -20)
        self.assertEqual(pointers, [0] * 16)
        self.assertEqual(new_metrics[8], 0)
        self.assertEqual(new_metrics[3], 72)
        self.assertEqual(new_metrics[10], (1018 + 2 + 28) % 1024)

    def test_one_state_by_hand(self):
        # state 9 (a = 2, b = 1), samples 7 and -12: the branch metrics by predecessor are
        # 18 12 6 8 / 16 10 4 6 / 22 16 10 12 / 28 22 16 18
        metrics = [20, 9, 7, 0, 3, 4, 8, 2, 1018, 1021, 1, 0, 5, 5, 5, 5]
        new_metrics, pointers = mlse.acs_step(metrics, WORKLOAD_TAPS, 7, -12)
        self.assertEqual((new_metrics[9], pointers[9]), (8, 3))

        metrics[9] = 1013
        new_metrics, pointers = mlse.acs_step(metrics, WORKLOAD_TAPS, 7, -12)
        self.assertEqual((new_metrics[9], pointers[9]), (5, 9))

    def test_blank_step_keeps_metrics_equal(self):
        metrics, pointers = mlse.acs_step([0] * 16, WORKLOAD_TAPS, None, None)
        self.assertEqual(metrics, [0] * 16)
        self.assertEqual(pointers, [0] * 16)


class WindowTest(unittest.TestCase):

    def test_short_window(self):
        lane_a, lane_b, sent = clean_stream(11, 40)
        steps_a, steps_b = mlse.deskew(lane_a, lane_b, 0, 0)
        decisions = mlse.decide_window(CLEAN_TAPS, mlse.window_samples(steps_a, 0),
                                       mlse.window_samples(steps_b, 0))
        self.assertEqual(len(decisions), 192)
        self.assertEqual([(d >> 2, d & 3) for d in decisions[:40]], sent)

    def test_known_sequence(self):
        # main taps only, samples on the levels of a fixed sequence
        symbols = [(0, 3), (1, 2), (2, 1), (3, 0), (3, 3), (0, 0), (2, 2), (1, 1)]
        lane_a = [8 * (2 * a - 3) for a, _ in symbols]
        lane_b = [8 * (2 * b - 3) for _, b in symbols]
        pairs = mlse.decide_stream(lane_a, lane_b, 0, 0, lambda k: mlse.RESET_TAPS)
        self.assertEqual(pairs, symbols)

    def test_padding_traces_back_from_last_real_step(self):
        lane_a, lane_b, _ = clean_stream(12, 96)
        steps_a, steps_b = mlse.deskew(lane_a, lane_b, 0, 3)
        samples_a = mlse.window_samples(steps_a, 0)
        samples_b = mlse.window_samples(steps_b, 0)
        padded = mlse.decide_window(CLEAN_TAPS, samples_a, samples_b)

        last = 32 + len(steps_a)
        metrics = [0] * 16
        survivors = []
        for step in range(last):
            metrics, pointers = mlse.acs_step(metrics, CLEAN_TAPS, samples_a[step], samples_b[step])
            survivors.append(pointers)
        path = mlse.trace_back(survivors, mlse.select(metrics))
        self.assertEqual(padded[:len(steps_a)], path[32:last])

    def test_window_depends_only_on_own_samples(self):
        lane_a, lane_b, _ = clean_stream(13, 600)
        steps_a, steps_b = mlse.deskew(lane_a, lane_b, 0, 0)
        whole = mlse.decide_stream(lane_a, lane_b, 0, 0, lambda k: CLEAN_TAPS)
        window = mlse.decide_window(CLEAN_TAPS, mlse.window_samples(steps_a, 2), mlse.window_samples(steps_b, 2))
        self.assertEqual(whole[384:576], [(d >> 2, d & 3) for d in window])
        self.assertEqual(mlse.window_samples(steps_a, 2), steps_a[352:608])


class StreamTest(unittest.TestCase):

    def test_window_counts_and_cancels(self):
        counts = {8: 1, 136: 1, 144: 1, 152: 1, 160: 1, 168: 2, 192: 2, 320: 2, 328: 2, 336: 2, 344: 2, 352: 2,
                  360: 3}
        # the stream lengths that cancel a window for each count of lead beats
        cancelling = {0: [], 1: [160, 352], 2: [152, 160, 344, 352], 3: [144, 152, 160, 336, 344, 352]}
        delays = {0: [(0, 0), (6, 0), (32, 7)], 1: [(8, 8), (15, 32)], 2: [(16, 20), (32, 23)], 3: [(24, 32), (32, 32)]}
        for pairs, windows in counts.items():
            length = pairs + 32
            self.assertEqual(mlse.window_count(length), windows, pairs)
            for lead, pairs_cancelling in cancelling.items():
                for delay_a, delay_b in delays[lead]:
                    self.assertEqual(mlse.windows_cancelled(length, delay_a, delay_b), int(pairs in pairs_cancelling),
                                     (pairs, delay_a, delay_b))

    def test_dealing_numbers_cancelled_windows(self):
        windows = mlse.deal([160, 8, 200], engines=8, delay_a=8, delay_b=8)
        self.assertEqual([w.number for w in windows], [0, 1, 2, 3, 4])
        self.assertEqual([w.cancelled for w in windows], [False, True, False, False, False])
        self.assertEqual([w.kept_number for w in windows], [0, None, 1, 2, 3])
        windows = mlse.deal([160, 8, 200], engines=8)
        self.assertEqual([w.number for w in windows], [0, 1, 2, 3])
        self.assertEqual([w.kept_number for w in windows], [0, 1, 2, 3])
        windows = mlse.deal([192 * 40], engines=6)
        self.assertEqual([(w.engine, w.slot) for w in windows[11:14]], [(5, 1), (0, 0), (1, 0)])

    def test_split_streams(self):
        lane = [0] * 24
        beats = beats_of(lane, lane)
        beats += beats_of(lane, lane, gap=23)
        beats += beats_of(lane, lane, gap=24)
        beats += beats_of(lane, lane, start=1)
        beats += beats_of(lane, lane, gap=30, start=1)
        self.assertEqual([len(s) for s in mlse.split_streams(beats)], [6, 3, 3, 3])

    def test_deskew_pairing(self):
        lane_a = list(range(1, 9))
        lane_b = list(range(11, 19))
        steps_a, steps_b = mlse.deskew(lane_a, lane_b, 32, 0)
        self.assertEqual(len(steps_a), 40)
        self.assertEqual(steps_a, [None] * 32 + lane_a)
        self.assertEqual(steps_b, lane_b + [None] * 32)

    def test_collector_realignment(self):
        decisions = [n % 16 for n in range(384)]
        pairs = mlse.collect(decisions, 200, 32, 0)
        self.assertEqual(len(pairs), 200)
        self.assertEqual(pairs[0], (32 % 16 >> 2, 0))
        self.assertEqual(pairs[:3], [(0, 0), (0, 1), (0, 2)])
        self.assertEqual(pairs[5], (37 % 16 >> 2, 5 & 3))
        self.assertEqual(mlse.collect(decisions, 8, 5, 19)[1], (6 >> 2, 20 % 16 & 3))

    def test_each_pair_decided_once_in_order(self):
        for pairs in (8, 160, 168, 176, 184, 192, 200):
            lane_a, lane_b, sent = clean_stream(pairs, pairs, 32, 0)
            decided = mlse.decide_stream(lane_a, lane_b, 32, 0, lambda k: CLEAN_TAPS)
            self.assertEqual(len(decided), pairs)
            self.assertEqual(decided[2:], sent[2:], pairs)

    def test_case_outputs(self):
        lane_a, lane_b, sent = clean_stream(21, 160)
        beats = beats_of(lane_a, lane_b, start=1) + beats_of(lane_a[:8], lane_b[:8], gap=25)
        output, windows = mlse.run_case(beats, 0, 0, lambda w: CLEAN_TAPS)
        self.assertEqual(len(output), 21)
        self.assertEqual([beat.start for beat in output], [1] + [0] * 19 + [1])
        self.assertEqual(windows, [0] * 20 + [1])
        decided = [pair for beat in output[:20] for pair in zip(beat.lane_a, beat.lane_b)]
        self.assertEqual(decided, sent)

    def test_beat_packing(self):
        beat = mlse.Beat(25, 1, (-32, 31, 0, 1, -1, 2, 3, 4), (5, 6, 7, 8, 9, 10, 11, -2))
        word = beat.pack()
        self.assertEqual(word & 0x3f, 0x20)
        self.assertEqual(word >> 6 & 0x3f, 0x1f)
        self.assertEqual(word >> 90 & 0x3f, 0x3e)
        self.assertEqual(word >> 96, 25 << 1 | 1)
        self.assertEqual(mlse.Beat.unpack(word), beat)
        decision = mlse.DecisionBeat(1, (3, 0, 0, 0, 0, 0, 0, 1), (0, 2, 0, 0, 0, 0, 0, 0))
        self.assertEqual(decision.pack(), 1 << 32 | 8 << 16 | 0x4003)


class GenerationTest(unittest.TestCase):

    def test_generation_taps(self):
        taps_of = mlse.generation_taps([(0, mlse.RESET_TAPS), (5, CLEAN_TAPS), (9, WORKLOAD_TAPS)])
        self.assertEqual([taps_of(w) for w in (0, 4, 5, 8, 9, 40)],
                         [mlse.RESET_TAPS] * 2 + [CLEAN_TAPS] * 2 + [WORKLOAD_TAPS] * 2)

    def test_mixed_generations_follow_windows(self):
        other = mlse.Taps(9, -2, 2, 6, 3, 1)
        lane_a, lane_b, _ = clean_stream(31, 960)
        beats = beats_of(lane_a, lane_b, start=1)
        first, windows = mlse.run_case(beats, 0, 0, lambda w: CLEAN_TAPS)
        second, _ = mlse.run_case(beats, 0, 0, lambda w: other)
        mixed, _ = mlse.run_case(beats, 0, 0, mlse.generation_taps([(0, CLEAN_TAPS), (3, other)]))
        self.assertEqual(mixed, [a if w < 3 else b for a, b, w in zip(first, second, windows)])
        self.assertNotEqual(first, second)


class DetectionTest(unittest.TestCase):

    def test_clean_channel_decided_exactly(self):
        lane_a, lane_b, sent = clean_stream(41, 2000)
        self.assertEqual(mlse.decide_stream(lane_a, lane_b, 0, 0, lambda k: CLEAN_TAPS), sent)

    def test_clean_channel_with_skew(self):
        taps = mlse.Taps(6, 2, 1, 6, -2, 1)
        lane_a, lane_b, sent = clean_stream(42, 1000, 5, 19, taps)
        decided = mlse.decide_stream(lane_a, lane_b, 5, 19, lambda k: taps)
        self.assertEqual(decided[8:], sent[8:])


if __name__ == "__main__":
    unittest.main()
