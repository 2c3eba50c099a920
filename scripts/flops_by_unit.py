#!/usr/bin/env python3
"""Count the flip-flops and clock gates of a flat netlist by unit (first two instance levels)."""
import collections
import re
import sys

SEQUENTIAL = re.compile(r'^\s+((?:DFF|SDF|DHL|DLL|ICG)\w*)\s+\\?(\S+)\s*\(', re.M)

if len(sys.argv) != 2:
    sys.exit('usage: flops_by_unit.py NETLIST')

text = open(sys.argv[1]).read()
units = collections.Counter()
for match in SEQUENTIAL.finditer(text):
    levels = match.group(2).split('.')
    unit = '.'.join(levels[:2]) if len(levels) > 2 else (levels[0] if len(levels) > 1 else '(top)')
    units[unit] += 1

if not units:
    sys.exit(f'flops_by_unit: no flip-flop or clock gate found in {sys.argv[1]}')
total = sum(units.values())
cells = len(re.findall(r'^\s+\w+_ASAP7_75t_\w+\s', text, re.M))
print(f'{total} flip-flops and clock gates of {cells} cells')
for unit, count in units.most_common():
    print(f'{count:8d}  {unit}')
