#!/usr/bin/env python3
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))

# Reports of the ir check alone, as the signoff command writes them.
# file: (the level's own limit in percent, {net: (drop in percent, drop in mV)})
CASES = {
    "ir_report_lane.json": (1.0, {"VDD": (0.61, 4.3), "VSS": (0.58, 4.1)}),
    "ir_report_top.json": (2.0, {"VDD": (1.84, 12.9), "VSS": (1.77, 12.4)}),
    "ir_report_top_over.json": (2.0, {"VDD": (2.47, 17.3), "VSS": (1.77, 12.4)}),
}

for name, (limit, nets) in CASES.items():
    items = [{"name": f"drop/{net}", "status": "pass" if share <= limit else "fail",
              "text": f"{share:.5g} % (at most {limit:g}), {millivolts:.3g} mV at u_cell (10, 20)"}
             for net, (share, millivolts) in nets.items()]
    status = "pass" if all(item["status"] == "pass" for item in items) else "fail"
    report = {"verdict": "OPEN", "checks": {"ir": {"status": status, "items": items}}}
    with open(os.path.join(HERE, name), "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")
