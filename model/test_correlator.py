"""Correlator model tests"""

import filecmp
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import correlator as model
import make_cases as cases

CHANNELS = model.CHANNELS
GAP = 12


# Ownership oracle

class Window:
    """A window as a list of versions, each valid from a block index on."""

    def __init__(self, code, transmit, starts, ends, first_block=0):
        self.code = code
        self.transmit = transmit
        self.starts = starts
        self.first_block = first_block
        self.versions = [(first_block, ends)]

    def cut(self, from_block, ends):
        self.versions.append((from_block, ends))

    def end(self, block_index, channel):
        current = None
        for first, ends in self.versions:
            if block_index >= first:
                current = ends[channel]
        return current

    def holds(self, block_index, channel, time):
        if block_index < self.first_block:
            return False
        return self.starts[channel] <= time < self.end(block_index, channel)


def owner(windows, block_index, channel, time):
    holders = [w for w in windows if w.holds(block_index, channel, time)]
    if not holders:
        return None
    return max(holders, key=lambda w: (w.transmit, -w.code))


def lag_records(block):
    return [model.decode_record(word) for word in block["records"]]


def check_against_oracle(stim, windows):
    """Compare every lag and peak record of a run with the oracle; return the peaks found."""
    blocks = stim.model.blocks
    owned = {}

    # Compare the owner of every lag
    for index, block in enumerate(blocks):
        channel, first = block["channel"], block["first"]
        records = lag_records(block)
        lags = {r["time"]: r for r in records if r["kind"] == 0}
        assert len(lags) == sum(1 for r in records if r["kind"] == 0), "lag given twice"
        for x in range(model.LAGS):
            time = first + x
            expected = owner(windows, index, channel, time)
            got = lags.get(time)
            if expected is None:
                assert got is None, f"block {index} lag {time}: unowned lag has a record"
                continue
            assert got is not None, f"block {index} ch{channel} lag {time}: missing code {expected.code}"
            assert got["code"] == expected.code, \
                f"block {index} ch{channel} lag {time}: code {got['code']}, oracle {expected.code}"
            owned.setdefault((id(expected), channel), []).append((time, got["magnitude"]))

    # Find every close and its peak record
    peaks = {}
    expected_count = 0
    for window in windows:
        for channel in range(CHANNELS):
            for index, block in enumerate(blocks):
                if block["channel"] != channel or index < window.first_block:
                    continue
                end = window.end(index, channel)
                if block["first"] + model.LAGS - 1 < end - 1:
                    continue
                lags = [(t, m) for t, m in owned.get((id(window), channel), []) if t < end]
                if lags:
                    field = max(m for _, m in lags)
                    time = min(t for t, m in lags if m == field)
                    records = lag_records(block)
                    position = [i for i, r in enumerate(records)
                                if r["kind"] == 1 and r["code"] == window.code
                                and r["time"] == time and r["magnitude"] == field]
                    assert len(position) == 1, f"window {window.code}/{window.transmit} ch{channel}: peak missing"
                    for i, r in enumerate(records):
                        if r["kind"] == 0 and r["code"] == window.code:
                            assert (i < position[0]) == (r["time"] < end), \
                                f"window {window.code}/{window.transmit} ch{channel}: peak out of order"
                    peaks[(window.code, window.transmit, channel)] = time
                    expected_count += 1
                break
    found = sum(1 for block in blocks for r in lag_records(block) if r["kind"] == 1)
    assert found == expected_count, f"{found} peak records, oracle {expected_count}"
    return peaks


def block_closing(stim, window, channel):
    for index, block in enumerate(stim.model.blocks):
        if block["channel"] == channel and index >= window.first_block:
            if block["first"] + model.LAGS - 1 >= window.end(index, channel) - 1:
                return index
    return None


# Scenarios

