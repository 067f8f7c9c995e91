"""Self-checks of the reference model, the case planning rules and the committed cases."""

import os
import sys
import unittest
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import CASE_DIR, CASES, check_plan  # noqa: E402
from utena_model import (  # noqa: E402
    CORE_RESET, CORE_RESET_ALONE, HOLD_READY, LEFT, LEFT_LINK_DOWN, RIGHT, RING_RESET, SEGMENT, SEGMENT_MARK,
    SET_TICK_SHIFT, STALE_AGE, UtenaModel, command_word, decay, event_word, expected_lines, fit_disparity,
    format_expect, format_stim, pack_depth_event, parse_expect, parse_stim, surface_value,
    time_high_word, unpack_depth_event,
)

CASE_NAMES = ["workload", "latency", "stalls", "core_reset", "ring_reset", "ring", "borders",
              "time", "links", "random_1", "latency_slow", "scrub", "scan_reset",
              "core_reset_short", "scan_gap", "time_gap", "rule_wait", "pair_race"]


def started(time=0x1000 << 10):
    model = UtenaModel()
    model.word(RIGHT, time_high_word(time))
    model.word(LEFT, time_high_word(time))
    return model, time


def flat_costs(value=255):
    return [value] * 16


class DecayTest(unittest.TestCase):
    def test_table_ends(self):
        self.assertEqual(decay(0), 255)
        self.assertEqual(decay(1), 253)
        self.assertEqual(decay(95), 3)
        self.assertEqual(decay(96), 0)
        self.assertEqual(decay(239), 0)

    def test_newer_than_now_band(self):
        self.assertEqual(surface_value(20, 4), 255)
        self.assertEqual(surface_value(20, 20 - 16 + 256), 255)
        self.assertEqual(surface_value(20, 20 - 17 + 256), 0)

    def test_empty_entry(self):
        self.assertEqual(surface_value(0, 0), 0)
        self.assertEqual(surface_value(0, 100), 0)


class FitTest(unittest.TestCase):
    def test_flat_cost(self):
        self.assertEqual(fit_disparity(flat_costs()), (0, 0, 255))

    def test_tie_goes_to_smaller_disparity(self):
        costs = flat_costs(900)
        costs[4] = costs[9] = 100
        self.assertEqual(fit_disparity(costs)[0], 4)

    def test_fraction_truncates_toward_zero(self):
        costs = flat_costs(900)
        costs[5], costs[6], costs[7] = 110, 100, 120
        self.assertEqual(fit_disparity(costs), (6, -2, 100))
        costs[5], costs[7] = 130, 110
        self.assertEqual(fit_disparity(costs), (6, 4, 100))

    def test_fraction_limits(self):
        costs = flat_costs(900)
        costs[3] = costs[4] = 50
        self.assertEqual(fit_disparity(costs), (3, 8, 50))
        costs = flat_costs(900)
        costs[14], costs[15] = 40, 40
        self.assertEqual(fit_disparity(costs)[:2], (14, 8))

    def test_no_fraction_at_the_ends(self):
        costs = flat_costs(900)
        costs[15] = 10
        self.assertEqual(fit_disparity(costs), (15, 0, 10))


class PackTest(unittest.TestCase):
    def test_fields(self):
        event = pack_depth_event(319, 239, 232, 6375, 0xFFFFFFFF)
        self.assertEqual(event >> 55, 319)
        self.assertEqual(unpack_depth_event(event),
                         {"x": 319, "y": 239, "disparity": 232, "cost": 6375, "time": 0x3FFFFFF})

    def test_words(self):
        self.assertEqual(event_word(319, 239, 0x1FFF, 1), (319 << 22) | (239 << 14) | 0x3FFF)
        self.assertEqual(time_high_word(0xFFFFFFFF, 0xFFF), 0xFFFFFFFF)
        self.assertEqual(command_word(CORE_RESET, 20), 0x04000014)


