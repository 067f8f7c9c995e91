# Generates the testbench cases in tests/cases/ with the reference model.
import copy
import random
import sys
from collections import deque
from pathlib import Path

from utena_model import (
    COMMAND, CORE_RESET, CORE_RESET_ALONE, HEIGHT, HOLD_READY, LEFT, LEFT_LINK_DOWN, RIGHT,
    RIGHT_LINK_DOWN, RING_RESET, SEGMENT, SEGMENT_MARK, SET_TICK_SHIFT, STALE_AGE,
    TICK_SHIFT_RESET, WIDTH,
    UtenaModel, command_word, event_word, expected_lines, format_expect, format_stim,
    is_time_high, parse_expect, parse_stim, tick_difference, time_high_word,
)

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Planning limits
WORD_SPACING = 3
RATE_WINDOW = 64
RATE_WORDS = 16
FIRST_EVENT_CYCLE = 40
CLEAR_QUIET = 3000
LARGE_STEP = 64
LARGE_STEP_QUIET = 1500
LINK_QUIET = 20
STALL_QUIET = 600
STALL_TAKEN = 100
COMMAND_SETTLE = 100
SKEW_LIMIT = 16
PASS_LAG_LIMIT = 128
TWO_PASS_CYCLES = 4000
SCRUB_TRAFFIC_CYCLES = 16000
SHIFT_GAP = 5000
SHIFT_HOLD = 200
# Resets that end shift mode in scan_reset: each outlasts the end of the shift
# and the bench's settling time after it
SCAN_CORE_RESET = 300
SCAN_RING_RESET = 600
# Room for two passes alone, the one running at a move and the one that starts
# after it, where the planning rules count on one
SCRUB_GAP = 2600
PACE_STEPS = 150
PACE_CYCLES = 41
# Short core resets: RESET_BLOCK is 339.4 ring_clk periods
SHORT_RESETS = 18
RESET_BLOCK = 3607
# Quiet gaps for 500 and 3,500 cycles of scan_en
SCAN_GAP_SHORT = 1500
SCAN_GAP_LONG = 4000
# Link outage longer than 2^31 us
OUTAGE = 2_159_251_298
LINK_OUTAGE = 300
# Time-high steps of 64 ticks closer than a scrub pass, and room for the two
# passes that the last waits take
RULE_WAIT_STEP = 400
RULE_WAIT_QUIET = 5000
# Pairs of (ticks ahead, ticks behind, left pixel, right pixel)
RACE_PAIRS = (
    (40, 80, (10, 2), (200, 100)),
    (60, 90, (20, 3), (220, 120)),
)

RANK = {RIGHT: 0, LEFT: 1, COMMAND: 2}


class PlanError(Exception):
    pass


# Timing rules of a case

def check_plan(items, skew_exempt=(), lag_exempt=(), wait_exempt=(), hold_exempt=(),
               clear_exempt=()):
    """Return every way in which a case breaks the planning rules (empty when it keeps them).

    skew_exempt holds the (cycle, side) of events planned beyond the skew bound
    on purpose, from the other stream or behind the scrubber time, whose case
    shows that no later result depends on them.
    lag_exempt holds the (cycle, side) of events planned more than
    PASS_LAG_LIMIT ticks past the last pass on purpose; both sides then stay
    quiet while the slots wait for a scrub pass.
    wait_exempt holds the (cycle, side) of time-high words planned on purpose
    in the quiet time after a step of LARGE_STEP ticks or more, whose rule 2
    waits the case plans; such a word waits in its intake and nothing else of
    its side comes until every wait has ended.
    hold_exempt holds the (cycle, side) of words planned on purpose late in an
    output stall, at most one a side, each shown on time and taken after it.
    clear_exempt holds the (cycle, side) of words planned on purpose less than
    STALL_TAKEN cycles after a head that starts a rule 1 clear. The intake
    still takes them on time, because it holds its pops only once the oldest
    waiting word is 126 cycles old.
    """
    problems = []

    def problem(cycle, text):
        problems.append(f"cycle {cycle}: {text}")

    keys = [(cycle, RANK[side]) for cycle, side, _ in items]
    if keys != sorted(keys):
        problem(0, "items are not sorted by cycle with right words first")

    # Start of the case
    words = [(index, cycle, side, value) for index, (cycle, side, value) in enumerate(items)
             if side != COMMAND]
    if len(items) < 2 or [(c, s, is_time_high(v)) for c, s, v in items[:2]] != \
            [(0, RIGHT, True), (0, LEFT, True)]:
        problem(0, "a case must open with a right and a left time-high word at cycle 0")
    events = [cycle for _, cycle, _, value in words if not is_time_high(value)]
    if events and events[0] < FIRST_EVENT_CYCLE:
        problem(events[0], f"first event word before cycle {FIRST_EVENT_CYCLE}")

    # Word spacing and rate
    for side in (LEFT, RIGHT):
        cycles = [cycle for _, cycle, word_side, _ in words if word_side == side]
        for i in range(1, len(cycles)):
            if cycles[i] - cycles[i - 1] < WORD_SPACING:
                problem(cycles[i], f"side {side} words {cycles[i] - cycles[i - 1]} cycles apart")
            if i >= RATE_WORDS and cycles[i] - cycles[i - RATE_WORDS] < RATE_WINDOW:
                problem(cycles[i], f"side {side} over {RATE_WORDS} words in {RATE_WINDOW} cycles")

    word_cycles = {cycle for _, cycle, _, _ in words}
    commands = [(cycle, value >> 24, value & 0xFFFFFF) for cycle, side, value in items
                if side == COMMAND]
    for cycle, code, _ in commands:
        if cycle in word_cycles:
            problem(cycle, f"command {code:#x} shares its cycle with a word")

    # The first time-high word of a side after a core reset may be taken late.
    exempt = set()
    core_resets = [(cycle, argument) for cycle, code, argument in commands
                   if code in (CORE_RESET, CORE_RESET_ALONE)]
    for reset_cycle, _ in core_resets:
        for side in (LEFT, RIGHT):
            following = [(index, value) for index, cycle, word_side, value in words
                         if word_side == side and cycle >= reset_cycle]
            if following and is_time_high(following[0][1]):
                exempt.add(following[0][0])

    # Quiet windows: (first cycle, end cycle, sides, reason)
    quiet = []
    step_quiet = []
    clear_quiet = []
    both = (LEFT, RIGHT)
    for cycle, code, argument in commands:
        settle = cycle - COMMAND_SETTLE
        for reset_cycle, length in core_resets:
            if reset_cycle <= cycle < reset_cycle + length:
                settle = max(settle, reset_cycle)
        if code == SET_TICK_SHIFT:
            quiet.append((settle, cycle + CLEAR_QUIET, both, "tick_shift write"))
        elif code == RING_RESET:
            quiet.append((settle, cycle + argument + CLEAR_QUIET, both, "ring reset"))
        elif code in (CORE_RESET, CORE_RESET_ALONE):
            quiet.append((cycle - WORD_SPACING, cycle + argument + CLEAR_QUIET, both, "core reset"))
        elif code in (LEFT_LINK_DOWN, RIGHT_LINK_DOWN):
            side = LEFT if code == LEFT_LINK_DOWN else RIGHT
            quiet.append((settle, cycle + argument + LINK_QUIET, (side,), "link down"))
        elif code == HOLD_READY:
            held = [(side, value) for _, word_cycle, side, value in words
                    if cycle <= word_cycle < cycle + argument + STALL_QUIET]
            sides = {side for side, _ in held}
            left_events = [value for side, value in held
                           if side == LEFT and not is_time_high(value)]
            # Words planned in the first STALL_TAKEN cycles of a stall are still
            # taken on time, because the intakes hold their pops only once the
            # oldest waiting word is 126 cycles old and each FIFO has 16 places.
            late = [(word_cycle, side) for _, word_cycle, side, _ in words
                    if cycle + STALL_TAKEN <= word_cycle < cycle + argument + STALL_QUIET]
            excused = [side for word_cycle, side in late if (word_cycle, side) in hold_exempt]
            if len(excused) != len(set(excused)):
                problem(cycle, "more than one excused word of a side late in an output stall")
            late = [word for word in late if word not in hold_exempt]
            if len(sides) > 1 and left_events and (late or len(left_events) > 16):
                problem(cycle, "both sides and left events during or after an output stall")

    # Replay for the time rules
    model = UtenaModel()
    last_tick = [None, None]
    history = deque()
    anchor = None
    previous = None
    for cycle, side, value in items:
        clears = model.clear_count
        if side == COMMAND:
            code = value >> 24
            model.item(side, value)
            if code in (CORE_RESET, CORE_RESET_ALONE) or model.clear_count != clears:
                last_tick = [None, None]
            elif code in (LEFT_LINK_DOWN, RIGHT_LINK_DOWN):
                last_tick[LEFT if code == LEFT_LINK_DOWN else RIGHT] = None
            if model.clear_count != clears:
                history.clear()
                anchor = None
                previous = None
            continue

        before = model.scrubber_time
        model.word(side, value)
        tick = model.head_tick
        if tick is None:
            continue
        now = model.scrubber_time
        if model.clear_count != clears:
            history.clear()
            anchor = now
            previous = None
            last_tick = [None, None]

        tick_shift = model.tick_shift
        if before is not None:
            step = tick_difference(tick, before, tick_shift)
            if abs(step) >= STALE_AGE:
                clear_quiet.append((cycle + 1, cycle + CLEAR_QUIET, both, f"step of {step} ticks"))
            elif step >= LARGE_STEP:
                step_quiet.append((cycle + 1, cycle + LARGE_STEP_QUIET, both, f"step of {step} ticks"))
            if not is_time_high(value) and step < -SKEW_LIMIT and (cycle, side) not in skew_exempt:
                problem(cycle, f"event {-step} ticks behind the scrubber time")

        # After a time-high word a stream's time is only known to lie in the
        # period that the word starts.
        other = last_tick[1 - side]
        if not is_time_high(value) and other is not None:
            apart = max(tick_difference(other[0], tick, tick_shift),
                        tick_difference(tick, other[1], tick_shift), 0)
            if apart > SKEW_LIMIT and (cycle, side) not in skew_exempt:
                problem(cycle, f"side {side} event at tick {tick} is {apart} ticks "
                               "from the other stream")
        latest = tick if last_tick[side] is None else max_tick(last_tick[side][0], tick, tick_shift)
        if is_time_high(value) and latest == tick:
            last_tick[side] = (tick, tick + (1 << (13 - model.tick_shift)) - 1)
        else:
            last_tick[side] = (latest, latest)

        # Scrub passes: two passes fit in TWO_PASS_CYCLES cycles of traffic, and one
        # finishes in any quiet gap of LARGE_STEP_QUIET cycles.
        if anchor is None:
            anchor = now
        if previous is not None and cycle - previous[0] >= LARGE_STEP_QUIET:
            anchor = max_tick(anchor, previous[1], tick_shift)
        while history and history[0][0] <= cycle - TWO_PASS_CYCLES:
            anchor = max_tick(anchor, history.popleft()[1], tick_shift)
        history.append((cycle, now))
        previous = (cycle, now)
        lag = tick_difference(now, anchor, tick_shift)
        if not is_time_high(value) and lag > PASS_LAG_LIMIT:
            if (cycle, side) in lag_exempt:
                quiet.append((cycle + 1, cycle + CLEAR_QUIET, both, "wait for a scrub pass"))
            else:
                problem(cycle, f"scrubber time {lag} ticks past the last pass")

    for index, cycle, side, value in words:
        if index in exempt:
            continue
        waits = (cycle, side) in wait_exempt and is_time_high(value)
        clear_windows = clear_quiet
        if (cycle, side) in clear_exempt:
            clear_windows = [window for window in clear_quiet if cycle >= window[0] + STALL_TAKEN]
        for first, end, sides, reason in quiet + clear_windows + ([] if waits else step_quiet):
            if first <= cycle < end and side in sides:
                problem(cycle, f"side {side} word inside the quiet time after a {reason}")
    return problems


