#!/usr/bin/env python3
"""The worst endpoints of one check in a sign-off run's timing folder.

Reads the per-endpoint slack table that sign-off writes for each mode and
corner (TIMING/MODE/CORNER/sta.tsv, rows 'slack', check, kind, ..., slack in
ns, endpoint, startpoint) and prints the COUNT worst, slack in ps. Fails when
the table is missing or holds no row of the check.
"""

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", help="sign-off's timing folder, build/signoff/NAME/timing")
parser.add_argument("mode")
parser.add_argument("corner")
parser.add_argument("check", choices=["max", "min"])
parser.add_argument("--count", type=int, default=5)
args = parser.parse_args()

table = os.path.join(args.timing, args.mode, args.corner, "sta.tsv")
if not os.path.isfile(table):
    sys.exit(f"worst_endpoints: no {table}")
rows = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != args.check:
            continue
        if len(fields) < 7:
            sys.exit(f"worst_endpoints: {table}:{number}: a slack row of {len(fields)} fields")
        rows.append((float(fields[4]), fields[6], fields[5]))
if not rows:
    sys.exit(f"worst_endpoints: {table} has no {args.check} slack rows")
rows.sort()
print(f"{args.check} slack, mode {args.mode}, corner {args.corner} ({table})")
for slack, start, end in rows[: args.count]:
    print(f"{slack * 1000:8.1f} ps  {start}  ->  {end}")