class WindowTest(unittest.TestCase):
    def test_lone_event_at_the_corner(self):
        model, time = started()
        event = unpack_depth_event(model.word(LEFT, event_word(0, 0, time)))
        self.assertEqual((event["disparity"], event["cost"]), (0, 255))

    def test_right_first_is_seen(self):
        model, time = started()
        model.word(RIGHT, event_word(103, 50, time))
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, time)))
        self.assertEqual((event["disparity"], event["cost"]), (48, 0))

    def test_left_first_sees_the_old_value(self):
        model, time = started()
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, time)))
        model.word(RIGHT, event_word(103, 50, time))
        self.assertEqual((event["disparity"], event["cost"]), (0, 255))

    def test_window_edges(self):
        model, time = started()
        for x, y in ((97, 50), (118, 50), (100, 47), (100, 53), (98, 48), (117, 52)):
            model.word(RIGHT, event_word(x, y, time))
        for x, y in ((97, 50), (103, 50), (98, 52)):
            model.word(LEFT, event_word(x, y, time))
        now = model.coarse(time)
        left_values, right_values = model.gather(100, 50, now, model.tick(time))
        self.assertEqual(sum(map(sum, left_values)), 2 * 255)
        self.assertEqual(left_values[4][0], 255)
        self.assertEqual(sum(map(sum, right_values)), 2 * 255)
        self.assertEqual((right_values[0][0], right_values[4][19]), (255, 255))

    def test_window_outside_the_image(self):
        model, time = started()
        model.word(RIGHT, event_word(319, 239, time))
        model.word(LEFT, event_word(318, 238, time))
        left_values, right_values = model.gather(319, 239, model.coarse(time), model.tick(time))
        self.assertEqual(left_values[1], [0, 255, 0, 0, 0])
        self.assertEqual(left_values[3:], [[0] * 5, [0] * 5])
        self.assertEqual(right_values[2][2:], [255] + [0] * 17)

    def test_own_pixel_reads_age_zero(self):
        model, time = started()
        model.word(LEFT, event_word(100, 50, time))
        later = time + (40 << 10)
        model.word(LEFT, time_high_word(later))
        model.word(RIGHT, time_high_word(later))
        model.word(RIGHT, event_word(100, 50, later))
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, later)))
        self.assertEqual(event["cost"], 0)

    def test_coarse_zero_is_stored_as_one(self):
        time = 0x1100 << 10
        model, _ = started(time)
        model.word(RIGHT, event_word(101, 50, time))
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, time)))
        self.assertEqual(event["disparity"], 16)
        self.assertEqual(model.surfaces[RIGHT][(101, 50)][0], 1)

    def test_old_entries_never_wrap(self):
        model, time = started(0x1010 << 10)
        model.word(RIGHT, event_word(100, 50, time))
        for step in range(1, 5):
            later = time + (step * 64 << 10)
            model.word(RIGHT, time_high_word(later))
            model.word(LEFT, time_high_word(later))
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, later)))
        self.assertEqual((event["disparity"], event["cost"]), (0, 255))