def max_tick(a, b, tick_shift):
    return a if tick_difference(a, b, tick_shift) >= 0 else b


# Case building

class Clock:
    """Sensor time in us as a function of the planned cycle, piecewise linear."""

    def __init__(self, cycle, time, rate):
        self.cycle = cycle
        self.time = time
        self.rate = rate

    def __call__(self, cycle):
        return self.time + int((cycle - self.cycle) * self.rate)

    def set_rate(self, cycle, rate):
        self.time = self(cycle)
        self.cycle = cycle
        self.rate = rate

    def jump(self, cycle, time):
        self.time = time
        self.cycle = cycle


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.items = []
        self.high = [None, None]
        self.latest = [0, 0]
        self.recent = (deque(maxlen=RATE_WORDS), deque(maxlen=RATE_WORDS))
        self.skew_exempt = set()
        self.lag_exempt = set()
        self.wait_exempt = set()
        self.hold_exempt = set()
        self.clear_exempt = set()

    # Placement

    def free(self, side, cycle):
        recent = self.recent[side]
        if recent and cycle < recent[-1] + WORD_SPACING:
            return False
        return len(recent) < RATE_WORDS or cycle - recent[0] >= RATE_WINDOW

    def next_free(self, side, cycle):
        while not self.free(side, cycle):
            cycle += 1
        return cycle

    def add(self, cycle, side, value):
        if side != COMMAND:
            if not self.free(side, cycle):
                raise PlanError(f"{self.name}: side {side} word at cycle {cycle} too close")
            self.recent[side].append(cycle)
        self.items.append((cycle, side, value))

    def command(self, cycle, code, argument=0):
        self.add(cycle, COMMAND, command_word(code, argument))

    # Words

    def time_high(self, cycle, side, time, reserved=0):
        self.add(cycle, side, time_high_word(time, reserved))
        self.high[side] = time >> 13
        self.latest[side] = max(self.latest[side], time)

    def event(self, cycle, side, x, y, time, checked=True):
        if checked:
            if time >> 13 != self.high[side]:
                raise PlanError(f"{self.name}: event at cycle {cycle} outside its time-high period")
            if time < self.latest[side]:
                raise PlanError(f"{self.name}: event at cycle {cycle} goes back in time")
            self.latest[side] = time
        self.add(cycle, side, event_word(x, y, time, self.random.getrandbits(1)))

    def next_time(self, side, time, jitter=0):
        if jitter:
            time += self.random.randrange(jitter)
        return max(time, self.latest[side])

    def stream_event(self, cycle, side, x, y, time):
        """Place an event, or a time-high word in its slot when its period is new."""
        if time >> 13 != self.high[side]:
            self.time_high(cycle, side, time)
            return False
        self.event(cycle, side, x, y, time)
        return True

    def lead_event(self, cycle, side, x, y, time):
        """Place an event at cycle, or after a time-high word there when its period is new."""
        if time >> 13 != self.high[side]:
            self.time_high(cycle, side, time)
            cycle = self.next_free(side, cycle + 4)
        self.event(cycle, side, x, y, time)
        return cycle

    def sync(self, cycle, time):
        """Bring both sides to the period of time; return the first cycle free after it."""
        for side in (RIGHT, LEFT):
            if self.high[side] != time >> 13:
                self.time_high(self.next_free(side, cycle), side, max(time, self.latest[side]))
        return max(self.next_free(RIGHT, cycle), self.next_free(LEFT, cycle))

    def sorted_items(self):
        return sorted(self.items, key=lambda item: (item[0], RANK[item[1]]))

    def exemptions(self):
        return {"skew_exempt": self.skew_exempt, "lag_exempt": self.lag_exempt,
                "wait_exempt": self.wait_exempt, "hold_exempt": self.hold_exempt,
                "clear_exempt": self.clear_exempt}


