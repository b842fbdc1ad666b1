#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import correlator as model
import spectral

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CHANNELS = model.CHANNELS
CHIRP_LENGTH = 128
ECHO_LIMIT = 3500.0
FAST_GAP = 2
CORE_RESET_CYCLES = 13
APB_RESET_CYCLES = 4
TYPICAL_APB_CYCLES = 16

# Chirp codes as start and stop frequency in cycles per sample
CHIRPS = [(-0.20, 0.20), (0.20, -0.20), (-0.45, -0.05), (0.05, 0.45)]


def chirp(code):
    start, stop = CHIRPS[code]
    n = numpy.arange(CHIRP_LENGTH)
    phase = 2 * numpy.pi * (start * n + (stop - start) * n * n / (2 * CHIRP_LENGTH))
    return numpy.exp(1j * phase)


def replica_spectra():
    spectra = []
    for code in range(model.CODES):
        padded = numpy.zeros(model.POINTS, dtype=complex)
        padded[:CHIRP_LENGTH] = chirp(code)
        spectra.append(numpy.fft.fft(padded))
    peak = max(max(numpy.max(numpy.abs(s.real)), numpy.max(numpy.abs(s.imag))) for s in spectra)
    scale = 16000 / peak
    return [numpy.round(s * scale) for s in spectra]


REPLICA = replica_spectra()
REPLICA_WORDS = [[spectral.pack((int(b.real), int(b.imag))) for b in spectrum]
                 for spectrum in REPLICA]


# Echo scenes

class Scene:
    """Noise and chirp echoes of every channel, in sample times of one epoch."""

    def __init__(self, seed, length=1400, noise=150.0):
        generator = numpy.random.default_rng(seed)
        self.signal = generator.normal(scale=noise, size=(CHANNELS, length)) \
            + 1j * generator.normal(scale=noise, size=(CHANNELS, length))
        self.length = length

    def echo(self, code, starts, amplitudes, sent=None):
        waveform = chirp(code)
        for channel in range(CHANNELS):
            start = starts[channel]
            if start is None or amplitudes[channel] == 0:
                continue
            if sent is not None and start < sent[channel]:
                raise model.ModelError(f"echo on channel {channel} starts in the past")
            stop = min(start + CHIRP_LENGTH, self.length)
            self.signal[channel, start:stop] += amplitudes[channel] * waveform[:stop - start]

    def word(self, channel, time):
        value = self.signal[channel, time]
        real = int(numpy.clip(numpy.round(value.real), -32767, 32767))
        imag = int(numpy.clip(numpy.round(value.imag), -32767, 32767))
        return spectral.pack((real, imag))

    def largest_product(self):
        largest = 1.0
        for channel in range(CHANNELS):
            first = 16 * channel
            while first + model.POINTS <= self.length:
                block = self.signal[channel, first:first + model.POINTS]
                spectrum = numpy.fft.fft(block) / model.POINTS
                for code in range(model.CODES):
                    products = numpy.conj(spectrum) * REPLICA[code]
                    largest = max(largest, numpy.max(numpy.abs(products.real)),
                                  numpy.max(numpy.abs(products.imag)))
                first += model.LAGS
        return largest


def product_shift(headroom=20000):
    """Return the smallest shift that keeps the products of a crowded scene below headroom."""
    scene = Scene(seed=1, length=800)
    for code in range(model.CODES):
        scene.echo(code, [100 + 16 * channel for channel in range(CHANNELS)],
                   [ECHO_LIMIT] * CHANNELS)
    largest = scene.largest_product()
    shift = 0
    while largest / 2 ** shift > headroom:
        shift += 1
    return min(shift, 15)


# Stimulus writer