class TimeRuleTest(unittest.TestCase):
    def test_large_step_clears(self):
        model, _ = started()
        model.set_tick_shift(9)
        zero = 0x1C00 << 9
        for side in (RIGHT, LEFT):
            model.word(side, time_high_word(zero))
        model.word(RIGHT, event_word(103, 50, zero))
        model.word(RIGHT, time_high_word(zero + (112 << 9)))
        model.word(LEFT, time_high_word(zero + (96 << 9)))
        self.assertEqual(model.surfaces[RIGHT], {})
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, zero + (96 << 9))))
        self.assertEqual(event["cost"], 255)

    def test_step_back_clears(self):
        model, time = started(0x1000 << 10)
        model.set_tick_shift(7)
        for side in (RIGHT, LEFT):
            model.word(side, time_high_word(time))
        model.word(RIGHT, event_word(103, 50, time))
        later = (time + 2_159_251_298) & ~0x1FFF
        model.word(RIGHT, time_high_word(later))
        self.assertLess(model.tick_difference(model.tick(later), model.tick(time)), -STALE_AGE)
        self.assertEqual((model.surfaces[RIGHT], model.scrubber_time), ({}, model.tick(later)))

    def test_time_wrap_is_a_small_step(self):
        time = (1 << 32) - (2 << 10)
        model, _ = started(time)
        model.word(RIGHT, event_word(103, 50, time))
        after = (time + (8 << 10)) % (1 << 32)
        model.word(RIGHT, time_high_word(after))
        model.word(LEFT, time_high_word(after))
        self.assertIn((103, 50), model.surfaces[RIGHT])
        event = unpack_depth_event(model.word(LEFT, event_word(100, 50, after)))
        self.assertEqual(event["disparity"], 48)

    def test_smaller_step_keeps(self):
        model, time = started()
        model.word(RIGHT, event_word(103, 50, time))
        model.word(RIGHT, time_high_word(time + (104 << 10)))
        self.assertIn((103, 50), model.surfaces[RIGHT])


class CommandTest(unittest.TestCase):
    def test_event_before_time_high_is_dropped(self):
        model = UtenaModel()
        self.assertIsNone(model.word(LEFT, event_word(10, 10, 0)))
        self.assertEqual(model.drop_count, 1)

    def test_outside_the_image_is_dropped(self):
        model, time = started()
        self.assertIsNone(model.word(LEFT, event_word(320, 10, time)))
        self.assertIsNone(model.word(LEFT, event_word(10, 240, time)))
        model.word(RIGHT, event_word(511, 255, time))
        self.assertEqual(model.drop_count, 3)
        self.assertEqual(model.surfaces[RIGHT], {})

    def test_tick_shift_clamp_and_clear(self):
        model, time = started()
        model.word(RIGHT, event_word(10, 10, time))
        model.command(SET_TICK_SHIFT, 10)
        self.assertEqual(len(model.surfaces[RIGHT]), 1)
        model.command(SET_TICK_SHIFT, 5)
        self.assertEqual((model.tick_shift, model.surfaces[RIGHT]), (7, {}))
        model.command(SET_TICK_SHIFT, 13)
        self.assertEqual(model.tick_shift, 12)

    def test_core_reset(self):
        model, time = started()
        model.command(SET_TICK_SHIFT, 8)
        model.word(RIGHT, event_word(10, 10, time))
        self.assertIsNone(model.command(CORE_RESET, 20))
        self.assertEqual((model.tick_shift, model.surfaces[RIGHT]), (8, {}))
        self.assertIsNone(model.word(LEFT, event_word(10, 10, time)))
        self.assertIsNone(model.word(RIGHT, event_word(10, 10, time)))
        self.assertEqual(model.surfaces[RIGHT], {})

    def test_ring_reset(self):
        model, time = started()
        model.word(RIGHT, event_word(10, 10, time))
        model.command(RING_RESET, 50)
        self.assertEqual(len(model.surfaces[RIGHT]), 1)
        model.command(SET_TICK_SHIFT, 9)
        model.word(RIGHT, event_word(10, 10, time))
        model.command(RING_RESET, 50)
        self.assertEqual((model.tick_shift, model.surfaces[RIGHT]), (10, {}))

    def test_link_down(self):
        model, time = started()
        model.command(LEFT_LINK_DOWN, 100)
        self.assertIsNone(model.word(LEFT, event_word(10, 10, time)))
        model.word(RIGHT, event_word(10, 10, time))
        self.assertEqual(len(model.surfaces[RIGHT]), 1)
        model.word(LEFT, time_high_word(time, 0xABC))
        self.assertIsNotNone(model.word(LEFT, event_word(10, 10, time)))

    def test_segment_mark_and_stall(self):
        model = UtenaModel()
        self.assertEqual(model.command(SEGMENT_MARK, 0), SEGMENT)
        self.assertIsNone(model.command(HOLD_READY, 400))
        with self.assertRaises(ValueError):
            model.command(0x09, 0)

    def test_core_reset_alone(self):
        model, time = started()
        model.word(RIGHT, event_word(10, 10, time))
        self.assertIsNone(model.command(CORE_RESET_ALONE, 1))
        self.assertEqual((model.surfaces[RIGHT], model.time_high), ({}, [None, None]))