def test_window_edges():
    stim = cases.Stimulus("test_window_edges")
    length = 190
    phases = [0, 1, 2, 64, 126, 127, 100, 17]
    ends = [16 * c + 256 + phases[c] for c in range(CHANNELS)]
    depths = [end - length for end in ends]
    scene = cases.Scene(seed=7)
    offsets = [1, 2, 20, 64, 127, 100, 5, 128]
    strong = [ends[c] - offsets[c] for c in range(CHANNELS)]
    scene.echo(0, strong, [3500.0] * CHANNELS)
    scene.echo(0, [d + 10 for d in depths], [1500.0] * CHANNELS)
    stim.new_epoch(scene)

    stim.depths(depths)
    for code, window in ((0, length), (1, 100)):
        stim.load_replica(code)
        stim.configure_code(code, 0, window)
    stim.set_shift()
    cases.enable_codes(stim, [0, 1])
    stim.wait(100)
    stim.ping(0, 0)

    # Re-ping 50 samples after the window ends
    second = length + 50
    stim.prefix(second)
    scene.echo(0, [end + 80 for end in ends], [3000.0] * CHANNELS, stim.sent)
    stim.ping(0, second)
    stim.frames(121, GAP)

    # Move two depths inside the open windows
    stim.quiet()
    moved = list(depths)
    for channel in (0, 2):
        moved[channel] += 20
        stim.depth(channel, moved[channel])
    stim.wait(100)
    third = stim.now()
    third_block = len(stim.model.blocks)
    scene.echo(1, [third + d + 12 for d in moved], [2800.0] * CHANNELS, stim.sent)
    stim.ping(1, third)
    stim.frames(320, GAP)
    stim.finish()

    first = Window(0, 0, depths, ends)
    reping = Window(0, second, [e + 50 for e in ends], [e + 50 + length for e in ends])
    late = Window(1, third, [third + d for d in moved], [third + d + 100 for d in moved],
                  first_block=third_block)
    peaks = check_against_oracle(stim, [first, reping, late])

    for channel in range(CHANNELS):
        assert peaks[(0, 0, channel)] == strong[channel], f"ch{channel}: peak not at the strong echo"
    print(f"last 128 lags: peaks at {strong} on phases {phases}")
    reping_closed = [c for c in range(CHANNELS) if (0, second, c) in peaks]
    for channel in reping_closed:
        assert peaks[(0, second, channel)] == ends[channel] + 80
    print(f"re-ping: windows closed with their own peak on channels {reping_closed}")
    starts = {}
    for block in stim.model.blocks:
        for r in lag_records(block):
            if r["code"] == 1 and r["kind"] == 0:
                starts.setdefault(r["channel"], r["time"])
    assert starts[0] == third + moved[0] and starts[2] == third + moved[2]
    print(f"depth event: code 1 starts at {starts}, code 0 windows kept their depths")


def test_window_overlap():
    stim = cases.Stimulus("test_window_overlap")
    gap = 20
    delays = [26 + 15 * c for c in range(CHANNELS)]
    stim.new_epoch(cases.Scene(seed=8))
    cases.setup_codes(stim, range(3), 8, [260, 200, 200], delays)
    stim.prefix(10)
    stim.ping_echo(0, 10, delays, amplitude=2500.0)
    stim.prefix(70)
    stim.ping_echo(1, 70, delays, amplitude=2500.0)
    stim.ping_echo(2, 70, delays, amplitude=2500.0)
    stim.prefix(200)
    stim.ping_echo(0, 200, delays, amplitude=2600.0)

    # End code 1's window early with a late ping, and queue a third ping of code 0
    stim.stream_until_boundary(5, gap)
    stim.quiet()
    late_block = len(stim.model.blocks)
    stim.ping(1, 100)
    third = stim.now()
    stim.ping_echo(0, third, delays, amplitude=2400.0)
    assert stim.model.ping_queue, "third ping of code 0 found a free slot"
    stim.frames(200, gap)
    stim.finish()

    def span(transmit, length):
        starts = [transmit - 8 + d for d in delays]
        return starts, [s + length for s in starts]

    old_starts, old_ends = span(10, 260)
    new_starts, new_ends = span(200, 260)
    third_starts, third_ends = span(third, 260)
    code0_old = Window(0, 10, old_starts, new_starts)
    code0_new = Window(0, 200, new_starts, new_ends)
    code1_old = Window(1, 70, *span(70, 200))
    code2 = Window(2, 70, *span(70, 200))
    late_starts, late_ends = span(100, 200)
    code1_late = Window(1, 100, late_starts, late_ends, first_block=late_block)
    code1_old.cut(late_block, late_starts)

    # The slot frees at the start of the block that closes the old window on its last channel
    release = max(block_closing(stim, code0_old, c) for c in range(CHANNELS))
    code0_third = Window(0, third, third_starts, third_ends, first_block=release + 1)
    code0_new.cut(release + 1, third_starts)
    windows = [code0_old, code0_new, code1_old, code2, code1_late, code0_third]
    peaks = check_against_oracle(stim, windows)

    assert not any(key[0] == 2 for key in peaks), "code 2 lost every tie but has a peak"
    before_first = [c for c in range(CHANNELS) if block_closing(stim, code1_old, c) is not None
                    and code1_old.end(block_closing(stim, code1_old, c), c)
                    <= stim.model.blocks[block_closing(stim, code1_old, c)]["first"]]
    assert before_first, "no window closed before a block's first lag"
    print(f"ties to code 1, cut windows, close before the first lag on channels {before_first}, "
          f"queued ping from block {release + 1}")


