#!/usr/bin/env python3
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bursa_model as m

MARGIN = 1.2
TESTS = []


def test(function):
    TESTS.append(function)
    return function


@test
def package_constants():
    assert m.WORD == 8 and m.POSITIONS == 80 and m.START_LEVEL == 24
    assert m.kind_of(m.IDLE) == "idle"
    assert m.kind_of(m.ERROR) == "other"
    assert m.kind_of(m.TERM0) == "terminate"
    assert m.kind_of(m.oam_block(5)) == "oam"
    assert m.kind_of(m.overhead_block(1, 0, 1, 2)) == "overhead"
    assert m.kind_of(m.start_block(1)) == "start"
    assert m.kind_of(m.data_block(1)) == "data"


@test
def deskew_word_order():
    assert m.word_positions(0) == list(range(8))
    assert m.word_positions(9) == list(range(72, 80))
    assert m.position(slot=3, lane=2) == 14
    # block 4s+L of word c is slot 2c+s on lane L
    assert m.word_positions(2)[5] == m.position(slot=5, lane=1)


@test
def calendars():
    confined = m.lane_confined(16)
    for p in range(16):
        places = [pos for pos, owner in enumerate(confined) if owner == p]
        assert len(places) == 5
        assert all(pos % 4 == p % 4 for pos in places)
    assert sorted(set(m.lane_confined(24))) == list(range(24))
    assert m.round_robin(16)[17] == 1
    for paths in (8, 16, 24):
        assert sorted(set(m.random_calendar(paths, seed=paths))) == list(range(paths))


@test
def gather_keeps_line_rate():
    for name, paths, calendar in m.calendar_cases():
        rate = m.gather_rate(calendar, paths)["rate"]
        assert rate >= m.LINE_RATE * MARGIN, (name, rate)
        assert m.gather_rate(calendar, paths, line=True)["backlog_ok"], name


@test
def scatter_keeps_line_rate_on_accounts():
    for name, paths, calendar in m.calendar_cases():
        rate = m.scatter_rate(calendar, paths, read_latency=3, accounts=True)["rate"]
        assert rate >= m.LINE_RATE * MARGIN, (name, rate)


@test
def scatter_on_landed_blocks_falls_short():
    paths, calendar = 1, m.contiguous(1)
    assert abs(m.scatter_rate(calendar, paths, read_latency=2)["rate"] - 16 / 3) < 0.01
    assert m.scatter_rate(calendar, paths, read_latency=1)["rate"] >= m.LINE_RATE


@test
def map_give_back_serialised():
    release = sum(r for r, _ in m.map_rate([80], give_back=False))
    give_back = sum(r for r, _ in m.map_rate([80], give_back=True))
    assert release >= m.LINE_RATE
    assert abs(give_back - 8 / 3) < 0.01


@test
def start_level_rule():
    short = deque([m.start_block(1)] + [m.data_block(i) for i in range(10)])
    path = m.MapPath()
    assert path.word(short) == [m.IDLE] * 8
    assert len(short) == 11

    short.append(m.terminate_block(2))
    word = path.word(short)
    assert word[0] == m.start_block(1) and m.IDLE not in word

    long = deque([m.start_block(3)] + [m.data_block(i) for i in range(m.START_LEVEL - 1)])
    assert m.MapPath().word(long)[0] == m.start_block(3)


@test
def underrun_sequence():
    path = m.MapPath()
    queue = deque([m.start_block(1)] + [m.data_block(i) for i in range(30)])
    path.word(queue)
    queue.clear()
    queue.extend(m.data_block(i) for i in range(3))
    word = path.word(queue)
    assert word[:5] == [m.data_block(0), m.data_block(1), m.data_block(2), m.ERROR, m.TERM0]
    assert word[5:] == [m.IDLE] * 3

    queue.extend([m.data_block(9), m.start_block(7), m.terminate_block(7)])
    word = path.word(queue)
    assert word[:2] == [m.start_block(7), m.terminate_block(7)]

    # one slot left: the error block replaces the last block read
    path = m.MapPath()
    queue = deque([m.start_block(1)] + [m.data_block(i) for i in range(30)])
    path.word(queue)
    queue.clear()
    queue.extend(m.data_block(i) for i in range(7))
    assert path.word(queue)[6:] == [m.ERROR, m.TERM0]


@test
def start_inside_packet():
    path = m.MapPath()
    queue = deque([m.start_block(1)] + [m.data_block(i) for i in range(30)])
    path.word(queue)
    queue.clear()
    queue.extend([m.data_block(0), m.start_block(2), m.terminate_block(2)])
    word = path.word(queue)
    assert word[:3] == [m.data_block(0), m.ERROR, m.TERM0]
    assert path.word(queue)[:2] == [m.start_block(2), m.terminate_block(2)]

    # a packet cut after its start, next start in the last slot: the first goes as an idle
    path = m.MapPath()
    path.in_packet = True
    queue = deque([m.data_block(i) for i in range(5)])
    queue.extend([m.terminate_block(0), m.start_block(3), m.start_block(4), m.terminate_block(4)])
    word = path.word(queue)
    assert word == [m.data_block(i) for i in range(5)] + [m.terminate_block(0), m.IDLE, m.IDLE]
    assert m.check_boundaries(word) is None
    assert path.word(queue)[:2] == [m.start_block(4), m.terminate_block(4)]


@test
def oam_only_at_boundaries():
    path = m.ScatterPath()
    queue = deque([m.start_block(1), m.data_block(2), m.terminate_block(3)])
    oam = deque([m.oam_block(1)])
    out = [path.next_block(queue, oam, True)[0] for _ in range(5)]
    assert out == [m.start_block(1), m.data_block(2), m.terminate_block(3), m.oam_block(1), m.IDLE]
    assert m.check_boundaries(out) is None
    assert m.check_boundaries([m.start_block(1), m.IDLE, m.terminate_block(1)]) is not None


@test
def resize_loses_nothing():
    for name, paths, calendar in m.calendar_cases():
        faults = m.loopback(calendar, m.resize_pair(calendar, paths), paths, periods=4, switch_period=2)
        assert not faults, (name, faults)


@test
def late_receive_switch_is_seen():
    calendar = m.random_calendar(16, seed=16)
    faults = m.loopback(calendar, m.resize_pair(calendar, 16), 16, periods=4, switch_period=2, rx_switch_period=3)
    assert faults


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