def small_case():
    time = 0x900 << 10
    items = [(0, RIGHT, time_high_word(time)), (0, LEFT, time_high_word(time))]
    for k in range(40):
        cycle = 40 + 4 * k
        items.append((cycle, RIGHT, event_word(100 + k % 7, 50, time + 10 * k)))
        items.append((cycle, LEFT, event_word(96 + k % 5, 50, time + 10 * k)))
    return items


class PlanTest(unittest.TestCase):
    def test_good_case_passes(self):
        self.assertEqual(check_plan(small_case()), [])

    def test_close_words_fail(self):
        items = small_case()
        items[3] = (41, RIGHT, items[3][2])
        items.sort(key=lambda item: (item[0], 0 if item[1] == RIGHT else 1))
        self.assertTrue(any("apart" in problem for problem in check_plan(items)))

    def test_missing_first_time_high_fails(self):
        self.assertTrue(check_plan(small_case()[1:]))

    def test_skew_fails(self):
        items = small_case()
        ahead = (0x900 + 24) << 10
        items.append((400, RIGHT, time_high_word(ahead)))
        items.append((404, RIGHT, event_word(5, 5, ahead)))
        items.append((408, LEFT, event_word(5, 5, 0x900 << 10)))
        problems = check_plan(items)
        self.assertTrue(any("behind the scrubber time" in problem for problem in problems))
        self.assertTrue(any("from the other stream" in problem for problem in problems))

    def test_word_after_tick_shift_write_fails(self):
        items = small_case()
        items.append((300, 2, command_word(SET_TICK_SHIFT, 9)))
        items.append((1000, LEFT, event_word(10, 10, 0x900 << 10)))
        self.assertTrue(any("quiet" in problem for problem in check_plan(items)))

    def lag_case(self):
        items = small_case()
        time = 0x900 << 10
        cycle = 400
        for step in range(1, 18):
            for side in (RIGHT, LEFT):
                items.append((cycle, side, time_high_word(time + (8 * step << 10))))
            cycle += 4
        items.append((cycle, LEFT, event_word(5, 5, time + (136 << 10))))
        return items, (cycle, LEFT)

    def test_event_past_the_last_pass_fails(self):
        items, _ = self.lag_case()
        self.assertTrue(any("past the last pass" in problem for problem in check_plan(items)))

    def test_exempt_lag_needs_a_quiet_wait(self):
        items, probe = self.lag_case()
        self.assertEqual(check_plan(items, lag_exempt={probe}), [])
        items.append((probe[0] + 100, RIGHT, event_word(5, 5, (0x900 + 136) << 10)))
        problems = check_plan(items, lag_exempt={probe})
        self.assertTrue(any("wait for a scrub pass" in problem for problem in problems))

    def test_planned_wait_needs_time_high_words(self):
        items = small_case()
        time = 0x900 << 10
        for cycle, ticks in ((400, 64), (800, 128)):
            for side in (RIGHT, LEFT):
                items.append((cycle, side, time_high_word(time + (ticks << 10))))
        waiting = {(800, RIGHT), (800, LEFT)}
        self.assertTrue(any("step of 64" in problem for problem in check_plan(items)))
        self.assertEqual(check_plan(items, wait_exempt=waiting), [])
        items.append((804, LEFT, event_word(5, 5, time + (128 << 10))))
        self.assertTrue(check_plan(items, wait_exempt=waiting | {(804, LEFT)}))

    def test_stall_excuses_one_word_a_side(self):
        items = small_case()
        time = 0x900 << 10
        items.append((300, 2, command_word(HOLD_READY, 1000)))
        for cycle in range(304, 352, 4):
            items.append((cycle, RIGHT, event_word(150, 20, time)))
            items.append((cycle, LEFT, event_word(140, 20, time)))
        late = [(1200, RIGHT, event_word(150, 30, time)), (1200, LEFT, event_word(140, 30, time))]
        excused = {(1200, RIGHT), (1200, LEFT)}
        self.assertTrue(any("stall" in problem for problem in check_plan(items + late)))
        self.assertEqual(check_plan(items + late, hold_exempt=excused), [])
        late.append((1210, LEFT, event_word(141, 30, time)))
        problems = check_plan(items + late, hold_exempt=excused | {(1210, LEFT)})
        self.assertTrue(any("more than one excused word" in problem for problem in problems))

    def test_words_close_after_a_clear_can_be_excused(self):
        items = small_case()
        time = 0x900 << 10
        later = time + (120 << 10)
        items.append((400, RIGHT, time_high_word(later)))
        items.append((420, LEFT, time_high_word(later)))
        items.append((430, LEFT, event_word(5, 5, later)))
        excused = {(420, LEFT), (430, LEFT)}
        self.assertTrue(any("step of 120" in problem for problem in check_plan(items)))
        self.assertEqual(check_plan(items, clear_exempt=excused), [])
        items.append((520, LEFT, event_word(6, 5, later)))
        problems = check_plan(items, clear_exempt=excused | {(520, LEFT)})
        self.assertEqual(problems, ["cycle 520: side 0 word inside the quiet time after a step of 120 ticks"])

    def test_skew_exempt_covers_an_event_behind_the_scrubber_time(self):
        items = small_case()
        time = 0x900 << 10
        items.append((400, RIGHT, time_high_word(time + (24 << 10))))
        items.append((404, LEFT, event_word(5, 5, time + (1 << 10))))
        problems = check_plan(items)
        self.assertTrue(any("23 ticks behind the scrubber time" in problem for problem in problems))
        self.assertEqual(check_plan(items, skew_exempt={(404, LEFT)}), [])

    def test_both_sides_during_stall_fails(self):
        items = small_case()
        items.insert(2, (20, 2, command_word(HOLD_READY, 400)))
        self.assertTrue(any("stall" in problem for problem in check_plan(items)))