def test_disabled_code_is_cleared():
    stim = cases.Stimulus("test_disabled_code")
    delays = [24 + 16 * c for c in range(CHANNELS)]
    stim.new_epoch(cases.Scene(seed=9))
    cases.setup_codes(stim, [0, 1], 8, [2000, 2000], delays)
    stim.prefix(10)
    stim.ping_echo(1, 10, delays)
    stim.prefix(250)
    stim.frames(40, GAP)
    stim.quiet()
    cases.enable_codes(stim, [0])
    disabled_block = len(stim.model.blocks)
    stim.wait(100)
    stim.ping(1, stim.now())
    stim.wait(100)
    state = stim.model
    assert state.event_state(state.irq[model.TX_DISCARD], state.now) == 1
    stim.stream_until_boundary(4, GAP)
    stim.quiet()
    cases.enable_codes(stim, [0, 1])
    stim.frames(120, GAP)
    stim.finish()

    blocks = stim.model.blocks
    early = [r for b in blocks[:disabled_block] for r in lag_records(b)]
    later = [r for b in blocks[disabled_block:] for r in lag_records(b)]
    assert any(r["code"] == 1 for r in early)
    assert not later, f"{len(later)} records after code 1 was disabled"
    print(f"code 1: {len(early)} records before the disable, none in {len(blocks) - disabled_block} later blocks")


def test_epoch_and_reset_state():
    stim = cases.build("reset_core")
    words = stim.model.expected()
    tags = [tag for tag, _ in words]
    assert tags.count(model.TAG_EPOCH) == 1 and tags[-1] == model.TAG_END
    split = tags.index(model.TAG_EPOCH)
    assert tags[split - 1] == model.TAG_LAST
    second = [model.decode_record(word) for tag, word in words[split + 1:-1]]
    assert min(r["time"] for r in second) < 100
    print(f"reset_core: {split} records in the first epoch, {len(second)} in the second")