def at_tick(tick, tick_shift, offset=0):
    return (tick << tick_shift) + offset


def tick_of(time, tick_shift):
    return time >> tick_shift


# Scene

def scene_disparity(x, y):
    return 2 + ((x // 24) * 5 + (y // 16) * 3) % 13


class Region:
    def __init__(self, x, y, width, height):
        self.x = x
        self.y = y
        self.width = width
        self.height = height

    def pick(self, rng):
        return self.x + rng.randrange(self.width), self.y + rng.randrange(self.height)

    def centre(self):
        return self.x + self.width // 2, self.y + self.height // 2


def right_match(case, region, x, y, match):
    """Right pixel of the scene point seen at left (x, y), or a random one in region."""
    if case.random.random() < match:
        right_x = x + scene_disparity(x, y)
        if right_x < WIDTH:
            return right_x, y
    return region.pick(case.random)


def traffic(case, first, last, clock, region, step=4, sides=(RIGHT, LEFT), left_offset=0,
            match=0.75, jitter=200):
    cycle = first
    while cycle < last:
        left_x, left_y = region.pick(case.random)
        right_x, right_y = right_match(case, region, left_x, left_y, match)
        for side in sides:
            slot = cycle + (left_offset if side == LEFT else 0)
            if slot >= last or not case.free(side, slot):
                continue
            time = case.next_time(side, clock(slot), jitter)
            if side == LEFT:
                case.stream_event(slot, side, left_x, left_y, time)
            else:
                case.stream_event(slot, side, right_x, right_y, time)
        cycle += step


def open_case(case, clock):
    case.time_high(0, RIGHT, clock(0))
    case.time_high(0, LEFT, clock(0))


# Cases

def workload():
    case = Case("workload", 1)
    tick_shift = TICK_SHIFT_RESET
    clock = Clock(0, at_tick(0x12F0, tick_shift), 2.6)
    open_case(case, clock)

    region = Region(112, 80, 72, 48)
    counts = [0, 0]
    cycle = FIRST_EVENT_CYCLE
    while min(counts) < 4000:
        left_x, left_y = region.pick(case.random)
        right_x, right_y = right_match(case, region, left_x, left_y, 0.8)
        for side, x, y in ((RIGHT, right_x, right_y), (LEFT, left_x, left_y)):
            if counts[side] < 4000:
                time = case.next_time(side, clock(cycle), 300)
                counts[side] += case.stream_event(cycle, side, x, y, time)
        cycle += 4
    return case


def latency(name="latency", step=4):
    case = Case(name, 5)
    tick_shift = TICK_SHIFT_RESET
    clock = Clock(0, at_tick(0xA08, tick_shift), 0.8)
    open_case(case, clock)

    region = Region(180, 50, 40, 20)
    traffic(case, FIRST_EVENT_CYCLE, 1240, clock, region, step=step, match=0.85)

    # Isolated left events, alone or behind a right event one or two cycles ahead
    cycle = 1600
    for probe in range(36):
        x, y = region.pick(case.random)
        ahead = probe % 3
        time = case.next_time(LEFT, clock(cycle))
        if ahead:
            far_x, far_y = region.pick(case.random)
            case.event(cycle - ahead, RIGHT, far_x, far_y + 120, case.next_time(RIGHT, time))
        case.event(cycle, LEFT, x, y, time)
        cycle += 200
    return case


def stalls():
    case = Case("stalls", 3)
    tick_shift = TICK_SHIFT_RESET
    clock = Clock(0, at_tick(0x2345, tick_shift), 3.0)
    open_case(case, clock)

    # Right and left four cycles apart, so a word delayed by a stall never swaps order.
    region = Region(200, 150, 64, 40)
    counts = [0, 0]
    cycle = FIRST_EVENT_CYCLE
    while min(counts) < 1500:
        left_x, left_y = region.pick(case.random)
        right_x, right_y = right_match(case, region, left_x, left_y, 0.8)
        for side, slot, x, y in ((RIGHT, cycle, right_x, right_y),
                                 (LEFT, cycle + 4, left_x, left_y)):
            if counts[side] < 1500:
                time = case.next_time(side, clock(slot), 300)
                counts[side] += case.stream_event(slot, side, x, y, time)
        cycle += 8
    return case


def core_reset():
    case = Case("core_reset", 7)
    clock = Clock(0, at_tick(0x4F1, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    region = Region(120, 160, 40, 30)
    x, y = region.centre()
    traffic(case, FIRST_EVENT_CYCLE, 3000, clock, region)

    # Reset in mid-traffic with a ring write of the same tick_shift, so only
    # the reset itself can clear the surfaces
    reset = 3000
    case.command(reset - 2, SEGMENT_MARK)
    case.command(reset, CORE_RESET, 20)
    case.command(reset + 8, SET_TICK_SHIFT, TICK_SHIFT_RESET)
    for side in (RIGHT, LEFT):
        case.time_high(reset + 20, side, case.next_time(side, clock(reset + 20)))
    restart = case.lead_event(reset + 20 + CLEAR_QUIET, LEFT, x, y,
                              case.next_time(LEFT, clock(reset + 20 + CLEAR_QUIET)))
    traffic(case, restart + 4, 8000, clock, region)

    # Reset with a tick_shift change written while it lasts; the left side
    # sends an event word before its first time-high word
    reset = 8000
    case.command(reset - 2, SEGMENT_MARK)
    case.command(reset, CORE_RESET, 20)
    case.command(reset + 8, SET_TICK_SHIFT, 11)
    case.time_high(reset + 20, RIGHT, case.next_time(RIGHT, clock(reset + 20)))
    restart = reset + 20 + CLEAR_QUIET
    case.event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)), checked=False)
    case.time_high(restart + 4, LEFT, case.next_time(LEFT, clock(restart + 4)))
    case.lead_event(restart + 8, LEFT, x + 1, y, case.next_time(LEFT, clock(restart + 8)))
    traffic(case, restart + 12, restart + 2000, clock, region)
    return case


def ring_reset():
    case = Case("ring_reset", 9)
    clock = Clock(0, at_tick(0x1C40, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    region = Region(60, 40, 40, 30)
    x, y = region.centre()

    case.command(120, SET_TICK_SHIFT, 9)
    traffic(case, 120 + CLEAR_QUIET, 5600, clock, region)

    # Ring reset that returns tick_shift to 10 and so clears
    case.command(5700, RING_RESET, 50)
    restart = 5750 + CLEAR_QUIET
    restart = case.lead_event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)))
    traffic(case, restart + 4, 11000, clock, region)

    # Ring reset with tick_shift already 10: the surfaces stay
    case.command(11100, RING_RESET, 50)
    restart = 11150 + CLEAR_QUIET
    restart = case.lead_event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)))
    traffic(case, restart + 4, 15500, clock, region)
    return case


def ring():
    case = Case("ring", 13)
    clock = Clock(0, at_tick(0x3B0, TICK_SHIFT_RESET), 1.5)
    open_case(case, clock)
    region = Region(240, 100, 40, 30)
    x, y = region.centre()

    # Below the range: stored as 7
    case.command(120, SET_TICK_SHIFT, 5)
    traffic(case, 120 + CLEAR_QUIET, 4400, clock, region)

    # Above the range: stored as 12
    case.command(4500, SET_TICK_SHIFT, 13)
    clock.set_rate(4500, 12.0)
    traffic(case, 4500 + CLEAR_QUIET, 8800, clock, region)

    # Equal to the value in use: no clear
    case.command(8900, SET_TICK_SHIFT, 12)
    restart = 8900 + CLEAR_QUIET
    restart = case.lead_event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)))
    traffic(case, restart + 4, 13200, clock, region)

    # A different value: clear
    case.command(13300, SET_TICK_SHIFT, 8)
    clock.set_rate(13300, 3.0)
    restart = 13300 + CLEAR_QUIET
    restart = case.lead_event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)))
    traffic(case, restart + 4, 17600, clock, region)
    return case


