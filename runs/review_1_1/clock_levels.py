#!/usr/bin/env python3
# ============================================================================
# clock_levels.py    Clock gate levels above every scan flop
# ============================================================================

import re
import sys
from collections import Counter

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
driver = {}
flops = []
for master, name, body in instance.findall(text):
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if master.startswith(("BUF", "HB", "INV")):
        driver[pins.get("Y", "")] = (master, name, pins.get("A", ""))
    elif master.startswith("ICG"):
        driver[pins.get("GCLK", "")] = (master, name, pins.get("CLK", ""))
    elif master.startswith("AO22"):
        driver[pins.get("Y", "")] = (master, name, None)
    if master.startswith("SDF"):
        flops.append((name, pins.get("CLK", "")))

levels = Counter()
roots = Counter()
unit_levels = Counter()
for name, net in flops:
    gates = []
    hops = 0
    root = None
    while net in driver and hops < 100:
        master, cell, upstream = driver[net]
        if master.startswith("ICG"):
            gates.append(cell)
        if upstream is None:
            root = cell
            break
        net = upstream
        hops += 1
    levels[len(gates)] += 1
    roots[root] += 1
    unit = any("_gate.u_icg" in gate for gate in gates)
    unit_levels[(len(gates), unit)] += 1

print("flops", len(flops))
print("gate levels above a flop:", dict(sorted(levels.items())))
print("(levels, under a unit gate copy):", dict(sorted(unit_levels.items())))
print("roots:", dict(roots))