def test_access_error():
    stim = cases.Stimulus("test_access_error")
    stim.new_epoch(cases.Scene(seed=13))

    # Set by a hole and cleared by a write of 1
    stim.read(0x020, error=1)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
    stim.write(model.IRQ_STATUS, 0x0F, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
    stim.write(model.IRQ_STATUS, 0x10, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x0

    # Left alone by accesses that are performed
    stim.write(model.IRQ_ENABLE, 0xFFFFFFFF, error=0)
    assert stim.read(model.IRQ_ENABLE, check=True) == 0x1F
    stim.write(cases.replica_address(1, 3), 0x1234, error=0)
    stim.write(model.SAMPLE_COUNT, 0xFFFFFFFF, error=0)
    assert stim.read(model.IRQ_STATUS, check=True) == 0x0

    # Set by a replica write to an enabled code, kept through a bridge reset
    cases.enable_codes(stim, [1])
    stim.write(cases.replica_address(1, 3), 0x5678, error=1)
    stim.apb_reset()
    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
    assert stim.read(model.IRQ_ENABLE, check=True) == 0x1F

    # Cleared by a core reset with its enable
    stim.write(0xFFC, 0, error=1)
    stim.core_reset()
    assert stim.read(model.IRQ_STATUS, check=True) == 0x0
    assert stim.read(model.IRQ_ENABLE, check=True) == 0x0
    stim.finish(drain=100)
    print("ACCESS_ERROR: set by holes and refused replica writes, cleared by a write of 1 and by a core reset")


# Rejection of wrong inputs

def test_rule_checker_rejects_an_event_near_a_boundary():
    stim = cases.Stimulus("test_rule")
    stim.new_epoch(cases.Scene(seed=10))
    cases.setup_codes(stim, [0], 8, [100], [30] * CHANNELS)
    stim.prefix(250)
    stim.stream_until_boundary(0, GAP)
    stim.wait(100)
    stim.ping(0, stim.now())
    try:
        stim.finish()
    except model.ModelError as error:
        print(f"rule checker: rejected ({error})")
        return
    raise AssertionError("an event 100 cycles after a boundary passed the rule checker")


def test_rule_checker_rejects_a_ping_behind_two_depth_events():
    stim = cases.Stimulus("test_depth_rule")
    stim.new_epoch(cases.Scene(seed=12))
    cases.setup_codes(stim, [0], 8, [100], [30] * CHANNELS)
    stim.prefix(20)
    stim.depth(1, 40)
    stim.ping(0, stim.now())
    stim.wait(300)
    stim.depth(1, 50)
    stim.depth(2, 50)
    stim.ping(0, stim.now())
    try:
        stim.finish()
    except model.ModelError as error:
        print(f"rule checker: rejected ({error})")
        return
    raise AssertionError("a ping right behind two depth events passed the rule checker")


def test_corrupted_case_is_rejected():
    folder = tempfile.mkdtemp()
    try:
        stim = cases.build("registers")
        stim.save(folder)
        assert not model.check_case(folder), "fresh case disagrees with the model"
        path = os.path.join(folder, "expected.hex")
        lines = open(path).read().splitlines()
        lines[5] = f"{int(lines[5], 16) ^ 0x10:017x}"
        open(path, "w").write("\n".join(lines) + "\n")
        problems = model.check_case(folder)
        assert problems, "a flipped magnitude bit was not noticed"
        print(f"corrupted record: rejected ({problems[0]})")

        stim.save(folder)
        path = os.path.join(folder, "actions.hex")
        lines = open(path).read().splitlines()
        reads = [i for i, line in enumerate(lines[1:], 1)
                 if int(line, 16) >> 60 == model.APB_READ and not int(line, 16) >> 49 & 1]
        lines[reads[1]] = f"{int(lines[reads[1]], 16) ^ 1:016x}"
        open(path, "w").write("\n".join(lines) + "\n")
        problems = model.check_case(folder)
        assert problems, "a wrong read expectation was not noticed"
        print(f"corrupted read: rejected ({problems[0]})")
    finally:
        shutil.rmtree(folder)


def test_committed_cases_are_current():
    folder = tempfile.mkdtemp()
    try:
        stale = []
        for name in model.RUNS:
            cases.build(name).save(os.path.join(folder, name))
            for file_name in ("actions.hex", "expected.hex"):
                committed = os.path.join(cases.CASES, name, file_name)
                fresh = os.path.join(folder, name, file_name)
                if not os.path.isfile(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    stale.append(f"{name}/{file_name}")
            print(f"  {name}: regenerated", flush=True)
        assert not stale, f"stale cases: {stale}"
        print("committed cases match the generator")
    finally:
        shutil.rmtree(folder)


def run_all():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        print(f"{test.__name__}: running", flush=True)
        try:
            test()
            print(f"{test.__name__}: PASS", flush=True)
        except Exception as error:
            failed += 1
            print(f"{test.__name__}: FAIL {type(error).__name__} {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} correlator tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
