#!/usr/bin/env python3
"""Sum a global-route congestion report's gcell overflow by region of the top.

Usage: congestion_regions.py FLOORPLAN_LOG CONGESTION_REPORT

The regions come from the floorplan stage's log: each bank's box (from its
"floorplan: Bn at X Y" line and the bank size in the abstract), the hub and
the leg hub. Every overflowing gcell of the report counts once per unit of
overflow, with the direction of its congestion, and apart where its
capacity is zero. A report with no gcell read, or a log without the eight
banks, is an error.
"""
import re
import sys


def main():
    log, report = sys.argv[1], sys.argv[2]
    text = open(log).read()
    banks = {int(b): (float(x), float(y)) for b, x, y in re.findall(r"floorplan: B(\d) at ([\d.]+) ([\d.]+)", text)}
    die = re.search(r"floorplan: die ([\d.]+) x ([\d.]+) um", text)
    hub = re.search(r"hub ([\d.]+) um tall", text)
    leg = re.search(r"leg hub ([\d.]+) um tall", text)
    if len(banks) != 8 or not (die and hub and leg):
        sys.exit("congestion_regions: the floorplan log lacks the banks, die or hubs")
    # Banks of the lower row stand side by side, so their pitch and the hub
    # above them give the bank's size
    lower = sorted(v for k, v in banks.items() if k < 4)
    width = lower[1][0] - lower[0][0] - float(re.search(r"channels ([\d.]+) um", text).group(1))
    hub_bottom = banks[4][1] - float(hub.group(1))
    height = hub_bottom - lower[0][1]
    leg_bottom = banks[4][1] + height

    def region(x, y):
        for index, (bx, by) in banks.items():
            if bx <= x <= bx + width and by <= y <= by + height:
                return "B%d" % index
        if y < lower[0][1]:
            return "south margin"
        if hub_bottom <= y <= banks[4][1]:
            return "hub"
        if leg_bottom <= y <= leg_bottom + float(leg.group(1)):
            return "leg hub"
        return "channels and margins"

    totals, zero = {}, {}
    direction = capacity = overflow = None
    gcells = 0
    for line in open(report):
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            direction = match.group(1)
            continue
        match = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", line)
        if match:
            capacity, overflow = int(match.group(1)), int(match.group(3))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            key = (region((x0 + x1) / 2, (y0 + y1) / 2), direction)
            totals[key] = totals.get(key, 0) + overflow
            if capacity == 0:
                zero[key] = zero.get(key, 0) + overflow
            gcells += 1
    if gcells == 0:
        sys.exit("congestion_regions: no overflowing gcell in " + report)
    print("%d gcell overflows in %d gcells" % (sum(totals.values()), gcells))
    for key in sorted(totals):
        print("  %-22s %-10s %6d (%d where the capacity is zero)" % (key[0], key[1], totals[key], zero.get(key, 0)))


main()