def window_pixels(x, y, left_margin, right_margin, rows):
    for v in range(-rows, rows + 1):
        for u in range(-left_margin, right_margin + 1):
            if 0 <= x + u < WIDTH and 0 <= y + v < HEIGHT:
                yield x + u, y + v


def borders():
    case = Case("borders", 17)
    tick_shift = TICK_SHIFT_RESET
    base = 0x7A8
    clock = Clock(0, at_tick(base, tick_shift), 3.4)
    open_case(case, clock)
    rng = case.random

    xs = [0, 1, 2, 3, 30, 31, 32, 33, 63, 64] + list(range(286, 320))
    ys = [0, 1, 2, 237, 238, 239]
    probes = [(x, ys[i % len(ys)]) for i, x in enumerate(xs)]
    order_positions = [(0, 0), (319, 239), (160, 120), (31, 5), (32, 234), (63, 100),
                       (64, 101), (300, 2), (2, 238)]

    # Pass 1: old entries around every probe
    right_pixels = set()
    left_pixels = set()
    for x, y in probes:
        right_pixels.update(p for p in window_pixels(x, y, 3, 18, 3) if rng.random() < 0.35)
        left_pixels.update(p for p in window_pixels(x, y, 3, 3, 3) if rng.random() < 0.35)
    for x, y in order_positions:
        right_pixels.update(p for p in window_pixels(x, y, 3, 18, 3) if rng.random() < 0.1)
        right_pixels.update(p for p in window_pixels(x, y, 2, 17, 0) if rng.random() < 0.5)
        left_pixels.update(p for p in window_pixels(x, y, 3, 3, 3) if rng.random() < 0.3)
    right_pixels = sorted(right_pixels)
    left_pixels = sorted(left_pixels)
    rng.shuffle(right_pixels)
    rng.shuffle(left_pixels)

    cycle = FIRST_EVENT_CYCLE
    while right_pixels or left_pixels:
        for side, pixels in ((RIGHT, right_pixels), (LEFT, left_pixels)):
            if pixels:
                time = case.next_time(side, clock(cycle), 200)
                if case.stream_event(cycle, side, *pixels[-1], time):
                    pixels.pop()
        cycle += 4

    # Pass 2: new right stamps across each probe's window, then the probe
    clock.jump(cycle, at_tick(base + 16, tick_shift))
    cycle = case.sync(cycle, clock(cycle))
    for i, (x, y) in enumerate(probes):
        row = y + (i % 5) - 2
        if not 0 <= row < HEIGHT:
            row = y
        for u in range(-3, 19):
            if 0 <= x + u < WIDTH:
                time = case.next_time(RIGHT, clock(cycle), 100)
                while not case.stream_event(cycle, RIGHT, x + u, row, time):
                    cycle += 4
                if u % 8 == 0 and 0 <= x + u // 8 < WIDTH:
                    left = case.next_time(LEFT, clock(cycle + 2), 100)
                    case.stream_event(cycle + 2, LEFT, x + u // 8, y, left)
                cycle += 4
        left = case.next_time(LEFT, clock(cycle + 2))
        while not case.stream_event(cycle + 2, LEFT, x, y, left):
            cycle += 4
        cycle += 8

    # Pass 3: arrival order around one slot. The right event next to the left
    # one goes to a pixel where the order changes the depth event, tried out on
    # a copy of the model, so a swapped order cannot pass unseen.
    clock.jump(cycle, at_tick(base + 40, tick_shift))
    cycle = case.sync(cycle, clock(cycle)) + 8
    model = UtenaModel()
    fed = 0

    def catch_up():
        nonlocal fed
        items = case.sorted_items()
        for _, side, value in items[fed:]:
            model.item(side, value)
        fed = len(items)

    patterns = [
        [(0, RIGHT), (0, LEFT)],
        [(-1, RIGHT), (0, LEFT)],
        [(-2, RIGHT), (0, LEFT)],
        [(0, LEFT), (1, RIGHT)],
        [(0, LEFT), (2, RIGHT)],
        [(-4, RIGHT), (0, LEFT)],
        [(-4, RIGHT), (-1, RIGHT), (0, LEFT), (3, RIGHT)],
    ]
    for x, y in order_positions:
        candidates = sorted(window_pixels(x, y, 2, 17, 2), key=lambda p: (p[1] != y, rng.random()))
        for pattern in patterns:
            catch_up()
            cycle += 4
            while not all(case.free(side, cycle + offset) for offset, side in pattern):
                cycle += 1
            time = case.next_time(RIGHT, case.next_time(LEFT, clock(cycle)))
            key = min((abs(offset), offset) for offset, side in pattern if side == RIGHT)[1]
            others = iter(candidates[len(candidates) // 2:])
            placed = {}
            for offset, side in pattern:
                if side == RIGHT and offset != key:
                    placed[offset] = next(others)
            for pixel in candidates:
                placed[key] = pixel
                if order_matters(model, pattern, placed, (x, y), time, key):
                    candidates.remove(pixel)
                    break
            else:
                raise PlanError(f"borders: no order-sensitive pixel for ({x}, {y})")
            for offset, side in pattern:
                pixel = placed[offset] if side == RIGHT else (x, y)
                case.event(cycle + offset, side, *pixel, time)
            cycle += 8

        # Own earlier pixels in the window
        time = case.next_time(RIGHT, case.next_time(LEFT, clock(cycle)))
        for u, v in ((-1, 0), (1, 1), (0, 0), (0, 0), (2, -1), (1, 0)):
            if 0 <= x + u < WIDTH and 0 <= y + v < HEIGHT:
                cycle = case.next_free(LEFT, cycle)
                case.event(cycle, LEFT, x + u, y + v, time)
        cycle += 12
    return case


def order_matters(model, pattern, placed, position, time, key):
    words = []
    for offset, side in pattern:
        pixel = placed[offset] if side == RIGHT else position
        words.append((offset, RANK[side], side, event_word(*pixel, time)))
    words.sort()
    results = []
    for swap in (False, True):
        order = [(side, value) for _, _, side, value in words]
        if swap:
            right = next(i for i, word in enumerate(words) if word[0] == key and word[2] == RIGHT)
            left = next(i for i, word in enumerate(words) if word[2] == LEFT)
            order[right], order[left] = order[left], order[right]
        trial = copy.deepcopy(model)
        outputs = [trial.word(side, value) for side, value in order]
        results.append([event for event in outputs if event is not None])
    return results[0] != results[1]


def links():
    case = Case("links", 19)
    tick_shift = TICK_SHIFT_RESET
    clock = Clock(0, at_tick(0x990, tick_shift), 3.0)
    open_case(case, clock)
    region = Region(90, 90, 30, 20)
    traffic(case, FIRST_EVENT_CYCLE, 800, clock, region)

    # Words outside the image
    outside = [(RIGHT, 320, 95), (LEFT, 320, 100), (RIGHT, 511, 100), (LEFT, 100, 240),
               (RIGHT, 100, 240), (LEFT, 400, 245), (RIGHT, 105, 255), (RIGHT, 330, 250),
               (LEFT, 511, 255), (RIGHT, 410, 100)]
    cycle = 800
    for side, x, y in outside:
        cycle = case.next_free(side, cycle)
        case.stream_event(cycle, side, x, y, case.next_time(side, clock(cycle)))
        probe_x, probe_y = x % WIDTH, y % HEIGHT
        if side == RIGHT and region.x <= probe_x < region.x + region.width:
            left = case.next_free(LEFT, cycle + 4)
            case.stream_event(left, LEFT, probe_x - 3, probe_y, case.next_time(LEFT, clock(left)))
        cycle += 6

    # Left link loss with right traffic going on
    down = 1100
    case.command(down, LEFT_LINK_DOWN, 300)
    traffic(case, cycle + 8, 1600, clock, region, sides=(RIGHT,))
    restart = down + 300 + LINK_QUIET
    for cycle in range(restart, restart + 12, 4):
        x, y = region.pick(case.random)
        case.event(cycle, LEFT, x, y, case.next_time(LEFT, clock(cycle)), checked=False)
    case.time_high(restart + 16, LEFT, case.next_time(LEFT, clock(restart + 16)), reserved=0x5A5)
    traffic(case, restart + 20, 1900, clock, region, sides=(LEFT,))
    traffic(case, 1600, 1900, clock, region, left_offset=2)

    # Right link loss; the words before its time-high word sit in later windows
    down = 2002
    case.command(down, RIGHT_LINK_DOWN, 250)
    traffic(case, 1900, 2500, clock, region, sides=(LEFT,))
    restart = down + 250 + LINK_QUIET
    probes = [region.pick(case.random) for _ in range(4)]
    cycle = restart
    for x, y in probes:
        case.event(cycle, RIGHT, min(x + 2, WIDTH - 1), y, case.next_time(RIGHT, clock(cycle)),
                   checked=False)
        cycle += 4
    case.time_high(cycle, RIGHT, case.next_time(RIGHT, clock(cycle)), reserved=0xFFF)
    cycle = max(cycle, 2500) + 4
    for x, y in probes:
        case.stream_event(cycle, LEFT, x, y, case.next_time(LEFT, clock(cycle)))
        cycle += 8
    traffic(case, cycle, 3100, clock, region)

    # Left link loss across a new time-high period
    down = 3200
    case.command(down, LEFT_LINK_DOWN, 400)
    clock.set_rate(down, 25.0)
    traffic(case, 3204, 3700, clock, region, sides=(RIGHT,))
    clock.set_rate(3700, 3.0)
    restart = down + 400 + LINK_QUIET
    case.event(restart, LEFT, *region.centre(), case.next_time(LEFT, clock(restart)), checked=False)
    case.time_high(restart + 4, LEFT, case.next_time(LEFT, clock(restart + 4)))
    traffic(case, restart + 8, 4400, clock, region)
    return case


def random_traffic(seed):
    case = Case(f"random_{seed}", seed)
    tick_shift = TICK_SHIFT_RESET
    clock = Clock(0, at_tick(0x2FE8, tick_shift), 6.8)
    open_case(case, clock)
    rng = case.random

    region = Region(140, 100, 40, 40)
    right_region = Region(140, 100, 55, 40)
    gaps = [3, 3, 4, 4, 4, 5, 5, 6, 7, 8, 10, 12]
    offsets = [0, 0]
    recent_left = deque(maxlen=6)
    counts = [0, 0]
    cycle = [FIRST_EVENT_CYCLE + rng.randrange(4), FIRST_EVENT_CYCLE + rng.randrange(4)]
    while min(counts) < 1500:
        side = LEFT if (cycle[LEFT], 1) < (cycle[RIGHT], 0) else RIGHT
        if counts[side] == 1500:
            side = 1 - side
        slot = case.next_free(side, cycle[side])
        offsets[side] = min(max(offsets[side] + rng.randrange(-150, 151), 0), 10 << tick_shift)
        time = case.next_time(side, clock(slot) + offsets[side], 100)
        if side == LEFT:
            x, y = region.pick(rng)
            recent_left.append((x, y))
        elif recent_left and rng.random() < 0.55:
            x, y = right_match(case, right_region, *rng.choice(recent_left), 1.0)
        else:
            x, y = right_region.pick(rng)
        counts[side] += case.stream_event(slot, side, x, y, time)
        cycle[side] = slot + rng.choice(gaps)
    return case


def time_rules():
    case = Case("time", 23)
    clock = Clock(0, at_tick(0x2A8, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    region = Region(60, 50, 40, 24)
    traffic(case, FIRST_EVENT_CYCLE, 600, clock, region)

    # Right events up to 16 ticks ahead of the left event that gathers them
    cycle = 620
    probe_x, probe_y = 150, 60
    left_time = case.latest[LEFT]
    left_tick = tick_of(left_time, TICK_SHIFT_RESET)
    case.event(case.next_free(RIGHT, cycle), RIGHT, probe_x + 2, probe_y,
               case.next_time(RIGHT, left_time))
    for ahead, u, v in ((15, 4, 1), (16, 6, 0)):
        time = at_tick(left_tick + ahead, TICK_SHIFT_RESET)
        cycle = case.next_free(RIGHT, cycle + 4)
        if time >> 13 != case.high[RIGHT]:
            case.time_high(cycle, RIGHT, time)
            cycle += 4
        case.event(cycle, RIGHT, probe_x + u, probe_y + v, time)
    cycle += 3
    case.event(cycle, LEFT, probe_x, probe_y, left_time)
    case.event(cycle + 4, LEFT, probe_x + 1, probe_y + 1, left_time)
    clock.jump(cycle + 8, at_tick(left_tick + 16, TICK_SHIFT_RESET))
    traffic(case, cycle + 8, 1100, clock, region)

    # Output stall: left events just before it, then right words alone
    stall = 1200
    for offset in range(-28, 0, 4):
        x, y = region.pick(case.random)
        case.stream_event(stall + offset, LEFT, x, y, case.next_time(LEFT, clock(stall + offset)))
    case.command(stall - 1, HOLD_READY, 400)
    traffic(case, stall, stall + 400 + STALL_QUIET, clock, region, sides=(RIGHT,), match=0.0)
    traffic(case, stall + 1000, stall + 1300, clock, region)

    # Quiet period at tick_shift 7: one whole period with time-high words only
    tick_shift = 7
    command = stall + 1400
    case.command(command, SET_TICK_SHIFT, tick_shift)
    period = 0x58
    first = period << 6
    cycle = command + CLEAR_QUIET
    case.time_high(cycle, RIGHT, at_tick(first, tick_shift))
    case.time_high(cycle, LEFT, at_tick(first, tick_shift))

    probe_x, probe_y = 150, 100
    wrap_x, wrap_y = 40, 180
    filler = Region(250, 20, 40, 20)
    right_writes = [(2, probe_x + 9, probe_y), (14, None, None), (26, None, None),
                    (38, None, None), (42, probe_x + 2, probe_y), (43, probe_x + 4, probe_y + 1),
                    (50, probe_x + 7, probe_y - 1), (60, wrap_x + 3, wrap_y)]
    left_writes = [(2, None, None), (14, None, None), (26, None, None), (38, None, None),
                   (42, probe_x - 1, probe_y), (43, probe_x + 1, probe_y),
                   (50, probe_x, probe_y + 1), (60, wrap_x - 1, wrap_y)]
    cycle += 40
    for right, left in zip(right_writes, left_writes):
        for side, (offset, x, y) in ((RIGHT, right), (LEFT, left)):
            if x is None:
                x, y = filler.pick(case.random)
            case.event(cycle, side, x, y, at_tick(first + offset, tick_shift, 2 * offset))
        cycle += 8

    def both_time_high(cycle, tick):
        for side in (RIGHT, LEFT):
            case.time_high(cycle, side, at_tick(tick, tick_shift))

    cycle += 16
    both_time_high(cycle, first + 64)
    cycle += 200
    both_time_high(cycle, first + 128)
    cycle += 1600

    # Ages 136, 96, 95 and 88
    probe_time = at_tick(first + 138, tick_shift)
    case.event(cycle, RIGHT, *filler.pick(case.random), probe_time)
    case.event(cycle + 4, LEFT, probe_x, probe_y, probe_time)
    case.event(cycle + 8, LEFT, probe_x + 1, probe_y, probe_time)

    # Wrap through 256 ticks in steps of one period
    cycle += 200
    both_time_high(cycle, first + 192)
    cycle += 1600
    both_time_high(cycle, first + 256)
    cycle += 1600
    zero = first + 256
    case.event(cycle, RIGHT, wrap_x + 5, wrap_y + 1, at_tick(zero, tick_shift))
    case.event(cycle + 4, LEFT, wrap_x + 1, wrap_y, at_tick(zero, tick_shift, 50))
    cycle += 200
    both_time_high(cycle, first + 320)
    cycle += 1600
    case.event(cycle, RIGHT, *filler.pick(case.random), at_tick(first + 320, tick_shift))
    case.event(cycle + 4, LEFT, wrap_x, wrap_y, at_tick(first + 320, tick_shift, 9))
    case.event(cycle + 8, LEFT, wrap_x + 2, wrap_y + 1, at_tick(first + 321, tick_shift))

    # Step of 112 ticks at tick_shift 9 onto an entry stored at coarse stamp 0
    tick_shift = 9
    command = cycle + 120
    case.command(command, SET_TICK_SHIFT, tick_shift)
    zero = 0x1C << 8
    cycle = command + CLEAR_QUIET
    both_time_high(cycle, zero - 32)
    clock.jump(cycle, at_tick(zero - 32, tick_shift))
    clock.set_rate(cycle, 5.0)
    cycle += 40
    traffic(case, cycle, cycle + 200, clock, region)
    cycle += 200
    both_time_high(cycle, zero - 16)
    clock.jump(cycle, at_tick(zero - 16, tick_shift))
    traffic(case, cycle + 4, cycle + 200, clock, region)
    cycle += 200

    corner_x, corner_y = 200, 150
    both_time_high(cycle, zero)
    cycle += 8
    case.event(cycle, RIGHT, corner_x + 3, corner_y, at_tick(zero, tick_shift, 10))
    case.event(cycle, LEFT, corner_x - 1, corner_y, at_tick(zero, tick_shift, 20))
    case.event(cycle + 4, LEFT, corner_x + 1, corner_y + 1, at_tick(zero, tick_shift, 30))
    cycle += 40
    case.time_high(cycle, RIGHT, at_tick(zero + 112, tick_shift))
    cycle += CLEAR_QUIET
    case.time_high(cycle, LEFT, at_tick(zero + 96, tick_shift))
    case.event(cycle + 4, LEFT, corner_x, corner_y, at_tick(zero + 96, tick_shift, 5))
    case.event(cycle + 8, RIGHT, corner_x + 4, corner_y, at_tick(zero + 112, tick_shift, 5))
    case.event(cycle + 12, LEFT, corner_x + 1, corner_y, at_tick(zero + 96, tick_shift, 40))

    # A left event waits for output room while a right event 98 ticks newer
    # queues behind it. The scrubber time must not move past the waiting event,
    # or its entries 42 ticks old would be cleared before it gathers them.
    queued_x, queued_y = 120, 200
    start = zero + 160
    cycle += 2000
    both_time_high(cycle, start - 48)
    case.event(cycle + 8, RIGHT, queued_x + 3, queued_y, at_tick(start - 40, tick_shift))
    case.event(cycle + 8, LEFT, queued_x - 1, queued_y, at_tick(start - 40, tick_shift))
    cycle += 40
    both_time_high(cycle, start)
    hold = cycle + LARGE_STEP_QUIET
    case.command(hold, HOLD_READY, 600)
    for index in range(8):
        case.event(hold + 4 + 4 * index, LEFT, *filler.pick(case.random),
                   at_tick(start + 1, tick_shift, index))
    case.event(hold + 36, LEFT, queued_x, queued_y, at_tick(start + 2, tick_shift))
    for index, ahead in enumerate((32, 64, 96)):
        case.time_high(hold + 40 + 4 * index, RIGHT, at_tick(start + ahead, tick_shift))
    case.event(hold + 52, RIGHT, queued_x + 5, queued_y, at_tick(start + 100, tick_shift))
    case.skew_exempt.add((hold + 52, RIGHT))
    cycle = hold + 40 + LARGE_STEP_QUIET + 100
    case.time_high(cycle, LEFT, at_tick(start + 96, tick_shift))
    case.event(cycle + 4, LEFT, queued_x + 1, queued_y, at_tick(start + 100, tick_shift, 3))

    # A left event that moves the scrubber time 152 ticks past the last pass.
    # Its window holds a left and a right entry 242 ticks older, in row group
    # 40, which a pass reaches only after about 1,000 cycles. Rule 2 must hold
    # the event until the running pass has cleared them; a gather before that
    # reads them in the newer-than-now band, at age 0.
    tick_shift = 7
    command = cycle + 120
    case.command(command, SET_TICK_SHIFT, tick_shift)
    cycle = command + CLEAR_QUIET
    base = ((max(case.latest) >> tick_shift >> 6) + 1) << 6
    lag_x, lag_y = 150, 200
    both_time_high(cycle, base)
    cycle += 40
    case.event(cycle, RIGHT, lag_x + 1, lag_y, at_tick(base + 10, tick_shift))
    case.event(cycle, LEFT, lag_x - 1, lag_y, at_tick(base + 10, tick_shift))

    # The last pass before the climb starts at base + 100, 90 ticks after them
    cycle += 40
    both_time_high(cycle, base + 64)
    cycle += 40
    case.event(cycle, RIGHT, *filler.pick(case.random), at_tick(base + 100, tick_shift))
    cycle += SCRUB_GAP

    # Steps below 64 ticks up to 92 ticks past that pass, then the event. The
    # right stream ends on a time-high word, so the event keeps the skew bound
    # and is the first head past the limit.
    both_time_high(cycle, base + 128)
    case.event(cycle + 8, RIGHT, *filler.pick(case.random), at_tick(base + 160, tick_shift))
    both_time_high(cycle + 16, base + 192)
    probe = cycle + 24
    case.event(probe, LEFT, lag_x, lag_y, at_tick(base + 252, tick_shift))
    case.lag_exempt.add((probe, LEFT))

    # After the wait the same window again, then ordinary traffic
    cycle = probe + CLEAR_QUIET
    case.event(cycle, RIGHT, lag_x + 3, lag_y, at_tick(base + 253, tick_shift))
    case.event(cycle + 4, LEFT, lag_x + 1, lag_y, at_tick(base + 253, tick_shift, 7))
    cycle += 40
    clock = Clock(cycle, at_tick(base + 256, tick_shift), 3.0)
    cycle = case.sync(cycle, clock(cycle)) + 8
    traffic(case, cycle, cycle + 1500, clock, Region(130, 185, 40, 30))
    return case


def scrub():
    case = Case("scrub", 29)
    clock = Clock(0, at_tick(0x1D8, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    tick_shift = 7
    case.command(120, SET_TICK_SHIFT, tick_shift)
    cycle = 120 + CLEAR_QUIET

    def both_time_high(cycle, tick):
        for side in (RIGHT, LEFT):
            case.time_high(cycle, side, at_tick(tick, tick_shift))

    # Entries in every macro of every bank, at addresses 85 and 170, which
    # between them hold each address bit at 0 and at 1
    first = 0x3F << 6
    both_time_high(cycle, first)
    cycle += 40
    rows = [5 * (address // 5) + bank for address in (85, 170) for bank in range(5)]
    for y in rows:
        for word in (0, 1):
            for side, column in ((RIGHT, 20), (LEFT, 8)):
                case.event(cycle, side, 32 * word + column, y, at_tick(first + 1, tick_shift, y))
            cycle += 4

    # Time wraps in steps of one period, so only the scrubber can clear them
    for step in range(1, 5):
        cycle += SCRUB_GAP
        both_time_high(cycle, first + 64 * step)
    cycle += SCRUB_GAP
    for y in rows:
        for word in (0, 1):
            case.event(cycle, LEFT, 32 * word + 9, y, at_tick(first + 258, tick_shift, y))
            cycle += 4

    # A core reset while the same addresses hold young entries on both sides
    for y in rows:
        for word in (0, 1):
            case.event(cycle, RIGHT, 32 * word + 20, y, at_tick(first + 258, tick_shift, 200 + y))
            cycle += 4
    reset = cycle + 200
    case.command(reset - 2, SEGMENT_MARK)
    case.command(reset, CORE_RESET, 20)
    both_time_high(reset + 20, first + 256)
    cycle = reset + 20 + CLEAR_QUIET
    for y in rows:
        for word in (0, 1):
            case.event(cycle, LEFT, 32 * word + 10, y, at_tick(first + 259, tick_shift, y))
            cycle += 4

    # The right stream stays in an old period while the left one moves on.
    # Rule 1 counts from the scrubber time, never from a quiet stream's time.
    start = first + 320
    probe = Region(200, 100, 6, 3)
    cycle += SCRUB_GAP
    both_time_high(cycle, start)
    cycle += 40
    for index in range(6):
        case.event(cycle, LEFT, *probe.pick(case.random), at_tick(start + 30, tick_shift, index))
        cycle += 4
    cycle += SCRUB_GAP
    case.time_high(cycle, LEFT, at_tick(start + 64, tick_shift))
    cycle += 40
    for index in range(6):
        case.event(cycle, LEFT, *probe.pick(case.random), at_tick(start + 79, tick_shift, index))
        cycle += 4
    cycle += SCRUB_GAP
    case.time_high(cycle, LEFT, at_tick(start + 128, tick_shift))
    case.time_high(cycle + 8, RIGHT, at_tick(start + 128, tick_shift))
    cycle += 40
    for index in range(6):
        case.event(cycle, LEFT, *probe.pick(case.random), at_tick(start + 133, tick_shift, index))
        cycle += 4

    # Traffic with time running at 33 cycles a tick, nearly as fast as the
    # planning rules allow. Words come every five cycles per side, because a pair
    # whose second event moves the scrubber time takes two slots, which ticks
    # this short make common.
    cycle += SCRUB_GAP
    clock = Clock(cycle, at_tick(start + 134, tick_shift), 3.9)
    cycle = case.sync(cycle, clock(cycle)) + 8
    region = Region(150, 60, 60, 40)
    traffic(case, cycle, cycle + SCRUB_TRAFFIC_CYCLES, clock, region, step=5, left_offset=2,
            match=0.8, jitter=100)
    cycle += SCRUB_TRAFFIC_CYCLES

    # Shift mode in the quiet gap, then traffic over the same region. The time
    # barely moves, so the entries from before the gap still count. The bench
    # keeps scan_en high for a while after the time-high words behind the gap.
    clock.set_rate(cycle, 0.05)
    cycle += SHIFT_GAP
    for side in (RIGHT, LEFT):
        case.time_high(cycle, side, case.next_time(side, clock(cycle)))
    cycle += SHIFT_HOLD
    traffic(case, cycle, cycle + 1500, clock, region, match=0.8, jitter=20)
    cycle += 1500

    # Time-high words alone at tick_shift 12, two ticks apart, 300 ticks in all.
    # They pass rule 2 on time only while scrub passes run back to back and end.
    tick_shift = 12
    cycle += COMMAND_SETTLE
    case.command(cycle, SET_TICK_SHIFT, tick_shift)
    cycle += CLEAR_QUIET
    tick = (max(case.latest) >> tick_shift) + 2
    for index in range(PACE_STEPS):
        both_time_high(cycle, tick + 2 * index)
        cycle += PACE_CYCLES
    return case


def scan_reset():
    """Shift mode in a quiet gap, ended inside resets of both domains.

    The bench raises scan_en and test_mode in the gap and lowers them
    SHIFT_OVERLAP cycles after the gap's end, where a ring reset and a core
    reset have started. In a netlist the shift scrambles every flop of both
    domains, so only the resets can bring the block back; both last well past
    the end of the shift, and the ring reset ends after the core reset.
    """
    case = Case("scan_reset", 31)
    clock = Clock(0, at_tick(0x2C6, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    region = Region(180, 120, 40, 30)
    x, y = region.centre()
    traffic(case, FIRST_EVENT_CYCLE, 4000, clock, region)

    # The gap ends at the mark; the resets start two cycles later
    reset = 4000 + SHIFT_GAP
    case.command(reset - 2, SEGMENT_MARK)
    case.command(reset, RING_RESET, SCAN_RING_RESET)
    case.command(reset + 1, CORE_RESET, SCAN_CORE_RESET)
    core_end = reset + 1 + SCAN_CORE_RESET
    for side in (RIGHT, LEFT):
        case.time_high(core_end, side, case.next_time(side, clock(core_end)))
    restart = reset + SCAN_RING_RESET + CLEAR_QUIET
    restart = case.lead_event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)))
    traffic(case, restart + 4, restart + 4000, clock, region)
    return case


def core_reset_short():
    """Core resets alone of 1 to 6 cycles, with no ring frame during them.

    The resets lie RESET_BLOCK cycles apart, 339.4 ring_clk periods, so each
    one falls at another point of the ring_clk period, and a pulse this short
    can fall between two ring_clk samples of the core's state. Each is
    followed by traffic whose depth events must come out.
    """
    case = Case("core_reset_short", 37)
    clock = Clock(0, at_tick(0x5A3, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    region = Region(100, 120, 40, 30)
    x, y = region.centre()
    traffic(case, FIRST_EVENT_CYCLE, 600, clock, region)

    cycle = 800
    for index in range(SHORT_RESETS):
        length = 1 + index % 6
        case.command(cycle, CORE_RESET_ALONE, length)
        for side in (RIGHT, LEFT):
            case.time_high(cycle + length, side, case.next_time(side, clock(cycle + length)))
        restart = cycle + length + CLEAR_QUIET
        restart = case.lead_event(restart, LEFT, x, y, case.next_time(LEFT, clock(restart)))
        traffic(case, restart + 4, restart + 400, clock, region)
        cycle += RESET_BLOCK
    return case


def scan_gap():
    """scan_en with test_mode low in one of two quiet gaps.

    The bench raises scan_en in the first gap long enough for its
    +shift_cycles, so a run with 500 takes the first gap and one with 3,500
    the second. In the first the engine is idle, and the words behind the gap
    are events of the same time-high period, shown while scan_en is still
    high. In the second an output stall holds depth events in the output FIFO
    and words in both intake FIFOs across the gap, and ends after it. The
    whole case lies in one tick, so S never moves after the first word and no
    scrub pass runs into a gap, where scan_en would cut its SRAM accesses.
    """
    case = Case("scan_gap", 41)
    clock = Clock(0, at_tick(0x7E4, TICK_SHIFT_RESET, 16), 0.05)
    open_case(case, clock)
    region = Region(200, 60, 30, 20)
    traffic(case, FIRST_EVENT_CYCLE, 800, clock, region, jitter=20)

    # Idle gap, then one event a side while scan_en is still high. The right
    # one lies outside the left one's window, so their order is free.
    cycle = 800 + SCAN_GAP_SHORT
    x, y = region.centre()
    case.event(cycle, RIGHT, x + 4, y + 6, case.next_time(RIGHT, clock(cycle), 20))
    case.event(cycle, LEFT, x, y, case.next_time(LEFT, clock(cycle), 20))
    cycle += SHIFT_HOLD
    traffic(case, cycle, cycle + 600, clock, region, jitter=20)
    cycle += 800

    # Output stall over the second gap
    stall = cycle
    case.command(stall, HOLD_READY, SCAN_GAP_LONG + SHIFT_HOLD + 300)
    traffic(case, stall + 4, stall + 52, clock, region, jitter=20)
    cycle = stall + 48 + SCAN_GAP_LONG
    for side, u, v in ((RIGHT, 4, 6), (LEFT, 0, 0)):
        case.event(cycle, side, x + u, y + v, case.next_time(side, clock(cycle), 20))
        case.hold_exempt.add((cycle, side))
    cycle = stall + SCAN_GAP_LONG + SHIFT_HOLD + 300 + STALL_QUIET
    traffic(case, cycle, cycle + 600, clock, region, jitter=20)
    return case


def time_gap():
    """Both links silent for more than 2^31 us, at tick_shift 7 and 12.

    Each sensor's first time-high word after the outage lies OUTAGE us after
    its last one, which a signed 32-bit difference reads as about 2^31 us
    back. At these two tick_shift values the outage is 30 and 56 ticks past a
    whole number of 256 ticks, so the old entries' coarse stamps would read
    young. The second outage wraps the timestamp. Last, an outage of 2^30 us
    at tick_shift 9, a plain rule 1 step.
    """
    case = Case("time_gap", 43)
    clock = Clock(0, at_tick(0x3C1, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    region = Region(150, 110, 12, 6)
    cycle = 120
    for tick_shift, outage in ((7, OUTAGE), (12, OUTAGE), (9, 1 << 30)):
        case.command(cycle, SET_TICK_SHIFT, tick_shift)
        cycle += CLEAR_QUIET
        clock.jump(cycle, max(case.latest))
        cycle = case.sync(cycle, clock(cycle)) + 8
        traffic(case, cycle, cycle + 400, clock, region, jitter=20)
        cycle += 400 + COMMAND_SETTLE

        case.command(cycle, RIGHT_LINK_DOWN, LINK_OUTAGE)
        case.command(cycle + 1, LEFT_LINK_DOWN, LINK_OUTAGE)
        cycle += 1 + LINK_OUTAGE + LINK_QUIET

        # A time that passes 2^32 starts the sides' planning time afresh
        for side in (RIGHT, LEFT):
            time = (case.high[side] << 13) + outage
            if time >= 1 << 32:
                time -= 1 << 32
                case.latest[side] = 0
            case.time_high(cycle, side, time)
            cycle += CLEAR_QUIET
        clock = Clock(cycle, max(case.latest), 3.0)
        cycle = case.sync(cycle, clock(cycle)) + 8
        traffic(case, cycle, cycle + 400, clock, region, jitter=20)
        cycle += 400 + COMMAND_SETTLE
    return case


def rule_wait():
    """A rule 2 wait must last until a pass started at the present S has ended.

    Entries at tick T0 in every row group, then time-high words 64 ticks
    apart up to T0 + 256, RULE_WAIT_STEP cycles apart, which is less than a
    pass. The words at T0 + 192 and T0 + 256 wait at the head. Then events at
    T0 + 313 beside the old entries, which are 313 ticks old and read 0.
    """
    case = Case("rule_wait", 47)
    clock = Clock(0, at_tick(0x2B7, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    tick_shift = 7
    case.command(120, SET_TICK_SHIFT, tick_shift)
    cycle = 120 + CLEAR_QUIET
    base = ((max(case.latest) >> tick_shift >> 6) + 1) << 6

    def both_time_high(cycle, tick):
        for side in (RIGHT, LEFT):
            case.time_high(cycle, side, at_tick(tick, tick_shift))

    # One left and one right entry in each of the 48 row groups, in every bank
    # and word column
    both_time_high(cycle, base)
    cycle += 40
    positions = []
    for group in range(HEIGHT // 5):
        x, y = 32 * (3 * group % 10) + 12, 5 * group + group % 5
        positions.append((x, y))
        case.event(cycle, RIGHT, x + 3, y, at_tick(base, tick_shift, group))
        case.event(cycle, LEFT, x, y, at_tick(base, tick_shift, group))
        cycle += 4

    cycle += 40
    for step in range(1, 5):
        both_time_high(cycle, base + 64 * step)
        if step > 1:
            case.wait_exempt.update({(cycle, RIGHT), (cycle, LEFT)})
        cycle += RULE_WAIT_STEP

    # A right event on each probe's own pixel first, so a correct window costs 0
    cycle += RULE_WAIT_QUIET
    for index, (x, y) in enumerate(positions):
        time = at_tick(base + 313, tick_shift, index)
        case.event(cycle, RIGHT, x + 1, y, time)
        case.event(cycle, LEFT, x + 1, y, time)
        cycle += 4
    return case


def pair_race():
    """A left and a right event taken in one cycle, far apart in time.

    With S = P_done and no pass running, a right event AHEAD ticks past S and
    a left event BEHIND ticks before S arrive in the same cycle. Once the right
    one has moved S, the left one lies 112 or more ticks behind it, a rule 1
    step that clears both surfaces. A left event 128 ticks past the right one
    then gathers a window over the first left pixel, which must read empty.
    That pixel lies at address 0 of macro 0, the first word of a pass, so a
    pass started by the right event would read it just before the left update
    and drop its write-back. Were the two taken in one slot, the old entry
    would read in the newer-than-now band in the first pair and at age 22 in
    the second.
    """
    case = Case("pair_race", 53)
    clock = Clock(0, at_tick(0x1F8, TICK_SHIFT_RESET), 3.0)
    open_case(case, clock)
    tick_shift = 7
    case.command(120, SET_TICK_SHIFT, tick_shift)
    cycle = 120 + CLEAR_QUIET
    base = ((max(case.latest) >> tick_shift >> 6) + 1) << 6

    for ahead, behind, (x, y), right_pixel in RACE_PAIRS:
        for side in (RIGHT, LEFT):
            case.time_high(cycle, side, at_tick(base, tick_shift))
        cycle += CLEAR_QUIET

        # The right stream climbs alone to base + 128, with a pass after each step
        for step in (64, 128):
            case.time_high(cycle, RIGHT, at_tick(base + step, tick_shift))
            cycle += SCRUB_GAP

        # The pair, then a left event as far past the right one as rule 2 allows
        right_tick = base + 128 + ahead
        case.event(cycle, RIGHT, *right_pixel, at_tick(right_tick, tick_shift))
        case.event(cycle, LEFT, x, y, at_tick(base + 128 - behind, tick_shift))
        case.skew_exempt.update({(cycle, RIGHT), (cycle, LEFT)})
        late_tick = right_tick + PASS_LAG_LIMIT
        case.time_high(cycle + 20, LEFT, at_tick(late_tick >> 6 << 6, tick_shift))
        case.event(cycle + 30, LEFT, x + 1, y, at_tick(late_tick, tick_shift))
        case.clear_exempt.update({(cycle + 20, LEFT), (cycle + 30, LEFT)})
        cycle += 30 + CLEAR_QUIET
        base += 512
    return case


# latency_slow has its warm-up traffic at one event per 8 cycles, which a build
# at DISP_PER_CYCLE 2 sustains.
CASES = [workload, latency, stalls, core_reset, ring_reset, ring, borders, time_rules, links,
         lambda: random_traffic(1), lambda: latency("latency_slow", 8), scrub, scan_reset,
         core_reset_short, scan_gap, time_gap, rule_wait, pair_race]


def build(case):
    items = case.sorted_items()
    problems = check_plan(items, **case.exemptions())
    if problems:
        shown = "\n  ".join(problems[:20])
        raise PlanError(f"{case.name}: {len(problems)} planning problems\n  {shown}")
    return items, expected_lines(items)


def write_case(name, items, lines, folder):
    stim = format_stim(items)
    expect = format_expect(lines)
    if parse_stim(stim) != items or parse_expect(expect) != lines:
        raise PlanError(f"{name}: case files do not read back")
    (folder / f"{name}.stim").write_text(stim)
    (folder / f"{name}.expect").write_text(expect)


def summary(name, items, lines):
    words = sum(side != COMMAND for _, side, _ in items)
    commands = len(items) - words
    events = sum(line != SEGMENT for line in lines)
    segments = lines.count(SEGMENT) + 1
    return (f"{name:<16} {items[-1][0] + 1:6d} cycles {words:6d} words {commands:2d} commands "
            f"{events:5d} depth events {segments} segment{'s' if segments > 1 else ''}")


def main(arguments):
    folder = Path(arguments[0]) if arguments else CASE_DIR
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        case = make()
        items, lines = build(case)
        write_case(case.name, items, lines, folder)
        print(summary(case.name, items, lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
