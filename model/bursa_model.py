#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "bursa_pkg.sv"


# PACKAGE CONSTANTS

def load_package(path=PACKAGE):
    """Integer localparams of the RTL package, so the model and RTL share one set of codes."""
    values = {}
    for match in re.finditer(r"localparam\s+(?:int|logic\s*\[\d+:\d+\])\s+(\w+)\s*=\s*([^;]+);",
                             path.read_text()):
        text = match.group(2).strip()
        number = re.fullmatch(r"(?:\d+'[hdb])?([0-9a-fA-F_]+)", text)
        if number is None:
            continue
        digits = number.group(1).replace("_", "")
        base = 16 if "'h" in text else 2 if "'b" in text else 10
        values[match.group(1)] = int(digits, base)
    return values


PKG = load_package()
WORD = PKG["WORD_BLOCKS"]
LANES = PKG["LANES"]
POSITIONS = PKG["POSITIONS"]
WORDS_PER_ROUND = PKG["WORDS_PER_ROUND"]
SLOTS = POSITIONS // LANES
START_LEVEL = PKG["START_LEVEL"]
BUFFER = 2 * WORD
LINE_RATE = 6.25                    # blocks per core cycle, four lanes


# BLOCKS

def control(kind, rest=0):
    return (rest << 10) | (kind << 2) | PKG["SYNC_CONTROL"]


IDLE = control(PKG["TYPE_IDLE"])
ERROR = control(PKG["TYPE_IDLE"], sum(0x1E << (7 * i) for i in range(8)))
TERM0 = control(PKG["TYPE_TERM0"])
TERMINATE_TYPES = {0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF}


def start_block(tag):
    return control(PKG["TYPE_START"], tag & ((1 << 56) - 1))


def data_block(tag):
    return ((tag & ((1 << 64) - 1)) << 2) | PKG["SYNC_DATA"]


def terminate_block(tag):
    return control(0x87, (tag & 0xFFFF) << 8)


def oam_block(tag):
    return control(PKG["TYPE_ORDERED"], (PKG["OCODE_OAM"] << 24) | ((tag & 0xFFF) << 28))


def overhead_block(cal, request, acknowledge, lane):
    d1 = (acknowledge << 2) | (request << 1) | cal
    d2 = lane
    return control(PKG["TYPE_ORDERED"], d1 | (d2 << 8) | ((~(d1 ^ d2) & 0xFF) << 16)
                   | (PKG["OCODE_OVERHEAD"] << 24))


def kind_of(block):
    sync = block & 3
    if sync == PKG["SYNC_DATA"]:
        return "data"
    if sync != PKG["SYNC_CONTROL"]:
        return "bad"
    kind = (block >> 2) & 0xFF
    if kind == PKG["TYPE_IDLE"]:
        return "idle" if block >> 10 == 0 else "other"
    if kind == PKG["TYPE_START"]:
        return "start"
    if kind in TERMINATE_TYPES:
        return "terminate"
    if kind == PKG["TYPE_ORDERED"]:
        code = (block >> 34) & 0xF
        if code == PKG["OCODE_OAM"]:
            return "oam"
        if code == PKG["OCODE_OVERHEAD"]:
            return "overhead"
    return "other"


# CALENDARS

def position(slot, lane):
    return slot * LANES + lane


def word_positions(c):
    """Position of each block of datapath word c: block 4s+L is slot 2c+s on lane L."""
    return [position(2 * c + s, lane) for s in range(2) for lane in range(LANES)]


