"""Reference model of the Utena-SPM depth events, word by word in merged arrival order."""

import sys

# Image and window
WIDTH = 320
HEIGHT = 240
DISPARITIES = 16
WINDOW_RADIUS = 2

# Time
TICK_SHIFT_RESET = 10
TICK_SHIFT_MIN = 7
TICK_SHIFT_MAX = 12
NEWER_BAND = 16
DECAY_ZERO_AGE = 96
STALE_AGE = 112
TIME_BITS = 32
TIME_HIGH_SHIFT = 13

# Stimulus sides and command codes
LEFT = 0
RIGHT = 1
COMMAND = 2

SET_TICK_SHIFT = 0x01
LEFT_LINK_DOWN = 0x02
RIGHT_LINK_DOWN = 0x03
CORE_RESET = 0x04
RING_RESET = 0x05
HOLD_READY = 0x06
SEGMENT_MARK = 0x07
CORE_RESET_ALONE = 0x08

SEGMENT = "SEGMENT"


# Word fields

def event_word(x, y, time, polarity=0):
    if not (0 <= x < 512 and 0 <= y < 256):
        raise ValueError(f"event position ({x}, {y}) does not fit the word")
    return (x << 22) | (y << 14) | ((polarity & 1) << 13) | (time & 0x1FFF)


def time_high_word(time, reserved=0):
    return (1 << 31) | ((reserved & 0xFFF) << 19) | ((time >> TIME_HIGH_SHIFT) & 0x7FFFF)


def command_word(code, argument=0):
    if not 0 <= argument < (1 << 24):
        raise ValueError(f"command argument {argument} does not fit 24 bits")
    return (code << 24) | argument


def is_time_high(value):
    return bool(value >> 31)


def decode_event(value):
    return (value >> 22) & 0x1FF, (value >> 14) & 0xFF, value & 0x1FFF


def pack_depth_event(x, y, disparity, cost, time):
    return (x << 55) | (y << 47) | (disparity << 39) | (cost << 26) | (time & 0x3FFFFFF)


def unpack_depth_event(event):
    return {
        "x": event >> 55,
        "y": (event >> 47) & 0xFF,
        "disparity": (event >> 39) & 0xFF,
        "cost": (event >> 26) & 0x1FFF,
        "time": event & 0x3FFFFFF,
    }


# Time arithmetic
# The design compares tick-aligned timestamps as signed 32-bit differences, so
# tick counts wrap at 2^(32 - tick_shift) and a step of more than 2^31 us reads
# as a step back.

def tick_difference(a, b, tick_shift):
    bits = TIME_BITS - tick_shift
    half = 1 << (bits - 1)
    return ((a - b + half) % (1 << bits)) - half


def decay(age):
    if age >= DECAY_ZERO_AGE:
        return 0
    return 255 - (85 * age) // 32


def surface_value(stored, now):
    if stored == 0:
        return 0
    age = (now - stored) % 256
    if age >= 256 - NEWER_BAND:
        age = 0
    return decay(age)


# Cost, minimum and fit

def window_costs(left_values, right_values):
    costs = []
    for z in range(DISPARITIES):
        total = 0
        for left_row, right_row in zip(left_values, right_values):
            for u, left in enumerate(left_row):
                total += abs(left - right_row[u + z])
        costs.append(total)
    return costs


def fit_disparity(costs):
    best = min(range(DISPARITIES), key=lambda z: (costs[z], z))
    fraction = 0
    if 0 < best < DISPARITIES - 1:
        a = costs[best - 1] - costs[best]
        b = costs[best + 1] - costs[best]
        numerator = 8 * (a - b)
        fraction = abs(numerator) // (a + b)
        if numerator < 0:
            fraction = -fraction
    return best, fraction, costs[best]


