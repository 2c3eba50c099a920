#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUT = os.path.join(ROOT, "build", "own")
SIGNOFF_OUT = os.environ.get("SIGNOFF_OUT", os.path.join(ROOT, "build", "signoff"))

parser = argparse.ArgumentParser()
parser.add_argument("--lane", default=os.path.join(SIGNOFF_OUT, "bursa_lane", "report.json"))
parser.add_argument("--top", default=os.path.join(SIGNOFF_OUT, "bursa_map", "report.json"))
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
arguments = parser.parse_args()
os.makedirs(OUT, exist_ok=True)


def finish(verdict, text, table=""):
    line = f"{verdict} ir_drop: {text}"
    print(line)
    with open(os.path.join(OUT, "ir_drop.txt"), "w") as result:
        result.write(table + line + "\n")
    sys.exit(verdict != "PASS")


# The command's ir check names one item per supply net, drop/NET, and its text
# begins with the drop as a percentage of the supply.
def drops(level, path):
    if not os.path.exists(path):
        finish("FAIL", f"no report {path} for {level}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        finish("FAIL", f"{path} cannot be read: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        figure = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not figure:
            finish("FAIL", f"{level} has no drop for {net}: {item.get('text', '')}")
        found[net] = float(figure.group(1))
    if not found:
        finish("FAIL", f"{path} holds no drop per supply net (was the ir check run?)")
    return found


lane = drops("bursa_lane", arguments.lane)
top = drops("bursa_map", arguments.top)
if set(lane) != set(top):
    finish("FAIL", f"the levels name different supply nets: {sorted(lane)} and {sorted(top)}")

table = f"{'net':8} {'bursa_lane':>10} {'bursa_map':>10} {'sum':>8}  limit {arguments.limit:g}%\n"
over = []
sums = {}
for net in sorted(lane):
    sums[net] = lane[net] + top[net]
    table += f"{net:8} {lane[net]:9.3f}% {top[net]:9.3f}% {sums[net]:7.3f}%\n"
    if sums[net] > arguments.limit:
        over.append(net)

figures = ", ".join(f"{net} {lane[net]:.2f} + {top[net]:.2f} = {sums[net]:.2f}%" for net in sorted(sums))
if over:
    finish("FAIL", f"over {arguments.limit:g}% on {', '.join(over)}: {figures}", table)
finish("PASS", f"{figures} (limit {arguments.limit:g}%)", table)