class Stimulus:
    def __init__(self, name, backpressure=False):
        self.name = name
        self.model = model.Correlator(backpressure)
        self.words = []
        self.scene = None
        self.sent = [0] * CHANNELS
        self.position = 0
        self.typical = 0
        self.checked_reads = 0
        self.shift = product_shift()

    def act(self, word, relaxed=False):
        result = self.model.apply(word, relaxed)
        self.words.append(word)
        return result

    def wait(self, cycles):
        cycles = int(cycles)
        if cycles > 0:
            self.act(model.action_word(model.WAIT, cycles=cycles))
            self.typical += cycles

    # Sample link

    def sample(self, channel, data):
        self.act(model.action_word(model.SAMPLE, channel=channel, data=data))
        self.typical += 1

    def next_sample(self, channel):
        if self.model.started or channel == 0:
            data = self.scene.word(channel, self.sent[channel])
            self.sent[channel] += 1
        else:
            data = 0x0BAD0BAD
        self.sample(channel, data)

    def step(self, gap):
        self.next_sample(self.position)
        self.position = (self.position + 1) % CHANNELS
        self.wait(gap - 1)

    def frame(self, gap):
        for _ in range(CHANNELS):
            self.step(gap)

    def frames(self, count, gap):
        for _ in range(count):
            self.frame(gap)

    def prefix(self, count):
        """Stream frames fast up to count samples a channel, all before the first boundary."""
        assert count < 255
        self.frames(count - self.now(), FAST_GAP)

    def new_epoch(self, scene):
        self.scene = scene
        self.sent = [0] * CHANNELS
        self.position = 0

    def now(self):
        return self.sent[0]

    # Ping and depth links

    def ping(self, code, transmit, relaxed=False):
        data = (code << 30) | (transmit & model.TIME_MASK)
        self.act(model.action_word(model.PING, data=data), relaxed)

    def ping_echo(self, code, transmit, delays, amplitude=3000.0, **options):
        echo_plan(self.scene, code, transmit, delays, amplitude, sent=self.sent, **options)
        self.ping(code, transmit)

    def depth(self, channel, delay, relaxed=False):
        data = (channel << 29) | (delay & 0xFFFFF)
        self.act(model.action_word(model.DEPTH, data=data), relaxed)

    def depths(self, delays):
        for channel, delay in enumerate(delays):
            self.depth(channel, delay)

    # APB

    def write(self, address, data, relaxed=False, error=None):
        word = model.action_word(model.APB_WRITE, address=address, data=data)
        index = len(self.words)
        _, got_error, _ = self.act(word, relaxed)
        self.words[index] = model.action_word(model.APB_WRITE, address=address,
                                              data=data, error=got_error)
        if error is not None and error != got_error:
            raise model.ModelError(f"{self.name}: write {address:#x} pslverr {got_error}")
        self.typical += TYPICAL_APB_CYCLES
        return got_error

    def read(self, address, check="auto", error=None):
        word = model.action_word(model.APB_READ, address=address, checked=False)
        index = len(self.words)
        data, got_error, known = self.act(word)
        if check is True and not known:
            raise model.ModelError(f"{self.name}: read {address:#x} cannot be predicted")
        checked = known and check is not False
        self.words[index] = model.action_word(model.APB_READ, address=address,
                                              data=data if checked else 0,
                                              error=got_error, checked=checked)
        if error is not None and error != got_error:
            raise model.ModelError(f"{self.name}: read {address:#x} pslverr {got_error}")
        self.checked_reads += int(checked)
        self.typical += TYPICAL_APB_CYCLES
        return data if known else None

    def load_replica(self, code, words=None):
        words = REPLICA_WORDS[code] if words is None else words
        for bin_index, word in enumerate(words):
            self.write(replica_address(code, bin_index), word, error=0)

    def configure_code(self, code, lead, length):
        self.write(lead_address(code), lead, error=0)
        self.write(length_address(code), length, error=0)

    # Resets

    def core_reset(self, length=CORE_RESET_CYCLES, settle=64):
        self.act(model.action_word(model.CORE_RESET, length=length))
        self.typical += length
        self.wait(length + settle)

    def apb_reset(self, length=APB_RESET_CYCLES, settle=64):
        self.act(model.action_word(model.APB_RESET, length=length))
        self.typical += 3 * length
        self.wait(4 * length + settle)

    # Result stream

    def result_ready(self, cycles, period=0, left=0):
        """Hold res_tready low, or high once in every period cycles, for the given time."""
        self.act(model.action_word(model.RESULT_READY, cycles=cycles, period=period, left=left))

    # Timing helpers

    def quiet(self, margin=100):
        """Wait until every block has ended and the boundary rule allows an event."""
        state = self.model
        while True:
            blocks = len(state.blocks)
            done = blocks == 0 or state.block_finished(blocks - 1, state.now) is True
            since = (state.min_distance(state.last_boundary, state.now)
                     if state.last_boundary is not None else 10 ** 9)
            if done and since >= model.RULE_AFTER_BOUNDARY + margin:
                return
            self.wait(max(256, model.RULE_AFTER_BOUNDARY + margin - since))

    def stream_until_boundary(self, channel, gap):
        """Stream samples until the given channel has just reached its next boundary."""
        while True:
            count = len(self.model.blocks)
            self.next_sample(self.position)
            self.position = (self.position + 1) % CHANNELS
            blocks = self.model.blocks
            if len(blocks) > count and blocks[-1]["channel"] == channel:
                return
            self.wait(gap - 1)

    def burst_until_boundary(self, channel, gap):
        """Send samples of one channel alone until it reaches its next boundary."""
        count = len(self.model.blocks)
        while len(self.model.blocks) == count:
            self.next_sample(channel)
            self.wait(gap - 1)

    def set_shift(self):
        self.write(model.PRODUCT_SHIFT, self.shift, error=0)

    def finish(self, drain=6000):
        self.wait(drain)
        self.act(model.action_word(model.END))
        if self.model.violations:
            for text in self.model.violations[:20]:
                print(f"  rule: {text}")
            raise model.ModelError(f"{self.name}: {len(self.model.violations)} timing rule violations")
        saturations = self.model.statistics["product_saturations"]
        if saturations:
            raise model.ModelError(f"{self.name}: {saturations} saturated products")

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        model.write_hex(os.path.join(folder, "actions.hex"), self.words, 16)
        model.write_hex(os.path.join(folder, "expected.hex"),
                        model.expected_words(self.model), 17)


