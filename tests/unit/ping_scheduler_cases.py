#!/usr/bin/env python3
"""Ping scheduler unit cases: stimulus and expected records from a reference of the ownership rules"""

import os
import random
import sys

TIME_MASK = (1 << 30) - 1
LAGS = 128
CHANNELS = 8
CODES = 4

# Stimulus actions, kind in [63:60]
END, WAIT, PING, DEPTH, CONFIG, ENABLE, BLOCK, MAGNITUDE, DRAIN, GAPS, RESET = range(11)

# Expected list tags, in [67:64]
TAG_RECORD, TAG_LAST, TAG_END = 0x0, 0x1, 0xF

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "unit_ping_scheduler")


# Situations that each case is meant to reach, counted by the reference
COVERAGE = ["close_before_first", "close_at_lag_0", "close_at_lag_127", "close_inside",
            "peak_in_last_128", "end_cut_by_newer", "empty_window", "contested_lag", "tie_on_transmit",
            "peak_field_tie", "ping_waited", "open_window_depth_event", "code_cleared"]


def signed_difference(a, b):
    value = (a - b) & TIME_MASK
    return value - (1 << 30) if value >> 29 else value


def block_time(index):
    """First lag time t0 of boundary number index, channels interleaved 16 samples apart."""
    return 128 * (index // CHANNELS) + 16 * (index % CHANNELS)


def block_magnitudes(seed, code):
    """Squared magnitudes of one pass, drawn as the testbench draws them: a 32-bit xorshift from the
    block's seed gives mostly small values, some of any size below 2^31, and some whose record field
    ties at 0x10000."""
    state = (seed << 4 | code << 2 | 1) ^ 0x9E3779B9
    values = []
    for _ in range(LAGS):
        state ^= state << 13 & 0xFFFFFFFF
        state ^= state >> 17
        state ^= state << 5 & 0xFFFFFFFF
        draw = state & 15
        if draw < 2:
            values.append(0x10000 << 3 | state >> 4 & 7)
        elif draw < 4:
            values.append(state >> 1)
        else:
            values.append(state >> 12)
    return values


class Slot:
    def __init__(self, order, transmit, lead, length, delays):
        self.order = order
        self.transmit = transmit
        self.base = (transmit - lead) & TIME_MASK
        self.length = length
        self.delays = list(delays)
        self.closed = [False] * CHANNELS

    def start(self, channel):
        return (self.base + self.delays[channel]) & TIME_MASK

    def end(self, channel):
        return (self.start(channel) + self.length) & TIME_MASK


class Reference:
    """The scheduler as the specification describes it, one block at a time."""

    def __init__(self):
        self.enable = 0
        self.lead = [0] * CODES
        self.length = [0] * CODES
        self.delays = [0] * CHANNELS
        self.slots = [[None, None] for _ in range(CODES)]
        self.peaks = [[None] * CHANNELS for _ in range(CODES)]
        self.waiting = []
        self.order = 0
        self.discards = 0
        self.records = []
        self.coverage = {name: 0 for name in COVERAGE}

    def reset(self):
        """A core reset clears everything but the records already written and the counts."""
        records, discards, coverage = self.records, self.discards, self.coverage
        self.__init__()
        self.records, self.discards, self.coverage = records, discards, coverage

    def ping(self, data):
        """A ping behind a waiting one waits too; the waiting one is looked at again at a block start."""
        self.waiting.append(data)
        if len(self.waiting) == 1:
            self.take_pings()

    def take_pings(self):
        while self.waiting:
            data = self.waiting[0]
            code = data >> 30
            if not self.enable >> code & 1:
                self.discards += 1
                self.waiting.pop(0)
                continue
            free = [s for s in range(2) if self.slots[code][s] is None]
            if not free:
                self.coverage["ping_waited"] += 1
                return
            self.order += 1
            self.slots[code][free[0]] = Slot(self.order, data & TIME_MASK, self.lead[code], self.length[code],
                                             self.delays)
            self.waiting.pop(0)

    def depth(self, data):
        channel = data >> 29 & 7
        if any(slot is not None and not slot.closed[channel] for code in self.slots for slot in code):
            self.coverage["open_window_depth_event"] += 1
        self.delays[channel] = data & 0xFFFFF

    def slot_valid(self):
        return sum(1 << (2 * k + s) for k in range(CODES) for s in range(2) if self.slots[k][s] is not None)

    def close(self, code, channel, records, first):
        peak = self.peaks[code][channel]
        if peak is not None:
            records.append((1, code, channel, peak[1], peak[0]))
            if 0 <= signed_difference(peak[1], first) < LAGS:
                self.coverage["peak_in_last_128"] += 1
        self.peaks[code][channel] = None

    def block(self, channel, first, codes, magnitudes):
        for code in range(CODES):
            if not codes >> code & 1:
                if self.slots[code] != [None, None]:
                    self.coverage["code_cleared"] += 1
                self.slots[code] = [None, None]
                self.peaks[code] = [None] * CHANNELS

        # Snapshot: bounds relative to t0, the effective end, and the closes
        windows = []
        for code in range(CODES):
            if not codes >> code & 1:
                continue
            for slot in self.slots[code]:
                if slot is None or slot.closed[channel]:
                    continue
                end = slot.end(channel)
                for other in self.slots[code]:
                    if other is not None and other.order > slot.order:
                        if signed_difference(other.start(channel), end) < 0:
                            end = other.start(channel)
                            self.coverage["end_cut_by_newer"] += 1
                low = signed_difference(slot.start(channel), first)
                high = signed_difference(end, first)
                closing = high <= LAGS
                if closing:
                    slot.closed[channel] = True
                    if high <= 0:
                        self.coverage["close_before_first"] += 1
                    elif high == 1:
                        self.coverage["close_at_lag_0"] += 1
                    elif high == LAGS:
                        self.coverage["close_at_lag_127"] += 1
                    else:
                        self.coverage["close_inside"] += 1
                if signed_difference(end, slot.start(channel)) <= 0:
                    self.coverage["empty_window"] += 1
                windows.append({"code": code, "slot": slot, "low": low, "high": high, "close": closing})
        for code in range(CODES):
            for s in range(2):
                slot = self.slots[code][s]
                if slot is not None and all(slot.closed):
                    self.slots[code][s] = None
        self.take_pings()

        # Owners: the later transmit time, then the lower code
        owners = []
        for x in range(LAGS):
            best = None
            for window in windows:
                if window["low"] <= x < window["high"]:
                    if best is None:
                        best = window
                        continue
                    self.coverage["contested_lag"] += 1
                    order = signed_difference(window["slot"].transmit, best["slot"].transmit)
                    if order == 0:
                        self.coverage["tie_on_transmit"] += 1
                    if order > 0 or (order == 0 and window["code"] < best["code"]):
                        best = window
            owners.append(best)

        records = []
        for code in range(CODES):
            if not codes >> code & 1:
                continue
            mine = sorted((w for w in windows if w["code"] == code), key=lambda w: w["slot"].order)
            for window in mine:
                if window["close"] and window["high"] <= 0:
                    self.close(code, channel, records, first)
            for x in range(LAGS):
                owner = owners[x]
                if owner is not None and owner["code"] == code:
                    field = magnitudes[code][x] >> 3
                    time = (first + x) & TIME_MASK
                    records.append((0, code, channel, time, field))
                    peak = self.peaks[code][channel]
                    if peak is not None and field == peak[0]:
                        self.coverage["peak_field_tie"] += 1
                    if peak is None or field > peak[0]:
                        self.peaks[code][channel] = (field, time)
                for window in mine:
                    if window["close"] and window["high"] == x + 1:
                        self.close(code, channel, records, first)
        for position, fields in enumerate(records):
            self.records.append((TAG_LAST if position == len(records) - 1 else TAG_RECORD, fields))


class Case:
    """Writes the stimulus of one case and follows it with the reference."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.words = []
        self.reference = Reference()
        self.next_block = 0
        self.blocks = 0
        self.after_block = False

    def emit(self, kind, value):
        self.words.append(kind << 60 | value)

    def settle(self):
        """Keep an event 64 cycles from the previous event and 150 from a block start, as the model
        does, so that it reaches the scheduler in the order that the reference applies it."""
        self.wait(150 if self.after_block else 64)
        self.after_block = False

    def wait(self, cycles):
        self.emit(WAIT, cycles)

    def config(self, code, lead, length):
        self.settle()
        self.emit(CONFIG, code << 32 | lead << 16 | length)
        self.reference.lead[code] = lead
        self.reference.length[code] = length

    def enable(self, mask):
        self.settle()
        self.emit(ENABLE, mask)
        self.reference.enable = mask

    def depth(self, channel, delay):
        data = channel << 29 | self.random.randrange(1 << 9) << 20 | delay
        self.settle()
        self.emit(DEPTH, data)
        self.reference.depth(data)

    def ping(self, code, transmit):
        data = code << 30 | transmit & TIME_MASK
        self.settle()
        self.emit(PING, data)
        self.reference.ping(data)

    def reset(self, length):
        """Pulse the core reset once every record so far has left; the time base starts again. Pings
        still in the link would be lost, so none may wait."""
        assert not self.reference.waiting, "core reset while a ping waits"
        self.settle()
        self.emit(RESET, len(self.reference.records) << 32 | length)
        self.reference.reset()
        self.next_block = 0

    def drain(self, probability):
        self.emit(DRAIN, probability)

    def gaps(self, load, code):
        self.emit(GAPS, code << 16 | load)

    def block(self, back_to_back=False, plants=None, channel=None, first=None):
        """The next block in boundary order, or one of the given channel and first lag time."""
        if channel is None:
            index = self.next_block
            self.next_block += 1
            channel = index % CHANNELS
            first = block_time(index)
        codes = self.reference.enable
        seed = self.random.randrange(1 << 20)
        self.emit(BLOCK, seed << 40 | codes << 36 | int(back_to_back) << 35 | channel << 32 | first)
        magnitudes = {}
        for code in range(CODES):
            if codes >> code & 1:
                magnitudes[code] = block_magnitudes(seed, code)
                for x, value in ([] if plants is None else plants(code, channel, first)):
                    magnitudes[code][x] = value
                    self.emit(MAGNITUDE, code << 40 | x << 32 | value)
        self.reference.block(channel, first, codes, magnitudes)
        self.blocks += 1
        self.after_block = True
        return channel, first

    def now(self):
        """Sample time of the newest sample of the last block."""
        return block_time(self.next_block - 1) + 255

    def write(self):
        folder = os.path.join(CASE_ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        self.emit(END, 0)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write("// Generated by tests/unit/ping_scheduler_cases.py\n")
            for word in self.words:
                handle.write(f"{word:016x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.write("// Generated by tests/unit/ping_scheduler_cases.py\n")
            kinds = [0, 0]
            for tag, (kind, code, channel, time, field) in self.reference.records:
                word = kind << 63 | code << 61 | channel << 58 | time << 28 | field
                handle.write(f"{tag:x}{word:016x}\n")
                kinds[kind] += 1
            summary = self.reference.slot_valid() << 16 | self.reference.discards
            handle.write(f"{TAG_END:x}{summary:016x}\n")
        print(f"ping_scheduler_cases: {self.name}: {self.blocks} blocks, {kinds[0]} lag records, "
              f"{kinds[1]} peak records, {self.reference.discards} discards")
        reached = ", ".join(f"{name} {count}" for name, count in self.reference.coverage.items())
        print(f"ping_scheduler_cases: {self.name}: {reached}")


def peak_near(windows, offset, value):
    """Plant a peak offset lags before the end of every window of a code on the block's lags."""
    def plants(code, channel, first):
        marks = []
        for window_code, end in windows(channel):
            x = signed_difference(end - offset, first)
            if window_code == code and 0 <= x < LAGS:
                marks.append((x, value))
        return marks
    return plants


def case_window_edges():
    """Ends in a block's last 128 lags on every channel, exact block edges, a re-ping 50 samples
    after a window ends, a depth event inside an open window, and a ping that waits for a slot."""
    case = Case("window_edges", 11)
    case.config(0, 0, 200)
    case.config(1, 10, 150)
    case.config(2, 0, 100)
    case.enable(0b0111)
    for channel in range(CHANNELS):
        case.depth(channel, 300 + 37 * channel)
    for _ in range(8):
        case.block()

    # Code 0 at T = 256: the ends 756 + 37c fall at a different lag of each channel's block
    case.wait(50)
    case.ping(0, 256)
    def ends(channel):
        return [(0, 256 + 300 + 37 * channel + 200)]

    for _ in range(8):
        case.block(plants=peak_near(ends, 20, 0x7FFFFFF8))

    # Depth event for channel 2 inside the open window, then code 1 with it
    case.wait(300)
    case.depth(2, 900)
    for _ in range(8):
        case.block(plants=peak_near(ends, 20, 0x7FFFFFF8))
    case.wait(40)
    transmit = case.now()
    case.ping(1, transmit)
    for _ in range(40):
        case.block(plants=peak_near(ends, 3, 0x7FFFFFFF))

    # Re-ping code 1 so that its window on channel 0 starts 50 samples after the first one ends,
    # then a third ping that waits for a slot
    case.wait(60)
    case.ping(1, transmit + 150 + 50)
    case.wait(60)
    case.ping(1, transmit + 600)
    for _ in range(56):
        case.block()

    # Code 2 ends exactly on block edges: E - t0 of 0, 1, 127, 128 and 129 on channels 3 to 7
    upcoming = (case.next_block // CHANNELS + 4) * CHANNELS
    deltas = {3: 0, 4: 1, 5: 127, 6: 128, 7: 129}
    transmit = case.now() + 20
    for channel, delta in deltas.items():
        target = block_time(upcoming + channel) + delta
        case.depth(channel, target - 100 - transmit)
    case.wait(40)
    case.ping(2, transmit)
    for _ in range(40):
        case.block()
    case.write()


def case_window_overlap():
    """Windows of all four codes on one lag, a transmit-time tie, and new pings whose windows start
    before the old ones end."""
    case = Case("window_overlap", 12)
    for code, lead in enumerate([0, 40, 80, 120]):
        case.config(code, lead, 700)
    case.enable(0b1111)
    for channel in range(CHANNELS):
        case.depth(channel, 200 + 5 * channel)
    for _ in range(8):
        case.block()
    case.wait(40)
    case.ping(0, 300)
    case.wait(40)
    case.ping(1, 400)
    case.wait(40)
    case.ping(2, 400)
    case.wait(40)
    case.ping(3, 350)
    for _ in range(24):
        case.block()

    # New windows of codes 0 and 2 start inside their old ones
    case.wait(40)
    case.ping(0, 800)
    case.wait(40)
    case.config(2, 0, 300)
    case.ping(2, 760)
    for _ in range(24):
        case.block()

    # A new window that starts before the old one begins leaves the old one empty
    case.wait(40)
    case.config(3, 600, 200)
    case.ping(3, case.now() + 100)
    for _ in range(56):
        case.block()

    # Both windows of code 3 close on adjacent lags, each lag with two records
    case.enable(0b1000)
    for _ in range(8):
        case.block()
    transmit = case.now() + 50
    case.config(3, 0, 400)
    case.ping(3, transmit)
    case.config(3, 0, 1)
    case.ping(3, transmit + 200)
    for _ in range(40):
        case.block()
    case.write()


def case_slots():
    """Discards, a full code that holds the link, clearing at a disabled block start, blocks with no
    code back to back, and back-to-back blocks with codes."""
    case = Case("slots", 13)
    case.config(0, 0, 500)
    case.config(1, 0, 300)
    case.enable(0b0000)
    case.ping(2, 10)
    case.wait(20)
    case.ping(0, 10)
    for _ in range(8):
        case.block()
    case.enable(0b0011)
    for channel in range(CHANNELS):
        case.depth(channel, 100 * channel)
    case.wait(40)
    case.ping(0, 200)
    case.wait(20)
    case.ping(0, 300)
    case.wait(20)
    case.ping(0, 400)
    case.wait(20)
    case.ping(1, 450)
    for _ in range(16):
        case.block()

    # Disable code 0 while its windows are open: its slots and peaks go at the next block start
    case.wait(100)
    case.enable(0b0010)
    case.wait(20)
    case.ping(0, 700)
    for _ in range(8):
        case.block()
    for _ in range(6):
        case.block(back_to_back=True)

    # Core reset with windows open and peaks running, then the first ping right after it
    case.enable(0b0011)
    case.wait(20)
    case.ping(0, case.now())
    for _ in range(4):
        case.block()
    case.reset(13)
    case.config(0, 0, 500)
    case.config(1, 0, 300)
    for _ in range(4):
        case.block()
    case.enable(0b0001)
    case.ping(0, 100)
    for _ in range(16):
        case.block()

    # No code at all, back to back, then codes again
    case.enable(0b0000)
    case.block()
    for _ in range(7):
        case.block(back_to_back=True)
    case.enable(0b1011)
    case.config(3, 0, 2000)
    case.wait(20)
    case.ping(3, case.now())
    case.wait(20)
    case.ping(0, case.now())
    for _ in range(8):
        case.block()
    for _ in range(16):
        case.block(back_to_back=True)
    case.write()


def case_pressure():
    """Every lag owned by one of four codes while the result stream drains slowly."""
    case = Case("pressure", 14)
    for code in range(CODES):
        case.config(code, 0, 300 + 100 * code)
    case.enable(0b1111)
    case.drain(20000)
    for _ in range(8):
        case.block()
    case.wait(40)
    for code in range(CODES):
        case.ping(code, 0 + 100 * code)
        case.wait(30)
    for _ in range(24):
        case.block()
    case.wait(40)
    for code in range(CODES):
        case.ping(code, case.now() - 100 + 60 * code)
        case.wait(30)
    case.drain(60000)
    for _ in range(16):
        case.block(back_to_back=True)
    case.drain(65536)
    for _ in range(8):
        case.block()
    case.write()


def case_random(seed, blocks):
    """Random pings, depths, windows and enables against the reference."""
    case = Case(f"random_{seed}", seed)
    rng = case.random
    case.gaps(150, 10)
    for code in range(CODES):
        case.config(code, rng.randrange(400), rng.randrange(1, 900))
    case.enable(0b1111)
    for channel in range(CHANNELS):
        case.depth(channel, rng.randrange(600))
    for _ in range(8):
        case.block()
    while case.blocks < blocks:
        draw = rng.random()
        if draw < 0.25 and len(case.reference.waiting) < 2:
            case.wait(rng.randrange(1, 60))
            case.ping(rng.randrange(CODES), case.now() + rng.randrange(-200, 300))
        elif draw < 0.35 and not case.reference.waiting:
            case.wait(rng.randrange(1, 60))
            case.depth(rng.randrange(CHANNELS), rng.randrange(800))
        elif draw < 0.4:
            code = rng.randrange(CODES)
            case.config(code, rng.randrange(400), rng.randrange(0, 900))
        elif draw < 0.43:
            case.enable(case.reference.enable ^ 1 << rng.randrange(CODES))
        elif draw < 0.46:
            case.drain(rng.choice([8000, 30000, 65536]))
        else:
            case.block(back_to_back=rng.random() < 0.2)
    case.write()


def case_long_window():
    """A window of the longest length with its peak at its first lag, closed 65,535 lags later across
    a 2^17 boundary of the time, then windows across the 2^30 wrap of the time. Only channel 0 runs."""
    case = Case("long_window", 15)
    case.gaps(120, 10)
    case.config(0, 0, 0xFFFF)
    case.config(1, 0, 300)
    case.enable(0b0011)
    first = (1 << 17) - 40 * LAGS
    case.block(channel=0, first=first)
    case.ping(0, first + 2 * LAGS + 5)
    start = first + 2 * LAGS + 5
    blocks = (0xFFFF + 3 * LAGS) // LAGS + 2

    def plant(code, channel, lag0):
        return [(start - lag0, 0x7FFFFFFF)] if code == 0 and 0 <= start - lag0 < LAGS else []

    for m in range(1, blocks):
        t0 = first + m * LAGS
        case.block(channel=0, first=t0, plants=plant)
        if m in (50, 150):
            case.ping(1, t0 + 200)
    case.reset(20)
    case.config(1, 0, 300)
    case.config(2, 100, 250)
    case.enable(0b0110)
    first = (1 << 30) - 12 * LAGS
    case.block(channel=0, first=first)
    case.ping(1, first + 1000)
    case.ping(2, first + 1100)
    for m in range(1, 30):
        case.block(channel=0, first=(first + m * LAGS) & TIME_MASK)
    case.write()


def case_result_reserve():
    """A held result stream meets a pass that starts with a peak record behind a full queue, after a
    pass of the same block and after a block of another channel."""
    case = Case("result_reserve", 16)
    far = 5000
    for code in (0, 1):
        case.config(code, 0, 200)
    case.enable(0b0011)
    for channel in range(CHANNELS):
        case.depth(channel, 0 if channel == 0 else far)

    # Windows 228 to 427 of code 1 and 369 to 568 of code 0 on channel 0
    case.ping(1, 228)
    case.ping(0, 369)
    case.block(channel=0, first=128)

    # Newer windows end them at 383 and 246, so the block at 256 closes three
    case.config(0, 0, 1)
    case.ping(0, 383)
    case.config(1, 0, 10)
    case.ping(1, 246)
    for code in (0, 1):
        case.config(code, 0, 200)

    # Hold the stream over 17 records of code 0 and the peak record that starts code 1's pass. A block
    # action returns once its block starts, so the hold waits for the last block to end.
    case.wait(2000)
    case.drain(0)
    case.block(channel=0, first=256)
    case.wait(3000)
    case.drain(65536)

    # Code 0 alone on channels 6 and 7 after a reset
    case.reset(13)
    case.config(0, 0, 200)
    case.enable(0b0001)
    for channel in range(CHANNELS):
        case.depth(channel, {6: 123, 7: 0}.get(channel, far))
    case.ping(0, 212)
    case.block(channel=7, first=112)
    case.depth(6, 200)
    case.ping(0, 240)

    # Hold the stream over 17 lag records of channel 6 and channel 7's block, which starts with a peak
    case.wait(2000)
    case.drain(0)
    case.block(channel=6, first=224)
    case.block(channel=7, first=240)
    case.wait(3000)
    case.drain(65536)
    case.write()


def main():
    print("ping_scheduler_cases: writing cases in tests/cases/unit_ping_scheduler")
    case_window_edges()
    case_window_overlap()
    case_slots()
    case_pressure()
    case_long_window()
    case_result_reserve()
    case_random(101, 400)
    case_random(102, 250)
    return 0


if __name__ == "__main__":
    sys.exit(main())
