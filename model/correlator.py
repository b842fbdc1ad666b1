"""Correlator transaction model"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spectral

CHANNELS = 8
CODES = 4
SLOTS = 2
LAGS = 128
POINTS = 256
TIME_BITS = 30
TIME_MASK = (1 << TIME_BITS) - 1

# Register offsets
CODE_ENABLE = 0x000
PRODUCT_SHIFT = 0x004
SAMPLE_COUNT = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
BLOCK_CYCLES = 0x018
BLOCK_CYCLES_MAX = 0x01C
REPLICA_BASE = 0x1000

BLOCK_DONE, SAMPLE_STALL, TX_DISCARD = 0, 1, 2
ACCESS_ERROR = 4

# Status bits that the model follows; WINDOW_PEAK (bit 3) is left to the testbench
IRQ_BITS = (BLOCK_DONE, SAMPLE_STALL, TX_DISCARD, ACCESS_ERROR)
IRQ_ENABLE_MASK = 0x1F

# Action kinds
END, WAIT, SAMPLE, PING, DEPTH, APB_WRITE, APB_READ, CORE_RESET, APB_RESET, RESULT_READY = range(10)

# Record tags of the expected list
TAG_RECORD, TAG_LAST, TAG_EPOCH, TAG_END = 0x0, 0x1, 0xE, 0xF

# Duration bounds in clk cycles. The APB bounds cover clk periods from
# 10 ns to 40 ns, because the testbench may run the core clock slower.
APB_CYCLES = (4, 40)
SAMPLE_CYCLES = (1, 3)
LINK_CYCLES = (0, 1)
EVENT_LATENCY = 64
START_MARGIN = 40
LOAD_CYCLES = (64, 100)

# Event spacing around block boundaries
RULE_AFTER_BOUNDARY = 4000
RULE_BEFORE_BOUNDARY = 200

# Result queue behind the output register
RESULT_QUEUE = 16


class ModelError(Exception):
    pass


def time_difference(a, b):
    """Return a - b as a signed 30-bit number."""
    value = (a - b) & TIME_MASK
    return value - (1 << TIME_BITS) if value >> (TIME_BITS - 1) else value


def nominal_block_cycles(codes):
    return 72 + 296 + codes * (265 + 296 + 128)


def record_word(kind, code, channel, time, magnitude):
    return ((kind << 63) | (code << 61) | (channel << 58)
            | ((time & TIME_MASK) << 28) | (magnitude & 0xFFFFFFF))


def decode_record(word):
    return {
        "kind": word >> 63,
        "code": (word >> 61) & 3,
        "channel": (word >> 58) & 7,
        "time": (word >> 28) & TIME_MASK,
        "magnitude": word & 0xFFFFFFF,
    }


# Action words

def action_word(kind, **fields):
    if kind == WAIT:
        return (WAIT << 60) | fields["cycles"]
    if kind == SAMPLE:
        return (SAMPLE << 60) | (fields["channel"] << 32) | fields["data"]
    if kind in (PING, DEPTH):
        return (kind << 60) | fields["data"]
    if kind == APB_WRITE:
        return ((APB_WRITE << 60) | (int(fields.get("error", 0)) << 48)
                | (fields["address"] << 32) | fields["data"])
    if kind == APB_READ:
        return ((APB_READ << 60) | (int(not fields.get("checked", True)) << 49)
                | (int(fields.get("error", 0)) << 48)
                | (fields["address"] << 32) | fields.get("data", 0))
    if kind in (CORE_RESET, APB_RESET):
        return (kind << 60) | fields["length"]
    if kind == RESULT_READY:
        return ((RESULT_READY << 60) | (fields.get("left", 0) << 48)
                | (fields.get("period", 0) << 32) | fields["cycles"])
    return END << 60


def decode_action(word):
    kind = word >> 60
    action = {"kind": kind}
    if kind == WAIT:
        action["cycles"] = word & 0xFFFFFFFF
    elif kind == SAMPLE:
        action["channel"] = (word >> 32) & 7
        action["data"] = word & 0xFFFFFFFF
    elif kind in (PING, DEPTH):
        action["data"] = word & 0xFFFFFFFF
    elif kind in (APB_WRITE, APB_READ):
        action["address"] = (word >> 32) & 0x1FFF
        action["data"] = word & 0xFFFFFFFF
        action["error"] = (word >> 48) & 1
        action["checked"] = not (word >> 49) & 1
    elif kind in (CORE_RESET, APB_RESET):
        action["length"] = word & 0xFFFF
    elif kind == RESULT_READY:
        action["cycles"] = word & 0xFFFFFFFF
        action["period"] = (word >> 32) & 0xFFFF
        action["left"] = (word >> 48) & 0xFF
    return action


Point = collections.namedtuple("Point", "early late stalls")


class Slot:
    def __init__(self, code, order, transmit, lead, length, depth):
        self.code = code
        self.order = order
        self.transmit = transmit
        self.base = (transmit - lead) & TIME_MASK
        self.length = length
        self.depth = list(depth)
        self.closed = [False] * CHANNELS

    def start(self, channel):
        return (self.base + self.depth[channel]) & TIME_MASK

    def end(self, channel):
        return (self.start(channel) + self.length) & TIME_MASK


class Correlator:
    def __init__(self, backpressure=False):
        self.backpressure = backpressure
        self.epochs = [[]]
        self.violations = []
        self.statistics = collections.Counter()
        self.now = Point(0, 0, 0)
        self.action_index = 0
        self.paced_until = 0
        self.reset_core_state()

    # State of the clk domain

    def reset_core_state(self):
        self.enable = 0
        self.shift = 15
        self.lead = [0] * CODES
        self.length = [0] * CODES
        self.irq_enable = 0
        self.replica = [[None] * POINTS for _ in range(CODES)]
        self.started = False
        self.start_point = None
        self.counts = [0] * CHANNELS
        self.history = [[] for _ in range(CHANNELS)]
        self.depth = [0] * CHANNELS
        self.slots = [[None] * SLOTS for _ in range(CODES)]
        self.peaks = [[None] * CHANNELS for _ in range(CODES)]
        self.ping_queue = collections.deque()
        self.order = 0
        self.blocks = []
        self.irq = {bit: {"base": 0, "events": []} for bit in IRQ_BITS}
        self.cycles_max = {"base": 0, "events": []}
        self.last_boundary = None
        self.sensitive_since_boundary = []
        self.last_ping = None
        self.last_depth = None
        self.depth_points = []

    # Timeline

    def advance(self, cycles, stall=False):
        low, high = cycles
        self.now = Point(self.now.early + low, self.now.late + high,
                         self.now.stalls + int(stall))

    @staticmethod
    def min_distance(first, second):
        return second.early - first.early

    @staticmethod
    def max_distance(first, second):
        if first.stalls != second.stalls:
            return float("inf")
        return second.late - first.late

    def block_bounds(self, codes):
        nominal = nominal_block_cycles(codes)
        shortest = int(nominal * 0.85)
        longest = int(nominal * 3600 / 3124) + 64
        if self.backpressure:
            longest += codes * LAGS * 4
        return shortest, longest

    def _queue_clear(self, index, point, tail, include_self):
        """True when block index has surely reached start plus tail by point."""
        total = tail + START_MARGIN
        if include_self:
            total += self.blocks[index]["longest"]
        for j in range(index, -1, -1):
            if j < index:
                total += self.blocks[j]["longest"]
            if self.min_distance(self.blocks[j]["boundary"], point) < total:
                return False
            if self.blocks[j]["idle_before"]:
                break
        return True

    def block_started(self, index, point, tail=0):
        return self._queue_clear(index, point, tail, False)

    def block_finished(self, index, point, slack=0):
        block = self.blocks[index]
        if self._queue_clear(index, point, 0, True):
            return True
        if self.max_distance(block["boundary"], point) + slack < block["shortest"]:
            return False
        if index > 0 and self.block_finished(index - 1, point, slack) is False:
            return False
        return None

    def block_running(self, index, point):
        if not self.block_started(index, point):
            return None
        finished = self.block_finished(index, point, APB_CYCLES[1])
        if finished is False:
            return True
        return None if finished is None else False

    # Interrupt and figure events

    def add_event(self, register, happened):
        register["events"].append(happened)

    def clear_events(self, register, point):
        kept = []
        base = 0
        for happened in register["events"]:
            state = happened(point)
            if state is None:
                base = None
            elif state is False:
                kept.append(happened)
        register["events"] = kept
        register["base"] = base

    def event_state(self, register, point):
        states = [happened(point) for happened in register["events"]]
        if any(state is True for state in states):
            return 1
        if register["base"] == 0 and all(state is False for state in states):
            return 0
        return None

    def block_end_event(self, index):
        return lambda point: self.block_finished(index, point, APB_CYCLES[1])

    def point_event(self, origin, latency):
        def happened(point):
            return True if self.min_distance(origin, point) >= latency else None
        return happened

    def block_start_event(self, index, latency):
        def happened(point):
            return True if self.block_started(index, point, latency) else None
        return happened

    # Generator rules

    def violation(self, text):
        self.violations.append(f"action {self.action_index}: {text}")

    def check_sensitive(self, what, relaxed, point):
        for index in range(len(self.blocks)):
            if not self.block_started(index, point, EVENT_LATENCY):
                self.violation(f"{what} while block {index} may not have started")
                break
        if self.last_boundary is not None and not relaxed:
            if self.min_distance(self.last_boundary, point) < RULE_AFTER_BOUNDARY:
                self.violation(f"{what} within {RULE_AFTER_BOUNDARY} cycles after a boundary")
        self.sensitive_since_boundary.append((point, what))

    def check_boundary_rule(self, boundary):
        for point, what in self.sensitive_since_boundary:
            if self.min_distance(point, boundary) < RULE_BEFORE_BOUNDARY:
                self.violation(f"{what} within {RULE_BEFORE_BOUNDARY} cycles before a boundary")
        self.sensitive_since_boundary = []

    def check_link_order(self, what, last, label, point):
        if last is not None and self.min_distance(last, point) < EVENT_LATENCY:
            self.violation(f"{what} within {EVENT_LATENCY} cycles after a {label}")

    # Actions

    def apply(self, word, relaxed=False):
        """Apply one action word; an APB read returns (data, error, known)."""
        action = decode_action(word)
        kind = action["kind"]
        result = None
        if kind == WAIT:
            self.advance((action["cycles"], action["cycles"]))
        elif kind == SAMPLE:
            self.sample(action["channel"], action["data"])
        elif kind == PING:
            self.ping_action(action["data"], relaxed)
        elif kind == DEPTH:
            self.depth_action(action["data"], relaxed)
        elif kind == APB_WRITE:
            result = self.apb_write(action["address"], action["data"], relaxed)
        elif kind == APB_READ:
            result = self.apb_read(action["address"])
        elif kind == CORE_RESET:
            self.core_reset(action["length"])
        elif kind == APB_RESET:
            self.advance((0, 4 * action["length"] + 8))
        elif kind == RESULT_READY:
            self.result_ready(action["cycles"])
        elif kind != END:
            raise ModelError(f"unknown action kind {kind}")
        self.action_index += 1
        return result

    def core_reset(self, length):
        if self.ping_queue:
            self.violation("core reset while a ping event waits for a slot")
        self.check_link_order("core reset", self.last_ping, "ping event", self.now)
        self.check_link_order("core reset", self.last_depth, "depth event", self.now)
        self.advance((0, length + 8))
        self.reset_core_state()
        self.epochs.append([])

    # Sample link and blocks

    def sample(self, channel, data):
        start = self.now
        stall = self.hold_state(channel, start)
        self.advance(SAMPLE_CYCLES, stall is not False)
        if stall is True:
            self.add_event(self.irq[SAMPLE_STALL], lambda point: True)
        elif stall is None:
            self.add_event(self.irq[SAMPLE_STALL], lambda point: None)

        if not self.started:
            if channel != 0:
                return
            self.started = True
            self.start_point = self.now
        self.history[channel].append(data)
        self.counts[channel] += 1
        count = self.counts[channel]
        if count >= POINTS and count % LAGS == 16 * channel:
            self.boundary(channel, (count - POINTS) & TIME_MASK)

    def hold_state(self, channel, point):
        """Return False when no hold is possible, True when it is sure, else None."""
        for index in range(len(self.blocks) - 1, -1, -1):
            block = self.blocks[index]
            if block["channel"] != channel:
                continue
            if block["loaded"]:
                return False
            if self.block_started(index, point, LOAD_CYCLES[1]):
                block["loaded"] = True
                return False
            if self.max_distance(block["boundary"], point) < LOAD_CYCLES[0] - 8:
                return True
            if index > 0 and self.block_finished(index - 1, point) is False:
                return True
            return None
        return False

    def boundary(self, channel, first):
        point = self.now
        self.check_boundary_rule(point)
        codes = [k for k in range(CODES) if self.enable >> k & 1]
        shortest, longest = self.block_bounds(len(codes))
        longest += max(0, self.paced_until - point.early)
        idle = True
        if self.blocks:
            idle = bool(self.block_finished(len(self.blocks) - 1, point))
        self.blocks.append({
            "channel": channel, "first": first, "codes": codes,
            "boundary": point, "shortest": shortest, "longest": longest,
            "idle_before": idle, "loaded": False,
        })
        index = len(self.blocks) - 1
        self.add_event(self.irq[BLOCK_DONE], self.block_end_event(index))
        self.add_event(self.cycles_max, self.block_end_event(index))
        self.last_boundary = point

        records = self.run_block(channel, first, codes, index)
        self.blocks[index]["records"] = records
        epoch = self.epochs[-1]
        for position, word in enumerate(records):
            tag = TAG_LAST if position == len(records) - 1 else TAG_RECORD
            epoch.append((tag, word))
        self.statistics["blocks"] += 1
        self.statistics["records"] += len(records)

    def result_ready(self, cycles):
        """Widen the bounds of every block that a held or paced result stream can delay."""
        point = self.now
        for index, block in enumerate(self.blocks):
            if self.block_finished(index, point) is not True:
                block["longest"] += cycles
        self.paced_until = max(self.paced_until, point.late + cycles)

    # Block computation

    def spectrum(self, channel, first):
        samples = self.history[channel]
        newest = len(samples) - 1
        oldest = newest - (POINTS - 1)
        assert (oldest & TIME_MASK) == first
        buffer = [None] * POINTS
        for i in range(POINTS):
            buffer[spectral.digit_reverse(i)] = spectral.unpack(samples[oldest + i])
        return spectral.transform(buffer)

    def correlate(self, spectrum, code, shift):
        replica = self.replica[code]
        if any(word is None for word in replica):
            raise ModelError(f"block uses code {code} whose replica is undefined")
        buffer = [None] * POINTS
        for b in range(POINTS):
            word = spectral.product(spectral.pack(spectrum[b]), replica[b], shift)
            self.count_product_saturation(spectrum[b], replica[b], shift)
            buffer[spectral.digit_reverse(b)] = spectral.unpack(word)
        lags = spectral.transform(buffer)
        return [spectral.magnitude(spectral.pack(lags[x])) for x in range(LAGS)]

    def count_product_saturation(self, spectrum_pair, replica_word, shift):
        sr, si = spectrum_pair
        hr, hi = spectral.unpack(replica_word)
        for value in (sr * hr + si * hi, sr * hi - si * hr):
            if shift > 0:
                value = (value + (1 << (shift - 1))) >> shift
            self.statistics["products"] += 1
            if abs(value) > spectral.LIMIT:
                self.statistics["product_saturations"] += 1

    def window_bounds(self, slot, channel, first):
        """Return the start and effective end of a slot's window relative to first."""
        start = slot.start(channel)
        end = slot.end(channel)
        for other in self.slots[slot.code]:
            if other is not None and other is not slot and other.order > slot.order:
                if time_difference(other.start(channel), end) < 0:
                    end = other.start(channel)
        return time_difference(start, first), time_difference(end, first)

    def run_block(self, channel, first, codes, index):
        # Release the slots of disabled codes
        for code in range(CODES):
            if not self.enable >> code & 1:
                self.slots[code] = [None] * SLOTS
                self.peaks[code] = [None] * CHANNELS

        # Take the window snapshot and mark closes
        windows = []
        for code in codes:
            open_slots = [slot for slot in self.slots[code]
                          if slot is not None and not slot.closed[channel]]
            for slot in sorted(open_slots, key=lambda s: s.order):
                start, end = self.window_bounds(slot, channel, first)
                close = None
                if end <= LAGS:
                    close = max(end - 1, -1)
                    slot.closed[channel] = True
                windows.append({"slot": slot, "code": code, "start": start,
                                "end": end, "close": close})

        for code in range(CODES):
            for position, slot in enumerate(self.slots[code]):
                if slot is not None and all(slot.closed):
                    self.slots[code][position] = None
        self.drain_pings(index)

        # Decide the owner of every lag
        owners = [None] * LAGS
        for x in range(LAGS):
            best = None
            for window in windows:
                if window["start"] <= x < window["end"]:
                    if best is None or self.later_window(window, best):
                        best = window
            owners[x] = best

        # Walk the codes and lags
        records = []
        spectrum = None
        for code in codes:
            own = [w for w in windows if w["code"] == code]
            if not own:
                continue
            if spectrum is None:
                spectrum = self.spectrum(channel, first)
            magnitudes = self.correlate(spectrum, code, self.shift)

            for window in own:
                if window["close"] == -1:
                    self.close_window(code, channel, records)
            for x in range(LAGS):
                owner = owners[x]
                if owner is not None and owner["code"] == code:
                    field = magnitudes[x] >> 3
                    time = (first + x) & TIME_MASK
                    records.append(record_word(0, code, channel, time, field))
                    peak = self.peaks[code][channel]
                    if peak is None or field > peak[0]:
                        self.peaks[code][channel] = (field, time)
                for window in own:
                    if window["close"] == x:
                        self.close_window(code, channel, records)
        return records

    @staticmethod
    def later_window(window, best):
        order = time_difference(window["slot"].transmit, best["slot"].transmit)
        if order != 0:
            return order > 0
        return window["code"] < best["code"]

    def close_window(self, code, channel, records):
        peak = self.peaks[code][channel]
        if peak is not None:
            records.append(record_word(1, code, channel, peak[1], peak[0]))
            self.statistics["peak_records"] += 1
        self.peaks[code][channel] = None

    # Ping and depth links

    def ping_action(self, data, relaxed):
        self.check_sensitive("ping event", relaxed, self.now)
        # A ping takes every prediction accepted before it or with it, so one depth event may lead it
        recent = [point for point in self.depth_points
                  if self.min_distance(point, self.now) < EVENT_LATENCY]
        if len(recent) > 1:
            self.violation(f"ping event within {EVENT_LATENCY} cycles after {len(recent)} depth events")
        self.last_ping = self.now
        waiting = bool(self.ping_queue)
        self.ping_queue.append((data, self.now, None))
        # A waiting head is looked at again only at a block start
        if not waiting:
            self.drain_pings(None)
        self.advance(LINK_CYCLES)

    def drain_pings(self, block_index):
        while self.ping_queue:
            data, origin, _ = self.ping_queue[0]
            code = data >> 30
            transmit = data & TIME_MASK
            if block_index is None:
                happened = self.point_event(origin, EVENT_LATENCY)
            else:
                happened = self.block_start_event(block_index, EVENT_LATENCY)
            if not self.enable >> code & 1:
                self.ping_queue.popleft()
                self.add_event(self.irq[TX_DISCARD], happened)
                self.statistics["discarded_pings"] += 1
                continue
            free = [s for s in range(SLOTS) if self.slots[code][s] is None]
            if not free:
                self.statistics["waiting_pings"] += 1
                return
            self.ping_queue.popleft()
            self.order += 1
            self.slots[code][free[0]] = Slot(code, self.order, transmit, self.lead[code],
                                             self.length[code], self.depth)
            self.statistics["accepted_pings"] += 1

    def depth_action(self, data, relaxed):
        # A prediction changes no window that exists, so blocks and boundaries do not constrain it
        self.check_link_order("depth event", self.last_ping, "ping event", self.now)
        if self.ping_queue:
            self.violation("depth event while a ping event waits for a slot")
        self.last_depth = self.now
        self.depth_points = [point for point in self.depth_points
                             if self.min_distance(point, self.now) < EVENT_LATENCY] + [self.now]
        self.depth[data >> 29] = data & 0xFFFFF
        self.advance(LINK_CYCLES)

    # APB

    @staticmethod
    def decode_address(address):
        address &= 0x1FFC
        if address >= REPLICA_BASE:
            offset = (address - REPLICA_BASE) >> 2
            return "replica", (offset >> 8, offset & 0xFF)
        if address in (CODE_ENABLE, PRODUCT_SHIFT, SAMPLE_COUNT, STATUS,
                       IRQ_STATUS, IRQ_ENABLE, BLOCK_CYCLES, BLOCK_CYCLES_MAX):
            return "register", address
        if 0x040 <= address < 0x060:
            index = (address - 0x040) >> 3
            return ("lead" if address & 4 == 0 else "length"), index
        return "hole", None

    def running_codes(self, point):
        """Return the codes of a block that may be running, with certainty."""
        codes = set()
        certain = True
        for index, block in enumerate(self.blocks):
            running = self.block_running(index, point)
            if running is True:
                codes.update(block["codes"])
            elif running is None:
                finished = self.block_finished(index, point)
                if finished is not True:
                    codes.update(block["codes"])
                    certain = False
        return codes, certain

    def refuse(self):
        # The register file sets ACCESS_ERROR before it answers, so any later access sees it
        self.add_event(self.irq[ACCESS_ERROR], lambda point: True)
        return 0, 1, True

    def apb_write(self, address, data, relaxed):
        point = self.now
        self.advance(APB_CYCLES)
        kind, where = self.decode_address(address)
        if kind == "hole":
            return self.refuse()
        if kind == "replica":
            code, bin_index = where
            running, certain = self.running_codes(point)
            if self.enable >> code & 1:
                return self.refuse()
            if code in running:
                if not certain:
                    self.violation(f"replica write of code {code} near a block edge")
                return self.refuse()
            self.replica[code][bin_index] = data
            return 0, 0, True
        if kind in ("lead", "length"):
            self.check_sensitive(f"{kind} write", relaxed, point)
            self.check_link_order(f"{kind} write", self.last_ping, "ping event", point)
            if self.ping_queue:
                self.violation(f"{kind} write while a ping event waits for a slot")
            target = self.lead if kind == "lead" else self.length
            target[where] = data & 0xFFFF
            return 0, 0, True
        if where == CODE_ENABLE:
            self.check_sensitive("code enable write", relaxed, point)
            self.check_link_order("code enable write", self.last_ping, "ping event", point)
            if self.ping_queue:
                self.violation("code enable write while a ping event waits for a slot")
            self.enable = data & 0xF
            self.drain_pings(None)
        elif where == PRODUCT_SHIFT:
            self.check_sensitive("product shift write", relaxed, point)
            self.shift = data & 0xF
        elif where == IRQ_STATUS:
            for bit in IRQ_BITS:
                if data >> bit & 1:
                    self.clear_events(self.irq[bit], point)
        elif where == IRQ_ENABLE:
            self.irq_enable = data & IRQ_ENABLE_MASK
        elif where == BLOCK_CYCLES_MAX:
            self.clear_events(self.cycles_max, point)
        return 0, 0, True

    def apb_read(self, address):
        point = self.now
        self.advance(APB_CYCLES)
        kind, where = self.decode_address(address)
        if kind == "hole":
            return self.refuse()
        if kind == "replica":
            word = self.replica[where[0]][where[1]]
            return (0, 0, False) if word is None else (word, 0, True)
        if kind == "lead":
            return self.lead[where], 0, True
        if kind == "length":
            return self.length[where], 0, True
        if where == CODE_ENABLE:
            return self.enable, 0, True
        if where == PRODUCT_SHIFT:
            return self.shift, 0, True
        if where == IRQ_ENABLE:
            return self.irq_enable, 0, True
        if where == SAMPLE_COUNT:
            return self.sample_count(point)
        if where == STATUS:
            return self.status(point)
        if where == IRQ_STATUS:
            value = 0
            for bit in IRQ_BITS:
                state = self.event_state(self.irq[bit], point)
                if state is None:
                    return 0, 0, False
                value |= state << bit
            return value, 0, True
        if where == BLOCK_CYCLES:
            ended = [self.block_finished(i, point, APB_CYCLES[1])
                     for i in range(len(self.blocks))]
            return (0, 0, True) if all(e is False for e in ended) else (0, 0, False)
        if where == BLOCK_CYCLES_MAX:
            state = self.event_state(self.cycles_max, point)
            return (0, 0, True) if state == 0 else (0, 0, False)
        raise ModelError(f"unhandled register {where:#x}")

    def all_loaded(self, point):
        return all(self.block_started(i, point, LOAD_CYCLES[1] + 16)
                   for i in range(len(self.blocks)))

    def sample_count(self, point):
        if not self.started:
            return 0, 0, True
        if self.min_distance(self.start_point, point) < 16 or not self.all_loaded(point):
            return 0, 0, False
        return self.counts[0] & TIME_MASK, 0, True

    def status(self, point):
        if self.started and self.min_distance(self.start_point, point) < 16:
            return 0, 0, False
        value = int(self.started) << 1

        busy = None
        running = [self.block_running(i, point) for i in range(len(self.blocks))]
        if any(state is True for state in running):
            busy = True
            block = self.blocks[running.index(True)]
            value |= 1
            value |= sum(1 << k for k in block["codes"]) << 2
            value |= block["channel"] << 6
        elif all(state is False for state in running):
            busy = False
            if self.blocks:
                return 0, 0, False
        if busy is None:
            return 0, 0, False

        if self.last_ping is not None and self.min_distance(self.last_ping, point) < EVENT_LATENCY:
            return 0, 0, False
        if not all(self.block_started(i, point, EVENT_LATENCY) for i in range(len(self.blocks))):
            return 0, 0, False
        for code in range(CODES):
            for position in range(SLOTS):
                if self.slots[code][position] is not None:
                    value |= 1 << (9 + 2 * code + position)
        return value, 0, True

    # Whole runs

    def expected(self):
        words = []
        for number, epoch in enumerate(self.epochs):
            words.extend(epoch)
            tag = TAG_END if number == len(self.epochs) - 1 else TAG_EPOCH
            words.append((tag, 0))
        return words


