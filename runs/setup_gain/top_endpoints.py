#!/usr/bin/env python3
"""Spread of the worst register setup endpoints of a run of time_slice.tcl."""
import statistics
import sys

path, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 100
rows = []
with open(path) as listing:
    for line in listing:
        slack, role, end, start = line.rstrip("\n").split("\t")
        if role == "setup":
            rows.append((float(slack), end, start))
if len(rows) < count:
    sys.exit(f"FAIL only {len(rows)} setup endpoints in {path}")
rows.sort()
top = [slack for slack, _, _ in rows[:count]]
print(f"worst {count} setup endpoints: {top[0]:+.3f} to {top[-1]:+.3f} ns, median {statistics.median(top):+.3f}, "
      f"10th {top[9]:+.3f}, 50th {top[49]:+.3f}")
lanes = {}
for slack, end, start in rows[:count]:
    word = end.split("[")[0]
    lanes.setdefault(word, []).append(slack)
for word, slacks in sorted(lanes.items(), key=lambda item: item[1][0]):
    print(f"  {word:28s} {len(slacks):3d} endpoints, worst {slacks[0]:+.3f}")
for band in (1.4, 1.5, 1.6, 1.8, 2.0):
    print(f"  under +{band:.1f} ns: {sum(1 for slack in top if slack < band)}")