def lane_confined(paths):
    per_lane = paths // LANES
    sizes = [SLOTS // per_lane + (1 if g >= per_lane - SLOTS % per_lane else 0) for g in range(per_lane)]
    calendar = [None] * POSITIONS
    for p in range(paths):
        lane, group = p % LANES, p // LANES
        first = sum(sizes[:group])
        for slot in range(first, first + sizes[group]):
            calendar[position(slot, lane)] = p
    return calendar


def round_robin(paths):
    return [pos % paths for pos in range(POSITIONS)]


def contiguous(paths):
    return [pos * paths // POSITIONS for pos in range(POSITIONS)]


def random_calendar(paths, seed):
    rng = random.Random(seed)
    order = list(range(POSITIONS))
    rng.shuffle(order)
    calendar = [None] * POSITIONS
    for i, pos in enumerate(order):
        calendar[pos] = i if i < paths else rng.randrange(paths)
    return calendar


def calendar_cases():
    cases = []
    for paths in (8, 16, 24):
        cases.append((f"lane-confined-{paths}", paths, lane_confined(paths)))
        cases.append((f"round-robin-{paths}", paths, round_robin(paths)))
        cases.append((f"contiguous-{paths}", paths, contiguous(paths)))
        cases.append((f"random-{paths}", paths, random_calendar(paths, seed=paths)))
    cases.append(("one-path-80", 1, contiguous(1)))
    cases.append(("two-path-40", 2, contiguous(2)))
    cases.append(("two-path-40-interleaved", 2, round_robin(2)))
    return cases


def word_takes(calendar, paths):
    takes = []
    for c in range(WORDS_PER_ROUND):
        take = [0] * paths
        for pos in word_positions(c):
            if calendar[pos] is not None and calendar[pos] < paths:
                take[calendar[pos]] += 1
        takes.append(take)
    return takes


# RECEIVE GATHER RATE

def gather_rate(calendar, paths, rounds=400, line=False, spare_words=20):
    """Cycles per round of the gather; with line=True words arrive at line rate
    and the backlog is checked against the deskew buffer's spare entries."""
    takes = word_takes(calendar, paths)
    count = [0] * paths
    c = 0
    words = 0
    cycle = 0
    stalls = 0
    backlog_peak = 0
    while words < rounds * WORDS_PER_ROUND:
        arrived = int(cycle * LINE_RATE / WORD) if line else words + 1
        available = arrived > words
        backlog_peak = max(backlog_peak, arrived - words)

        # stall check on the registered counts, before this cycle's drain
        take = takes[c]
        fits = all(count[p] + take[p] <= BUFFER for p in range(paths))

        fullest = max(range(paths), key=lambda p: (count[p], -p))
        count[fullest] -= min(WORD, count[fullest])

        if available and fits:
            for p in range(paths):
                count[p] += take[p]
            c = (c + 1) % WORDS_PER_ROUND
            words += 1
        elif available:
            stalls += 1
        cycle += 1
    return {
        "cycles_per_round": cycle / rounds,
        "stalls_per_round": stalls / rounds,
        "rate": POSITIONS * rounds / cycle,
        "backlog_peak": backlog_peak,
        "backlog_ok": backlog_peak <= spare_words,
    }


# TRANSMIT SCATTER RATE

def scatter_rate(calendar, paths, rounds=400, read_latency=2, credit=True, buffer=BUFFER, accounts=False):
    """Cycles per round of the transmit word with the scatter refill loop:
    a refill is chosen one cycle ahead, issued the next cycle and usable
    read_latency cycles after issue. Reads in flight and the decided read
    count against free space; with credit the word sent in the deciding
    cycle frees its blocks for the decision. With accounts the word is
    decided on blocks read, landed or not, and built read_latency cycles
    later, when they have landed."""
    takes = word_takes(calendar, paths)
    demand = [sum(t[p] for t in takes) for p in range(paths)]
    count = [min(buffer, demand[p]) for p in range(paths)]
    in_flight = [0] * paths
    arrivals = deque()
    decided = None
    c = 0
    words = 0
    cycle = 0
    stalls = 0
    while words < rounds * WORDS_PER_ROUND:
        while arrivals and arrivals[0][0] == cycle:
            _, p, n = arrivals.popleft()
            count[p] += n
            in_flight[p] -= n
        start_count = list(count)

        # transmit word
        take = takes[c]
        usable = [count[p] + (in_flight[p] if accounts else 0) for p in range(paths)]
        sent = all(usable[p] >= take[p] for p in range(paths))
        if sent:
            for p in range(paths):
                from_flight = min(take[p], in_flight[p]) if accounts and count[p] < take[p] else 0
                count[p] -= take[p] - from_flight
                in_flight[p] -= from_flight
                arrivals_taken(arrivals, p, from_flight)
            c_next = (c + 1) % WORDS_PER_ROUND
            words += 1
        else:
            c_next = c
            stalls += 1

        # issue last cycle's decision
        pending = [0] * paths
        if decided is not None:
            p = decided
            in_flight[p] += WORD
            arrivals.append((cycle + read_latency, p, WORD))
            decided = None

        # decide the next refill, most urgent first
        best = None
        for p in range(paths):
            if demand[p] == 0:
                continue
            held = start_count[p] - (take[p] if credit and sent else 0)
            supply = held + in_flight[p] + pending[p]
            if buffer - supply < WORD:
                continue
            deadline = words_until_empty(takes, c_next if credit else c, p, supply)
            if best is None or deadline < best[0]:
                best = (deadline, p)
        if best is not None:
            decided = best[1]

        c = c_next
        cycle += 1
    return {
        "cycles_per_round": cycle / rounds,
        "stalls_per_round": stalls / rounds,
        "rate": POSITIONS * rounds / cycle,
    }


def arrivals_taken(arrivals, p, n):
    """Blocks still in flight that a decided word takes: they land straight into that word."""
    for i, (when, path, size) in enumerate(arrivals):
        if n == 0:
            break
        if path == p:
            used = min(n, size)
            arrivals[i] = (when, path, size - used)
            n -= used


def words_until_empty(takes, c, p, supply):
    words = 0
    while True:
        supply -= takes[(c + words) % WORDS_PER_ROUND][p]
        if supply < 0 or words > 4 * WORDS_PER_ROUND:
            return words
        words += 1


# RECEIVE MAP READ RATE

def map_rate(paths_slots, read_latency=2, give_back=False, cycles=20000, ratio=1.005):
    """Blocks per cycle read for each path by the map scheduler. With give_back
    a path is read again only after the give-back of its previous read, which
    returns read_latency + 1 cycles after issue."""
    paths = len(paths_slots)
    rate = [slots / POSITIONS * LINE_RATE * ratio / WORD for slots in paths_slots]
    accumulator = [0.0] * paths
    owed = [0] * paths
    ready_at = [0] * paths
    read = [0] * paths
    pointer = 0
    for cycle in range(cycles):
        for p in range(paths):
            accumulator[p] += rate[p]
            if accumulator[p] >= 1.0:
                accumulator[p] -= 1.0
                owed[p] = min(3, owed[p] + 1)
        for step in range(paths):
            p = (pointer + step) % paths
            if owed[p] and cycle >= ready_at[p]:
                owed[p] -= 1
                read[p] += WORD
                if give_back:
                    ready_at[p] = cycle + read_latency + 1
                pointer = (p + 1) % paths
                break
    return [(read[p] / cycles, rate[p] * WORD) for p in range(paths)]


# BLOCK STREAM RULES

class MapPath:
    """Map side of one path: words of eight from the queue, the START_LEVEL
    rule, idles only at packet boundaries, a start inside a packet after lost
    input, and the underrun sequence."""

    def __init__(self):
        self.in_packet = False
        self.dropping = False
        self.started_at = None        # slot of this word's start block

    def word(self, queue):
        out = []
        self.started_at = None
        while len(out) < WORD and queue:
            kind = kind_of(queue[0])
            if kind == "start" and self.in_packet:
                # input was lost: end the packet, the start is read again
                self.end_packet(out)
                break
            if kind == "start" and not (may_start(queue) and fills_word(queue, WORD - len(out))):
                break
            block = queue.popleft()
            if self.dropping and kind != "start":
                continue
            self.dropping = False
            if kind == "start":
                self.in_packet = True
                self.started_at = len(out)
            elif kind == "terminate":
                self.in_packet = False
            out.append(block)
        if len(out) < WORD and self.in_packet:
            self.end_packet(out)
            self.dropping = True
        return out + [IDLE] * (WORD - len(out))

    def end_packet(self, out):
        """Error block and TERM0; with one slot left the error block replaces
        the last block, and a start there is sent as an idle instead."""
        self.in_packet = False
        if len(out) == WORD - 1:
            if self.started_at == len(out) - 1:
                out[-1] = IDLE
                return
            out.pop()
        out += [ERROR, TERM0]


def fills_word(queue, free):
    """A packet starting in a word fills the rest of the word or ends in it."""
    for i, block in enumerate(queue):
        if i >= free or kind_of(block) == "terminate":
            return True
    return False


def may_start(queue):
    """A start block at the head may go when START_LEVEL blocks are held from it or its packet's end is held."""
    if len(queue) >= START_LEVEL:
        return True
    return any(kind_of(b) == "terminate" for b in queue)


class ScatterPath:
    """Transmit side of one path: blocks handed to its positions, with the
    START_LEVEL rule and OAM insertion at packet boundaries."""

    def __init__(self):
        self.in_packet = False
        self.dropping = False
        self.term_due = False

    def next_block(self, queue, oam, oam_free):
        if self.term_due:
            self.term_due = False
            return TERM0, False
        while self.dropping and queue and kind_of(queue[0]) != "start":
            queue.popleft()
        if self.in_packet:
            if not queue:
                self.in_packet = False
                self.dropping = True
                self.term_due = True
                return ERROR, False
            block = queue.popleft()
            if kind_of(block) == "terminate":
                self.in_packet = False
            return block, False
        if queue and kind_of(queue[0]) == "start" and may_start(queue):
            self.dropping = False
            self.in_packet = True
            return queue.popleft(), False
        if oam and oam_free:
            return oam.popleft(), True
        return IDLE, False


def remove_idles(blocks):
    return [b for b in blocks if kind_of(b) != "idle"]


def split_oam(blocks):
    kept, oam = [], []
    for b in blocks:
        (oam if kind_of(b) == "oam" else kept).append(b)
    return kept, oam


def check_boundaries(stream):
    """Idles and OAM blocks only between packets; returns the first fault or None."""
    in_packet = False
    for i, b in enumerate(stream):
        kind = kind_of(b)
        if kind in ("idle", "oam") and in_packet:
            return f"{kind} inside a packet at block {i}"
        if kind == "start":
            if in_packet:
                return f"start inside a packet at block {i}"
            in_packet = True
        elif kind == "terminate":
            in_packet = False
    return None


# END-TO-END LOOPBACK WITH RESIZE

def make_packets(path, count, rng, longest=60):
    packets = []
    for n in range(count):
        length = rng.randrange(2, longest)
        tag = (path << 40) | (n << 16)
        body = [start_block(tag)] + [data_block(tag | i) for i in range(1, length - 1)]
        packets.append(body + [terminate_block(tag | length)])
    return packets


def loopback(calendar_a, calendar_b, paths, periods=6, rounds_per_period=40, switch_period=3,
             rx_switch_period=None, seed=1):
    """Client packets and OAM blocks go through demap, scatter, the lanes,
    gather, filter and map. The transmit side switches from calendar A to B at
    switch_period; the receive side switches at rx_switch_period (by default
    the same period, as C announces it). Returns per-path faults."""
    if rx_switch_period is None:
        rx_switch_period = switch_period
    rng = random.Random(seed)
    sent_packets = {p: make_packets(p, 400, rng) for p in range(paths)}
    tx_queue = {p: deque(remove_idles(b for packet in sent_packets[p] for b in packet)) for p in range(paths)}
    tx_oam = {p: deque(oam_block((p << 8) | i) for i in range(3)) for p in range(paths)}
    oam_sent = {p: list(tx_oam[p]) for p in range(paths)}
    scatter = {p: ScatterPath() for p in range(paths)}
    line = {p: [] for p in range(paths)}
    received = {p: [] for p in range(paths)}

    for period in range(periods):
        tx_cal = calendar_b if period >= switch_period else calendar_a
        rx_cal = calendar_b if period >= rx_switch_period else calendar_a
        for _ in range(rounds_per_period):
            for c in range(WORDS_PER_ROUND):
                oam_used = set()
                word = []

                # transmit: each position takes its path's next block
                for pos in word_positions(c):
                    p = tx_cal[pos]
                    block = IDLE
                    if p is not None and p < paths:
                        block, used = scatter[p].next_block(tx_queue[p], tx_oam[p], p not in oam_used)
                        if used:
                            oam_used.add(p)
                        line[p].append(block)
                    word.append(block)

                # receive: gather by the calendar in use
                for pos, block in zip(word_positions(c), word):
                    p = rx_cal[pos]
                    if p is not None and p < paths:
                        received[p].append(block)

    faults = {}
    for p in range(paths):
        fault = check_boundaries(line[p])
        if fault:
            faults[p] = "transmit: " + fault
    for p in range(paths):
        kept, oam = split_oam(remove_idles(received[p]))
        queue = deque(kept)
        mapper = MapPath()
        out = []
        while queue:
            before = len(queue)
            out += mapper.word(queue)
            if len(queue) == before:
                break
        fault = check_boundaries(received[p]) or check_boundaries(out)
        got = [b for b in out if kind_of(b) != "idle"]
        want = [b for b in line[p] if kind_of(b) not in ("idle", "oam")]
        if fault:
            faults[p] = "receive: " + fault
        elif got != want[:len(got)] or len(got) < len(want) - START_LEVEL - WORD:
            faults[p] = "receive: blocks differ from those sent"
        elif oam != oam_sent[p][:len(oam)]:
            faults[p] = "OAM lost or out of order"
    return faults


def resize_pair(calendar, paths):
    """Calendar B moves one slot from the last path to the first."""
    b = list(calendar)
    for pos in range(POSITIONS - 1, -1, -1):
        if b[pos] == paths - 1 and paths > 1:
            b[pos] = 0
            break
    return b


# TEST CASES

def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, paths, calendar in calendar_cases():
        lines = [f"{(0x80 | p) if p is not None else 0:02x}" for p in calendar]
        (folder / f"calendar_{name}.hex").write_text("\n".join(lines) + "\n")
        if name in ("random-16", "two-path-40"):
            resized = resize_pair(calendar, paths)
            lines = [f"{(0x80 | p) if p is not None else 0:02x}" for p in resized]
            (folder / f"calendar_{name}_resized.hex").write_text("\n".join(lines) + "\n")
    return sorted(p.name for p in folder.iterdir())


# REPORT

def rate_table(read_latency):
    rows = []
    for name, paths, calendar in calendar_cases():
        rx = gather_rate(calendar, paths)
        rx_line = gather_rate(calendar, paths, line=True)
        landed = scatter_rate(calendar, paths, read_latency=read_latency)
        accounts = scatter_rate(calendar, paths, read_latency=read_latency, accounts=True)
        rows.append((name, rx, rx_line, landed, accounts))
    return rows


def print_rates(read_latency):
    print(f"read latency {read_latency} cycles, buffers {BUFFER} blocks, line rate {LINE_RATE} blocks per cycle")
    print(f"{'calendar':24} {'rx cyc/rnd':>10} {'stalls':>6} {'rate':>5} {'backlog':>7}"
          f" {'tx landed':>9} {'rate':>5} {'tx accounts':>11} {'rate':>5}")
    worst = {"rx": LINE_RATE * 2, "landed": LINE_RATE * 2, "accounts": LINE_RATE * 2}
    for name, rx, rx_line, landed, accounts in rate_table(read_latency):
        print(f"{name:24} {rx['cycles_per_round']:10.2f} {rx['stalls_per_round']:6.2f} {rx['rate']:5.2f}"
              f" {rx_line['backlog_peak']:7d} {landed['cycles_per_round']:9.2f} {landed['rate']:5.2f}"
              f" {accounts['cycles_per_round']:11.2f} {accounts['rate']:5.2f}")
        worst["rx"] = min(worst["rx"], rx["rate"])
        worst["landed"] = min(worst["landed"], landed["rate"])
        worst["accounts"] = min(worst["accounts"], accounts["rate"])
    print("lowest rate: " + ", ".join(f"{k} {v:.2f}" for k, v in worst.items()) + f" against {LINE_RATE}")
    return worst


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bursa-MAP reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    rates = sub.add_parser("rates", help="gather and scatter rates per calendar")
    rates.add_argument("--read-latency", type=int, default=2)
    scatter = sub.add_parser("scatter", help="scatter rate against read latency and buffer size")
    scatter.add_argument("--calendar", default="one-path-80")
    maprate = sub.add_parser("map", help="map read rate with and without give-back")
    maprate.add_argument("--read-latency", type=int, default=2)
    loop = sub.add_parser("loopback", help="end-to-end blocks through a one-slot resize")
    loop.add_argument("--calendar", default="random-16")
    cases = sub.add_parser("cases", help="write calendar files for the testbench")
    cases.add_argument("--folder", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args(argv)

    named = {name: (paths, calendar) for name, paths, calendar in calendar_cases()}
    if args.command == "rates":
        print_rates(args.read_latency)
    elif args.command == "scatter":
        paths, calendar = named[args.calendar]
        print(f"{args.calendar}: transmit rate, blocks per cycle")
        print(f"{'latency':>7} " + " ".join(f"{'buf ' + str(b):>7}" for b in (16, 24, 32)))
        for latency in (1, 2, 3, 4):
            rates_row = [scatter_rate(calendar, paths, read_latency=latency, buffer=b)["rate"] for b in (16, 24, 32)]
            print(f"{latency:7d} " + " ".join(f"{r:7.2f}" for r in rates_row))
    elif args.command == "map":
        for label, slots in (("one-path-80", [80]), ("two-path-40", [40, 40]), ("16 x 5", [5] * 16)):
            for give_back in (False, True):
                result = map_rate(slots, args.read_latency, give_back)
                read = sum(r for r, _ in result)
                need = sum(n for _, n in result)
                print(f"{label:12} {'serial' if give_back else 'pipelined':9} read {read:5.2f} need {need:5.2f} blocks/cycle")
    elif args.command == "loopback":
        paths, calendar = named[args.calendar]
        faults = loopback(calendar, resize_pair(calendar, paths), paths)
        print("loopback", args.calendar, "faults:", faults or "none")
        return 1 if faults else 0
    elif args.command == "cases":
        for name in write_cases(args.folder):
            print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