def run(actions, backpressure=False):
    """Apply a list of action words; return the model and the read mismatches."""
    model = Correlator(backpressure)
    mismatches = []
    for index, word in enumerate(actions):
        result = model.apply(word)
        action = decode_action(word)
        if action["kind"] == APB_WRITE and result[1] != action["error"]:
            mismatches.append(f"action {index}: write pslverr {action['error']}, model {result[1]}")
        if action["kind"] == APB_READ:
            data, error, known = result
            if error != action["error"]:
                mismatches.append(f"action {index}: read pslverr {action['error']}, model {error}")
            if action["checked"]:
                if not known:
                    mismatches.append(f"action {index}: checked read the model cannot predict")
                elif data != action["data"]:
                    mismatches.append(f"action {index}: read {action['data']:#x}, model {data:#x}")
        if action["kind"] == END:
            break
    return model, mismatches


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write("// generated by model/make_cases.py\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def expected_words(model):
    return [(tag << 64) | word for tag, word in model.expected()]


def check_case(folder, backpressure=False):
    """Return the list of differences between a case folder and the model."""
    problems = []
    for name in ("actions.hex", "expected.hex"):
        if not os.path.isfile(os.path.join(folder, name)):
            problems.append(f"{name} is missing")
    if problems:
        return problems
    actions = read_hex(os.path.join(folder, "actions.hex"))
    expected = read_hex(os.path.join(folder, "expected.hex"))
    model, problems = run(actions, backpressure)
    computed = expected_words(model)
    if len(computed) != len(expected):
        problems.append(f"{len(expected)} expected words, model gives {len(computed)}")
    for index, (given, ours) in enumerate(zip(expected, computed)):
        if given != ours:
            problems.append(f"expected word {index}: {given:017x}, model {ours:017x}")
            break
    return problems


RUNS = ["workload", "reset_core", "reset_apb", "reset_both", "registers", "replica_load",
        "window_edges", "window_overlap", "streams", "stale_ping", "meetings", "result_stall",
        "result_reserve"]
BACKPRESSURE_RUNS = {"streams"}


def main(arguments):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folders = arguments or [os.path.join(root, "tests", "cases", name) for name in RUNS]
    failed = 0
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        problems = check_case(folder, backpressure=name in BACKPRESSURE_RUNS)
        print(f"case {name}: {'PASS' if not problems else 'FAIL'}", flush=True)
        for problem in problems[:10]:
            print(f"  {problem}")
        failed += bool(problems)
    print(f"{len(folders) - failed} of {len(folders)} cases agree with the model")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