def replica_address(code, bin_index):
    return model.REPLICA_BASE + 4 * (256 * code + bin_index)


def lead_address(code):
    return 0x040 + 8 * code


def length_address(code):
    return 0x044 + 8 * code


def echo_plan(scene, code, transmit, delays, amplitude=3000.0, second=0.4, spacing=45,
              sent=None):
    """Add the main and the second target echo of one ping on every channel."""
    assert amplitude <= ECHO_LIMIT
    starts = [transmit + delay for delay in delays]
    scale = [amplitude * (1.0 - 0.05 * channel) for channel in range(CHANNELS)]
    scene.echo(code, starts, scale, sent)
    scene.echo(code, [s + spacing for s in starts], [second * a for a in scale], sent)


def enable_codes(stim, codes, relaxed=False):
    stim.write(model.CODE_ENABLE, sum(1 << code for code in codes), relaxed=relaxed, error=0)


# Cases

def setup_codes(stim, codes, lead, lengths, delays):
    stim.depths(delays)
    for code, length in zip(codes, lengths):
        stim.load_replica(code)
        stim.configure_code(code, lead, length)
    stim.set_shift()
    enable_codes(stim, codes)
    stim.wait(100)


def case_workload():
    stim = Stimulus("workload")
    delays = [20 + 18 * channel for channel in range(CHANNELS)]
    pings = {2: [(0, 2)], 60: [(1, 60)], 120: [(2, 120)], 180: [(3, 180)],
             240: [(0, 240)], 284: [(2, 284)], 300: [(3, 300)], 380: [(0, 380)]}
    stim.new_epoch(Scene(seed=11))
    stim.write(model.IRQ_ENABLE, 0x1, error=0)
    setup_codes(stim, range(4), 8, [160, 160, 300, 160], delays)

    # Pace every channel at 200 kS/s
    for frame in range(700):
        stim.frame(48)
        for code, transmit in pings.get(frame, []):
            stim.ping_echo(code, transmit, delays)
    return stim


def case_reset_core():
    stim = Stimulus("reset_core")
    gap = 12
    delays = [24 + 18 * channel for channel in range(CHANNELS)]

    # Run code 0 in the first epoch
    stim.new_epoch(Scene(seed=21))
    setup_codes(stim, [0], 8, [150], delays)
    stim.prefix(2)
    stim.ping_echo(0, 2, delays)
    stim.prefix(250)
    stim.frames(132, gap)

    # Cut the second block of channel 0 in its magnitude phase
    stim.stream_until_boundary(0, gap)
    stim.wait(950)
    stim.core_reset()

    # Check the reset state
    for address, value in [(model.CODE_ENABLE, 0), (model.PRODUCT_SHIFT, 15),
                           (model.SAMPLE_COUNT, 0), (model.STATUS, 0),
                           (model.IRQ_STATUS, 0), (lead_address(0), 0),
                           (length_address(0), 0)]:
        assert stim.read(address, check=True) == value

    # Start the new time base behind beats of other channels
    stim.new_epoch(Scene(seed=22))
    stim.position = 3
    for _ in range(CHANNELS - 3):
        stim.step(gap)
    stim.frames(40, gap)
    stim.wait(64)
    assert stim.read(model.SAMPLE_COUNT, check=True) == 40
    assert stim.read(model.STATUS, check=True) == 0x2

    # Reload the replica, realign and run code 0 again
    setup_codes(stim, [0], 8, [150], delays)
    stim.ping_echo(0, stim.now(), delays)
    stim.prefix(250)
    stim.frames(180, gap)
    return stim


