#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUT = os.path.join(ROOT, "build", "own")
TABLES = os.path.join(OUT, "clock_tree")

# Insertion and skew in ps, by clock at the top.
LIMITS = {"core_clk": (600.0, 100.0), "rx_fclk*": (350.0, 80.0), "tx_clk": (600.0, 100.0)}
LAUNCH_SPREAD = 40.0

parser = argparse.ArgumentParser()
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--scale", type=float, default=1.0, help="multiplies every limit, to try the check")
arguments = parser.parse_args()


# A session that wrote no table says why in the last FAIL line of its log.
def session_failure(table):
    log = os.path.splitext(table)[0] + ".log"
    if not os.path.exists(log):
        return ""
    with open(log) as stream:
        reasons = [line.split(": ", 1)[1].strip() for line in stream if line.startswith("FAIL ") and ": " in line]
    return reasons[-1] if reasons else ""


def finish(verdict, text, table=""):
    line = f"{verdict} clock_tree: {text}"
    print(line)
    with open(os.path.join(OUT, "clock_tree.txt"), "w") as result:
        result.write(table + line + "\n")
    sys.exit(verdict != "PASS")


def read(level, corner):
    path = os.path.join(TABLES, f"{level}.{corner}.tsv")
    if not os.path.exists(path):
        finish("FAIL", session_failure(path) or f"no arrivals {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) < 2:
            finish("FAIL", f"{path} has no header")
        for line in stream:
            kind, clock, pin, arrival = line.rstrip("\n").split("\t")
            rows.append((kind, clock, pin, float(arrival)))
    return header[-1], rows


def limit_of(clock):
    for pattern, limit in LIMITS.items():
        if fnmatch.fnmatch(clock, pattern):
            return limit
    return None


table = ""
ideal = set()
misses = []
worst = {}
for corner in arguments.corners:
    lane_clocks, lane = read("bursa_lane", corner)
    top_clocks, top = read("bursa_map", corner)

    # The lane's sinks by the port that its clock enters on.
    port_of = {clock: pin for kind, clock, pin, _ in lane if kind == "source"}
    lane_span = {}
    for kind, clock, pin, arrival in lane:
        if kind in ("register", "macro"):
            low, high, count = lane_span.get(port_of.get(clock), (arrival, arrival, 0))
            lane_span[port_of.get(clock)] = (min(low, arrival), max(high, arrival), count + 1)
    if None in lane_span:
        finish("FAIL", f"a lane clock has no source port at {corner}")

    # Through the hierarchy: the top's own sinks, and each partition pin's
    # arrival plus the earliest and latest sink behind that pin in the lane.
    arrivals = {}
    sinks = {}
    for kind, clock, pin, arrival in top:
        if kind in ("register", "macro"):
            arrivals.setdefault(clock, []).append(arrival)
            sinks[clock] = sinks.get(clock, 0) + 1
        elif kind == "partition":
            port = pin.rsplit("/", 1)[1]
            if port not in lane_span:
                finish("FAIL", f"{pin} carries {clock}, but the lane has no sink on {port}")
            low, high, count = lane_span[port]
            arrivals.setdefault(clock, []).extend([arrival + low, arrival + high])
            sinks[clock] = sinks.get(clock, 0) + count

    for clock in sorted(arrivals):
        values = arrivals[clock]
        insertion, skew = max(values), max(values) - min(values)
        limit = limit_of(clock)
        verdict = ""
        if limit:
            insertion_limit, skew_limit = (value * arguments.scale for value in limit)
            verdict = "ok"
            if insertion > insertion_limit or skew > skew_limit:
                verdict = "MISS"
                misses.append(f"{clock} at {corner}")
            previous = worst.get(clock, (0.0, 0.0))
            worst[clock] = (max(previous[0], insertion), max(previous[1], skew))
        limits = f"{limit[0] * arguments.scale:.0f}/{limit[1] * arguments.scale:.0f}" if limit else "-"
        table += f"{corner}  {clock:10} {sinks[clock]:7d} sinks  insertion {insertion:7.1f}  skew {skew:6.1f}  limits {limits:>9}  {verdict}\n"

    launch = [arrival for kind, _, _, arrival in lane if kind == "launch"]
    if not launch:
        finish("FAIL", f"the lane lists no launch register at {corner}")
    spread = max(launch) - min(launch)
    limit = LAUNCH_SPREAD * arguments.scale
    table += f"{corner}  launch     {len(launch):7d} sinks  spread {spread:6.1f}  limit {limit:.0f}  {'ok' if spread <= limit else 'MISS'}\n"
    if spread > limit:
        misses.append(f"launch registers at {corner}")
    worst["launch"] = (0.0, max(worst.get("launch", (0.0, 0.0))[1], spread))
    for level, clocks in (("bursa_lane", lane_clocks), ("bursa_map", top_clocks)):
        if clocks == "ideal":
            ideal.add(level)

figures = ", ".join(f"{clock} {values[0]:.0f}/{values[1]:.0f} ps" if clock != "launch" else f"launch spread {values[1]:.0f} ps"
                    for clock, values in sorted(worst.items()))
if ideal:
    figures += f" (a dry run, ideal clocks in {' and '.join(sorted(ideal))})"
    table += f"ideal clocks in {' and '.join(sorted(ideal))}\n"
if misses:
    finish("FAIL", f"{', '.join(misses)}; worst insertion/skew {figures}", table)
# Ideal clocks measure no tree, so a dry run never passes.
if ideal:
    finish("FAIL", f"no tree measured; worst insertion/skew {figures}", table)
finish("PASS", f"worst insertion/skew {figures}", table)