class UtenaModel:
    """Both time surfaces, the time-high state of both intakes and the settings."""

    def __init__(self):
        self.tick_shift = TICK_SHIFT_RESET
        self.surfaces = ({}, {})
        self.time_high = [None, None]
        self.scrubber_time = None
        self.head_tick = None
        self.clear_count = 0
        self.drop_count = 0

    def clear_surfaces(self):
        for surface in self.surfaces:
            surface.clear()
        self.scrubber_time = None
        self.clear_count += 1

    def tick(self, time):
        return (time % (1 << TIME_BITS)) >> self.tick_shift

    def tick_difference(self, a, b):
        return tick_difference(a, b, self.tick_shift)

    def coarse(self, time):
        return (time >> self.tick_shift) & 0xFF

    # Head of the merged order
    # A head 112 ticks or more behind S clears like one 112 ticks ahead. Traffic
    # within the skew bound is never that far behind, so only a step of more
    # than 2^31 us, which reads as a step back, gets there.

    def reach_head(self, tick):
        self.head_tick = tick
        if self.scrubber_time is None:
            self.scrubber_time = tick
            return
        step = self.tick_difference(tick, self.scrubber_time)
        if abs(step) >= STALE_AGE:
            self.clear_surfaces()
            self.scrubber_time = tick
        elif step > 0:
            self.scrubber_time = tick

    # Each entry keeps its full tick count next to the stored byte. An entry
    # that is STALE_AGE ticks older than the gathering event reads as empty,
    # which is what the scrubber guarantees in the design; the byte alone
    # would wrap to a young age after 256 ticks.
    def read(self, side, x, y, now, now_tick):
        if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
            return 0
        entry = self.surfaces[side].get((x, y))
        if entry is None:
            return 0
        stored, tick = entry
        if self.tick_difference(now_tick, tick) >= STALE_AGE:
            return 0
        return surface_value(stored, now)

    def gather(self, x, y, now, now_tick):
        left_values = []
        right_values = []
        for v in range(-WINDOW_RADIUS, WINDOW_RADIUS + 1):
            left_values.append([self.read(LEFT, x + u, y + v, now, now_tick)
                                for u in range(-WINDOW_RADIUS, WINDOW_RADIUS + 1)])
            right_values.append([self.read(RIGHT, x + u, y + v, now, now_tick)
                                 for u in range(-WINDOW_RADIUS, WINDOW_RADIUS + DISPARITIES)])

        # Own pixel at age 0
        left_values[WINDOW_RADIUS][WINDOW_RADIUS] = 255
        return left_values, right_values

    def word(self, side, value):
        """Take one PHY word; return the depth event of a left event, else None."""
        self.head_tick = None
        if is_time_high(value):
            self.time_high[side] = value & 0x7FFFF
            self.reach_head(self.tick(self.time_high[side] << TIME_HIGH_SHIFT))
            return None

        x, y, low = decode_event(value)
        if self.time_high[side] is None or x >= WIDTH or y >= HEIGHT:
            self.drop_count = min(self.drop_count + 1, 255)
            return None

        time = (self.time_high[side] << TIME_HIGH_SHIFT) | low
        tick = self.tick(time)
        self.reach_head(tick)
        now = self.coarse(time)
        entry = (now or 1, tick)
        if side == RIGHT:
            self.surfaces[RIGHT][(x, y)] = entry
            return None

        left_values, right_values = self.gather(x, y, now, tick)
        costs = window_costs(left_values, right_values)
        best, fraction, cost = fit_disparity(costs)
        self.surfaces[LEFT][(x, y)] = entry
        return pack_depth_event(x, y, 16 * best + fraction, cost, time)

    def set_tick_shift(self, value):
        value = min(max(value, TICK_SHIFT_MIN), TICK_SHIFT_MAX)
        if value != self.tick_shift:
            self.tick_shift = value
            self.clear_surfaces()

    def command(self, code, argument):
        """Apply one command; return SEGMENT for a segment mark, else None."""
        if code == SET_TICK_SHIFT:
            self.set_tick_shift(argument & 0xFF)
        elif code == LEFT_LINK_DOWN:
            self.time_high[LEFT] = None
        elif code == RIGHT_LINK_DOWN:
            self.time_high[RIGHT] = None
        elif code in (CORE_RESET, CORE_RESET_ALONE):
            self.clear_surfaces()
            self.time_high = [None, None]
            self.drop_count = 0
        elif code == RING_RESET:
            self.set_tick_shift(TICK_SHIFT_RESET)
        elif code == SEGMENT_MARK:
            return SEGMENT
        elif code != HOLD_READY:
            raise ValueError(f"unknown command code {code:#x}")
        return None

    def item(self, side, value):
        if side == COMMAND:
            return self.command(value >> 24, value & 0xFFFFFF)
        return self.word(side, value)


def expected_lines(items):
    model = UtenaModel()
    lines = []
    for _, side, value in items:
        result = model.item(side, value)
        if result is not None:
            lines.append(result)
    return lines


# Case files

def format_stim(items):
    return "".join(f"{cycle:06x} {side:x} {value:08x}\n" for cycle, side, value in items)


def format_expect(lines):
    return "".join(line + "\n" if line == SEGMENT else f"{line:016x}\n" for line in lines)


def parse_stim(text):
    items = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"stim line {number}: expected three fields, got {line!r}")
        cycle, side, value = (int(field, 16) for field in fields)
        if side not in (LEFT, RIGHT, COMMAND) or value >= 1 << 32:
            raise ValueError(f"stim line {number}: bad side or value in {line!r}")
        items.append((cycle, side, value))
    return items


def parse_expect(text):
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line == SEGMENT:
            lines.append(SEGMENT)
        elif len(line) == 16:
            lines.append(int(line, 16))
        else:
            raise ValueError(f"expect line {number}: not a depth event: {line!r}")
    return lines


def main(arguments):
    if len(arguments) != 1:
        print("usage: utena_model.py CASE.stim", file=sys.stderr)
        return 2
    with open(arguments[0]) as stim:
        items = parse_stim(stim.read())
    sys.stdout.write(format_expect(expected_lines(items)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