class FormatTest(unittest.TestCase):
    def test_round_trip(self):
        items = small_case() + [(500, 2, command_word(SEGMENT_MARK))]
        self.assertEqual(parse_stim(format_stim(items)), items)
        lines = expected_lines(items)
        self.assertEqual(lines[-1], SEGMENT)
        self.assertEqual(parse_expect(format_expect(lines)), lines)

    def test_bad_lines_fail(self):
        with self.assertRaises(ValueError):
            parse_stim("000010 1\n")
        with self.assertRaises(ValueError):
            parse_stim("000010 3 00000000\n")
        with self.assertRaises(ValueError):
            parse_expect("12345\n")


class CommittedCaseTest(unittest.TestCase):
    def test_every_case_matches_the_model(self):
        cases = {case.name: case for case in (make() for make in CASES)}
        for name in CASE_NAMES:
            with self.subTest(case=name):
                stim = Path(CASE_DIR, f"{name}.stim").read_text()
                expect = Path(CASE_DIR, f"{name}.expect").read_text()
                items = parse_stim(stim)
                case = cases[name]
                self.assertEqual(check_plan(items, **case.exemptions()), [])
                model_lines = format_expect(expected_lines(items)).splitlines()
                case_lines = expect.splitlines()
                self.assertEqual(len(model_lines), len(case_lines), f"{name}.expect length")
                for number, (model_line, case_line) in enumerate(zip(model_lines, case_lines), 1):
                    self.assertEqual(case_line, model_line, f"{name}.expect line {number}")


if __name__ == "__main__":
    unittest.main()
