#!/usr/bin/env python3
import argparse
import os
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUT = os.path.join(ROOT, "build", "own")
WINDOW_PS = 150.0

parser = argparse.ArgumentParser()
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
arguments = parser.parse_args()


# A session that wrote no table says why in the last FAIL line of its log.
def session_failure(table):
    log = os.path.splitext(table)[0] + ".log"
    if not os.path.exists(log):
        return ""
    with open(log) as stream:
        reasons = [line.split(": ", 1)[1].strip() for line in stream if line.startswith("FAIL ") and ": " in line]
    return reasons[-1] if reasons else ""


def finish(verdict, text):
    line = f"{verdict} lane_table: {text}"
    print(line)
    with open(os.path.join(OUT, "lane_table.txt"), "w") as result:
        result.write(line + "\n")
    sys.exit(verdict != "PASS")


rows = []
sources = set()
for corner in arguments.corners:
    path = os.path.join(OUT, "lane_table", f"{corner}.tsv")
    if not os.path.exists(path):
        finish("FAIL", session_failure(path) or f"no figures {path}")
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) < 2:
            finish("FAIL", f"{path} has no header")
        sources.add(header[1])
        for line in stream:
            lane, receive_pins, setup, hold, transmit_pins, late, early = line.split()
            rows.append((int(lane), corner, int(receive_pins), float(setup), float(hold),
                         int(transmit_pins), float(late), float(early)))
if sorted({row[0] for row in rows}) != [0, 1, 2, 3]:
    finish("FAIL", f"lanes {sorted({row[0] for row in rows})} found, not 0 to 3")

# The transmit slacks are margins inside the window, so the latest transition
# lies 150 ps less the setup slack after the falling tx_fclk edge, and the
# earliest 150 ps less the hold slack before it. Both include the clock
# uncertainty, as the constraints do.
if sources == {"flat"}:
    source = "the routed netlists and their parasitics, flat"
elif sources == {"dry"}:
    source = "netlists without parasitics, a dry run"
else:
    source = "the top's placed database with the partitions' timing views, an estimate before routing"
note = (f"Timed from {source}, in function mode. Receive slacks are against data valid from "
        f"200 ps before to 200 ps after the rising ``rx_fclk`` edge. Transmit transitions are given "
        f"in ps from the falling ``tx_fclk`` edge of the lane, and must lie within {WINDOW_PS:.0f} ps "
        f"of it, with the clock uncertainty counted against them.")
lines = [
    "Lane windows",
    "============",
    "",
    *textwrap.wrap(note, 78),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Lane",
    "     - Corner",
    "     - Receive setup slack (ps)",
    "     - Receive hold slack (ps)",
    "     - Earliest transmit transition (ps)",
    "     - Latest transmit transition (ps)",
    "     - Met",
]
misses = []
for lane, corner, receive_pins, setup, hold, transmit_pins, late, early in sorted(rows):
    earliest = early - WINDOW_PS
    latest = WINDOW_PS - late
    met = min(setup, hold, late, early) >= 0
    if not met:
        misses.append(f"lane {lane} at {corner}")
    lines += [f"   * - {lane}", f"     - {corner}", f"     - {setup:.1f}", f"     - {hold:.1f}",
              f"     - {earliest:+.1f}", f"     - {latest:+.1f}", f"     - {'yes' if met else 'no'}"]
with open(os.path.join(OUT, "lane_table.rst"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

worst_receive = min(min(row[3], row[4]) for row in rows)
worst_transmit = max(max(WINDOW_PS - row[6], WINDOW_PS - row[7]) for row in rows)
figures = (f"worst receive slack {worst_receive:.1f} ps, transmit transitions within {worst_transmit:.1f} ps "
           f"of falling tx_fclk (limit {WINDOW_PS:.0f}), {len(rows)} rows in build/own/lane_table.rst")
if misses:
    finish("FAIL", f"outside the window: {', '.join(misses)}; {figures}")
# A dry run or an estimate from the timing views is never a sign-off.
if sources != {"flat"}:
    finish("FAIL", f"not a sign-off run ({source}); {figures}")
finish("PASS", figures)