def case_reset_apb():
    stim = Stimulus("reset_apb")
    gap = 12
    delays = [30 + 16 * channel for channel in range(CHANNELS)]
    stim.new_epoch(Scene(seed=31))

    # Cut a replica load with bridge resets
    stim.depths(delays)
    for bin_index in range(256):
        stim.write(replica_address(1, bin_index), REPLICA_WORDS[1][bin_index], error=0)
        if bin_index in (0, 77, 255):
            stim.apb_reset()
    stim.configure_code(1, 6, 180)
    stim.set_shift()
    stim.write(model.IRQ_ENABLE, 0x5, error=0)
    enable_codes(stim, [1])
    stim.wait(100)
    stim.prefix(2)
    stim.ping_echo(1, 2, delays)
    stim.prefix(220)

    # Reset the bridge in mid-traffic and read the configuration back
    for round_index in range(6):
        stim.frames(12, gap)
        stim.apb_reset()
        assert stim.read(model.CODE_ENABLE, check=True) == 0x2
        assert stim.read(lead_address(1), check=True) == 6
        assert stim.read(length_address(1), check=True) == 180
        stim.read(model.PRODUCT_SHIFT, check=True)
        stim.read(model.IRQ_ENABLE, check=True)
        bin_index = 37 * round_index
        assert stim.read(replica_address(1, bin_index), check=True) == REPLICA_WORDS[1][bin_index]
        stim.write(model.IRQ_ENABLE, 0x5 ^ ((round_index & 1) << 1), error=0)
        stim.apb_reset()
        stim.read(model.IRQ_ENABLE, check=True)

    # Ping again in a quiet period and run on
    stim.quiet()
    stim.ping_echo(1, stim.now(), delays, amplitude=2000.0)
    stim.frames(180, gap)
    return stim


def case_reset_both():
    stim = Stimulus("reset_both")
    gap = 12
    delays = [28 + 17 * channel for channel in range(CHANNELS)]

    # Leave an unknown start state with both resets together
    stim.apb_reset(settle=0)
    stim.core_reset()
    for address, value in [(model.CODE_ENABLE, 0), (model.PRODUCT_SHIFT, 15),
                           (model.STATUS, 0), (model.IRQ_ENABLE, 0),
                           (model.BLOCK_CYCLES_MAX, 0), (lead_address(2), 0)]:
        assert stim.read(address, check=True) == value

    # Run code 2 and reset the core while a block runs
    stim.new_epoch(Scene(seed=41))
    setup_codes(stim, [2], 8, [200], delays)
    stim.prefix(2)
    stim.ping_echo(2, 2, delays)
    stim.prefix(250)
    stim.frames(22, gap)
    stim.wait(500)
    stim.core_reset()
    assert stim.read(model.CODE_ENABLE, check=True) == 0

    # Reset the bridge alone and keep the configuration
    stim.write(lead_address(2), 0x1234, error=0)
    stim.write(model.IRQ_ENABLE, 0x3, error=0)
    stim.apb_reset()
    assert stim.read(lead_address(2), check=True) == 0x1234
    assert stim.read(model.IRQ_ENABLE, check=True) == 0x3

    # Assert both resets in each order
    stim.core_reset(settle=0)
    stim.apb_reset()
    assert stim.read(lead_address(2), check=True) == 0
    stim.write(length_address(2), 0x0F0F, error=0)
    stim.apb_reset(settle=0)
    stim.core_reset()
    assert stim.read(length_address(2), check=True) == 0

    # Run again after all resets
    stim.new_epoch(Scene(seed=42))
    setup_codes(stim, [2], 8, [150], delays)
    stim.prefix(2)
    stim.ping_echo(2, 2, delays)
    stim.prefix(250)
    stim.frames(160, gap)
    return stim


