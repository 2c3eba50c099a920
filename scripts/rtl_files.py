#!/usr/bin/env python3
import json
import os
import re
import sys

level = sys.argv[1]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def from_design_file():
    for name in (f"designs/{level}.json", "design.json"):
        path = os.path.join(root, name)
        if os.path.exists(path):
            with open(path) as handle:
                config = json.load(handle)
            if config.get("top") == level:
                return config["files"]
    return []


# Without a design file, the modules instantiated from rtl/LEVEL.sv are
# followed, one module per file.
def from_instances():
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.M)
    found = []
    pending = [level]
    while pending:
        module = pending.pop()
        path = f"rtl/{module}.sv"
        if path in found or not os.path.exists(os.path.join(root, path)):
            continue
        found.append(path)
        with open(os.path.join(root, path)) as handle:
            text = re.sub(r"//.*", "", handle.read())
        pending.extend(instance.findall(text))
    packages = sorted(p for p in os.listdir(os.path.join(root, "rtl")) if p.endswith("_pkg.sv"))
    return [f"rtl/{p}" for p in packages] + sorted(found)


files = from_design_file() or from_instances()
print(" ".join(f for f in files if "/models/" not in f))