def case_registers():
    stim = Stimulus("registers")
    registers = [model.CODE_ENABLE, model.PRODUCT_SHIFT, model.SAMPLE_COUNT, model.STATUS,
                 model.IRQ_STATUS, model.IRQ_ENABLE, model.BLOCK_CYCLES,
                 model.BLOCK_CYCLES_MAX]
    registers += [lead_address(code) for code in range(4)]
    registers += [length_address(code) for code in range(4)]

    # Read every reset value
    for address in registers:
        stim.read(address, check=True)

    # Write and read back every field
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0x00000000):
        for address in registers:
            stim.write(address, pattern, error=0)
        for address in registers:
            stim.read(address, check=True)
    stim.write(model.PRODUCT_SHIFT, 0x0000000B, error=0)
    assert stim.read(model.PRODUCT_SHIFT + 1, check=True) == 0xB
    stim.write(lead_address(3) + 2, 0x00012345, error=0)
    assert stim.read(lead_address(3), check=True) == 0x2345

    # Hit the holes of the map
    for address in (0x020, 0x024, 0x038, 0x03C, 0x060, 0x064, 0x07C, 0x080,
                    0x100, 0x7FC, 0x800, 0xFFC):
        stim.write(address, 0xFFFFFFFF, error=1)
        stim.read(address, check=True, error=1)

    # Write and read replica words
    for code, bin_index, word in [(0, 0, 0x12345678), (1, 128, 0x80017FFF),
                                  (2, 7, 0xDEADBEEF), (3, 255, 0x00FF00FF)]:
        stim.write(replica_address(code, bin_index), word, error=0)
        assert stim.read(replica_address(code, bin_index), check=True) == word

    # Discard a ping of a disabled code, beside ACCESS_ERROR from the holes
    stim.ping(1, 100)
    stim.wait(100)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x14
    stim.write(model.IRQ_STATUS, 0x3, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x14
    stim.write(model.IRQ_ENABLE, 0x7, error=0)
    stim.write(model.IRQ_STATUS, 0x4, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
    stim.write(model.IRQ_STATUS, 0x10, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x0

    # Start the time base on channel 0 alone
    delays = [40] * CHANNELS
    stim.new_epoch(Scene(seed=51))
    setup_codes(stim, [0], 4, [150], delays)
    stim.next_sample(0)
    stim.wait(64)
    assert stim.read(model.STATUS, check=True) == 0x2
    assert stim.read(model.SAMPLE_COUNT, check=True) == 1
    stim.ping_echo(0, 1, delays)
    stim.wait(100)
    assert stim.read(model.STATUS, check=True) == 0x202

    # Read the status of a running block
    for _ in range(255):
        stim.next_sample(0)
    stim.wait(200)
    assert stim.read(model.STATUS, check=True) == 0x207
    stim.wait(3000)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x1
    stim.read(model.BLOCK_CYCLES, check=False)
    stim.read(model.BLOCK_CYCLES_MAX, check=False)
    stim.write(model.BLOCK_CYCLES_MAX, 0, error=0)
    assert stim.read(model.BLOCK_CYCLES_MAX, check=True) == 0
    stim.write(model.IRQ_STATUS, 0x1, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x0
    assert stim.read(model.SAMPLE_COUNT, check=True) == 256

    # Stall the sample link behind a loading block
    for _ in range(129):
        stim.next_sample(0)
    stim.wait(3000)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x3
    stim.write(model.IRQ_STATUS, 0x2, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x1
    stim.write(model.IRQ_STATUS, 0x1, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x0
    assert stim.read(model.SAMPLE_COUNT, check=True) == 385

    # Ignore writes to read-only registers
    for address in (model.SAMPLE_COUNT, model.STATUS, model.BLOCK_CYCLES):
        stim.write(address, 0xFFFFFFFF, error=0)
    assert stim.read(model.SAMPLE_COUNT, check=True) == 385
    stim.write(model.IRQ_ENABLE, 0x0, error=0)
    return stim


def case_replica_load():
    stim = Stimulus("replica_load")
    gap = 24
    delays = [22 + 17 * channel for channel in range(CHANNELS)]
    stim.new_epoch(Scene(seed=61))

    # Run codes 0 to 2
    setup_codes(stim, range(3), 8, [150, 200, 250], delays)
    stim.configure_code(3, 8, 200)
    for code, transmit in ((0, 2), (1, 40), (2, 90)):
        stim.prefix(transmit)
        stim.ping_echo(code, transmit, delays, amplitude=2500.0)
    stim.prefix(250)

    # Load code 3 across every phase of a running block
    stim.stream_until_boundary(0, gap)
    stim.load_replica(3)

    # Rewrite words over the product phase of code 0 at stepped offsets
    for step, offset in enumerate(range(0, 16, 2)):
        stim.stream_until_boundary((step + 1) % CHANNELS, gap)
        stim.wait(330 + offset)
        for bin_index in range(offset * 16, offset * 16 + 24):
            stim.write(replica_address(3, bin_index), REPLICA_WORDS[3][bin_index], error=0)

    # Read code 3 back while a block runs
    stim.stream_until_boundary(2, gap)
    for bin_index in range(256):
        assert stim.read(replica_address(3, bin_index), check=True) == REPLICA_WORDS[3][bin_index]

    # Refuse a write to an enabled code
    stim.quiet()
    stim.write(replica_address(0, 5), 0x11111111, error=1)
    assert stim.read(replica_address(0, 5), check=True) == REPLICA_WORDS[0][5]

    # Refuse a write to a code that the running block still uses
    stim.stream_until_boundary(3, gap)
    stim.wait(150)
    enable_codes(stim, [0, 1], relaxed=True)
    stim.wait(100)
    for bin_index in (9, 10):
        stim.write(replica_address(2, bin_index), 0x22222222, error=1)
        assert stim.read(replica_address(2, bin_index), check=True) == REPLICA_WORDS[2][bin_index]
    stim.quiet()
    stim.write(replica_address(2, 9), 0x22222222, error=0)
    assert stim.read(replica_address(2, 9), check=True) == 0x22222222
    stim.write(replica_address(2, 9), REPLICA_WORDS[2][9], error=0)

    # Enable code 3 and ping it
    enable_codes(stim, [0, 1, 3])
    stim.wait(100)
    stim.ping_echo(3, stim.now(), delays)
    stim.frames(225, gap)
    return stim


def case_window_edges():
    stim = Stimulus("window_edges")
    gap = 12
    length = 190

    # Place each window end at a different phase of its channel's block grid
    phases = [0, 1, 2, 64, 126, 127, 100, 17]
    ends = [16 * channel + 256 + phases[channel] for channel in range(CHANNELS)]
    depths = [end - length for end in ends]

    # Put the largest peak in the last 128 lags of every window
    scene = Scene(seed=71)
    last_offsets = [1, 2, 20, 64, 127, 100, 5, 128]
    scene.echo(0, [ends[c] - last_offsets[c] for c in range(CHANNELS)], [3500.0] * CHANNELS)
    scene.echo(0, [depths[c] + 10 for c in range(CHANNELS)], [1500.0] * CHANNELS)
    stim.new_epoch(scene)

    stim.depths(depths)
    for code, window in ((0, length), (1, 100)):
        stim.load_replica(code)
        stim.configure_code(code, 0, window)
    stim.set_shift()
    enable_codes(stim, [0, 1])
    stim.wait(100)
    stim.ping(0, 0)

    # Re-ping 50 samples after the window ends
    second = length + 50
    stim.prefix(second)
    scene.echo(0, [end + 80 for end in ends], [3000.0] * CHANNELS, stim.sent)
    stim.ping(0, second)
    stim.frames(121, gap)

    # Move two depths while both windows are open, then ping code 1
    stim.quiet()
    moved = list(depths)
    for channel in (0, 2):
        moved[channel] += 20
        stim.depth(channel, moved[channel])
    stim.wait(100)
    third = stim.now()
    scene.echo(1, [third + d + 12 for d in moved], [2800.0] * CHANNELS, stim.sent)
    stim.ping(1, third)
    stim.frames(320, gap)
    return stim


def case_window_overlap():
    stim = Stimulus("window_overlap")
    gap = 20
    delays = [26 + 15 * channel for channel in range(CHANNELS)]
    stim.new_epoch(Scene(seed=81))
    setup_codes(stim, range(3), 8, [260, 200, 200], delays)

    # Hold one lag in windows of three codes, with a tie between codes 1 and 2
    stim.prefix(10)
    stim.ping_echo(0, 10, delays, amplitude=2500.0)
    stim.prefix(70)
    stim.ping_echo(1, 70, delays, amplitude=2500.0)
    stim.ping_echo(2, 70, delays, amplitude=2500.0)
    echo_plan(stim.scene, 0, 130, delays, amplitude=2000.0, sent=stim.sent)

    # Start a new window of code 0 before its old one ends
    stim.prefix(200)
    stim.ping_echo(0, 200, delays, amplitude=2600.0)

    # End code 1's old window before the next block with a late ping
    stim.stream_until_boundary(5, gap)
    stim.quiet()
    stim.ping(1, 100)

    # Queue a third ping of code 0 until a block start frees a slot
    stim.ping_echo(0, stim.now(), delays, amplitude=2400.0)
    stim.frames(200, gap)
    return stim


def case_streams():
    stim = Stimulus("streams", backpressure=True)
    delays = [20 + 16 * channel for channel in range(CHANNELS)]
    stim.new_epoch(Scene(seed=91))
    setup_codes(stim, [0, 1], 4, [100, 100], delays)

    # Queue a burst of pings, two of them beyond the free slots
    for code, transmit in ((0, 2), (1, 2), (0, 120), (1, 150), (0, 240), (1, 250)):
        stim.ping_echo(code, transmit, delays, amplitude=2500.0)

    # Burst the samples so that blocks queue and the hold rule stalls the link
    stim.frames(420, 1)
    stim.quiet()
    stim.depths([delay + 7 for delay in delays])
    stim.wait(400)
    stim.frames(60, 2)
    return stim


def case_stale_ping():
    stim = Stimulus("stale_ping")
    gap = 12
    delays = [24 + 16 * channel for channel in range(CHANNELS)]

    # Run code 0 with a long window, then reset the core
    stim.new_epoch(Scene(seed=101))
    setup_codes(stim, [0], 8, [2000], delays)
    stim.prefix(2)
    stim.ping_echo(0, 2, delays)
    stim.prefix(250)
    stim.frames(40, gap)
    stim.wait(300)
    stim.core_reset()

    # Discard the pings of every code after the reset
    for code in range(4):
        stim.ping(code, 30 + code)
    stim.wait(100)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x4
    stim.write(model.IRQ_STATUS, 0x4, error=0)
    assert stim.read(model.STATUS, check=True) == 0x0

    # Run codes 0 and 1 in the new time base, with an echo but no window
    stim.new_epoch(Scene(seed=102))
    setup_codes(stim, [0, 1], 8, [2000, 2000], delays)
    stim.frames(40, gap)
    echo_plan(stim.scene, 0, 40, delays, amplitude=2500.0, sent=stim.sent)

    # Ping code 1, disable it, and enable it again after a block start
    stim.quiet()
    stim.ping_echo(1, stim.now(), delays)
    stim.prefix(250)
    stim.frames(50, gap)
    stim.quiet()
    enable_codes(stim, [0])
    stim.wait(100)
    stim.ping(1, stim.now())
    stim.wait(100)
    stim.read(model.IRQ_STATUS, check="auto")
    stim.stream_until_boundary((stim.model.blocks[-1]["channel"] + 1) % CHANNELS, gap)
    stim.quiet()
    enable_codes(stim, [0, 1])
    stim.wait(100)
    stim.ping_echo(0, stim.now(), delays)
    stim.frames(225, gap)
    return stim

def case_meetings():
    stim = Stimulus("meetings")
    gap = 48
    delays = [30 + 16 * channel for channel in range(CHANNELS)]
    stim.new_epoch(Scene(seed=121))
    setup_codes(stim, [0, 1], 8, [400, 200], delays)
    stim.prefix(2)
    stim.ping_echo(0, 2, delays, amplitude=2500.0)
    stim.prefix(250)

    # Move each channel's depth while that channel's block is in flight; the open window keeps its own
    moved = [delay + 500 for delay in delays]
    for channel in range(CHANNELS):
        stim.stream_until_boundary(channel, gap)
        stim.wait(400)
        stim.depth(channel, moved[channel])

    # Change the product shift while a block runs; the block keeps the shift it started with
    stim.stream_until_boundary(2, gap)
    stim.wait(400)
    stim.write(model.PRODUCT_SHIFT, stim.shift + 1, relaxed=True, error=0)

    # Read the replica of a running code while the lanes read it
    stim.stream_until_boundary(5, gap)
    stim.wait(330)
    for bin_index in range(0, 256, 17):
        assert stim.read(replica_address(0, bin_index), check=True) == REPLICA_WORDS[0][bin_index]

    # Present a depth event and a ping together; the ping takes the new depth
    stim.quiet()
    moved[3] = delays[3] + 40
    stim.depth(3, moved[3])
    stim.ping_echo(1, stim.now(), moved, amplitude=2500.0)
    stim.frames(300, gap)
    return stim


def case_result_stall():
    stim = Stimulus("result_stall")
    stim.new_epoch(Scene(seed=131, length=1000))
    stim.depths([0] * CHANNELS)
    for code in (0, 1):
        stim.load_replica(code)
    stim.configure_code(0, 0, 3000)
    stim.configure_code(1, 0, 64)
    stim.set_shift()
    stim.write(model.IRQ_ENABLE, 1 << model.BLOCK_DONE, error=0)
    enable_codes(stim, [0])
    stim.wait(100)

    # Pace the result stream while a block of channel 0 owns every lag and closes no window
    pace = 64
    stim.ping(0, 0)
    stim.result_ready(16000, period=pace, left=model.RESULT_QUEUE + 1)
    for _ in range(model.POINTS):
        stim.next_sample(0)
        stim.wait(FAST_GAP - 1)
    stim.wait(16500)
    records = stim.model.blocks[0]["records"]
    assert len(records) == model.LAGS and not any(word >> 63 for word in records)

    # Fill every channel's history with blocks that have no code
    stim.quiet()
    stim.write(model.IRQ_ENABLE, 0, error=0)
    enable_codes(stim, [])
    stim.position = 1
    stim.frames(model.POINTS, FAST_GAP)

    # Hold the result stream low while every channel queues a block behind the running one
    stim.quiet()
    enable_codes(stim, [0, 1])
    stim.wait(100)
    stim.ping(0, 0)
    stim.ping(1, 30)
    stim.wait(100)
    stim.result_ready(20000)
    for channel in list(range(CHANNELS)) + [0]:
        stim.burst_until_boundary(channel, FAST_GAP)
    stim.next_sample(1)
    stim.frames(40, 48)
    return stim


def send_samples(stim, channel, count):
    for _ in range(count):
        stim.next_sample(channel)
        stim.wait(FAST_GAP - 1)


def case_result_reserve():
    stim = Stimulus("result_reserve")
    far = 5000
    hold = 3800

    # Run codes 0 and 1 on channel 0 alone
    scene = Scene(seed=141, length=600)
    scene.echo(1, [236] + [None] * (CHANNELS - 1), [3000.0] + [0.0] * (CHANNELS - 1))
    scene.echo(0, [372] + [None] * (CHANNELS - 1), [2500.0] + [0.0] * (CHANNELS - 1))
    stim.new_epoch(scene)
    stim.depths([0] + [far] * (CHANNELS - 1))
    for code in (0, 1):
        stim.load_replica(code)
        stim.configure_code(code, 0, 200)
    stim.set_shift()
    enable_codes(stim, [0, 1])
    stim.wait(100)
    send_samples(stim, 0, 3 * model.LAGS - 1)

    # Open windows 228 to 427 of code 1 and 369 to 568 of code 0
    stim.quiet()
    stim.ping(1, 228)
    stim.ping(0, 369)
    stim.wait(300)
    send_samples(stim, 0, 1)
    stim.quiet()

    # End both windows with short ones: code 0's at 383, code 1's at 246, before the next block
    stim.write(length_address(0), 1, error=0)
    stim.ping(0, 383)
    stim.wait(100)
    stim.write(length_address(1), 10, error=0)
    stim.ping(1, 246)
    stim.wait(100)
    for code in (0, 1):
        stim.write(length_address(code), 200, error=0)
    stim.wait(300)

    # Hold the stream while code 0's pass fills the queue and code 1's pass starts with a peak record
    stim.result_ready(hold)
    stim.burst_until_boundary(0, FAST_GAP)
    block = stim.model.blocks[-1]
    kinds = [word >> 63 for word in block["records"]]
    assert block["first"] == 256 and kinds == [0] * 14 + [1, 0, 1, 1], kinds
    assert model.decode_record(block["records"][-1])["code"] == 1
    stim.quiet()

    # Run code 0 alone on channels 6 and 7 in a new time base
    stim.core_reset()
    scene = Scene(seed=142, length=600)
    scene.echo(0, [None] * 6 + [340, 220], [0.0] * 6 + [3000.0, 3000.0])
    stim.new_epoch(scene)
    stim.depths([far] * 6 + [123, 0])
    stim.load_replica(0)
    stim.configure_code(0, 0, 200)
    stim.set_shift()
    enable_codes(stim, [0])
    stim.wait(100)
    send_samples(stim, 0, 1)
    stim.burst_until_boundary(6, FAST_GAP)
    send_samples(stim, 7, 3 * model.LAGS - 17)

    # Open windows 212 to 411 on channel 7 and 335 to 534 on channel 6
    stim.quiet()
    stim.ping(0, 212)
    stim.wait(300)
    send_samples(stim, 7, 1)
    stim.quiet()

    # End them at 240 on channel 7 and at 440 on channel 6 with a newer window
    stim.depth(6, 200)
    stim.wait(100)
    stim.ping(0, 240)
    stim.wait(300)

    # Hold the stream while channel 6 fills the queue and channel 7's block starts with a peak record
    stim.result_ready(hold)
    stim.burst_until_boundary(6, FAST_GAP)
    stim.burst_until_boundary(7, FAST_GAP)
    filling, starting = stim.model.blocks[-2:]
    assert filling["first"] == 224 and len(filling["records"]) == model.RESULT_QUEUE + 1
    assert not any(word >> 63 for word in filling["records"])
    assert starting["first"] == 240 and starting["records"][0] >> 63 == 1
    return stim


CASE_BUILDERS = {
    "workload": case_workload,
    "reset_core": case_reset_core,
    "reset_apb": case_reset_apb,
    "reset_both": case_reset_both,
    "registers": case_registers,
    "replica_load": case_replica_load,
    "window_edges": case_window_edges,
    "window_overlap": case_window_overlap,
    "streams": case_streams,
    "stale_ping": case_stale_ping,
    "meetings": case_meetings,
    "result_stall": case_result_stall,
    "result_reserve": case_result_reserve,
}


def build(name):
    stim = CASE_BUILDERS[name]()
    stim.finish()
    return stim


def summary(stim):
    statistics = stim.model.statistics
    records = sum(len(epoch) for epoch in stim.model.epochs)
    peaks = statistics["peak_records"]
    return (f"{len(stim.words)} actions, about {stim.typical} cycles, {statistics['blocks']} blocks, "
            f"{records} records ({peaks} peaks), {len(stim.model.epochs)} epochs, "
            f"{stim.checked_reads} checked reads, shift saturations "
            f"{statistics['product_saturations']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_BUILDERS)
    for name in names:
        print(f"case {name}: building", flush=True)
        stim = build(name)
        stim.save(os.path.join(arguments.output, name))
        print(f"case {name}: {summary(stim)}", flush=True)
    print("cases written")


if __name__ == "__main__":
    main()
