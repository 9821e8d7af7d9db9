#!/usr/bin/env python3
import re
import sys

# shift_tree_report.py REPORT OUT CORNER ROW NS: a copy of a tree report with one row's first figure later.
source, target, corner, row, shift = sys.argv[1:]
with open(source) as report:
    text = report.read()
pattern = re.compile(rf"^({corner}\s+{re.escape(row)}\s+)([0-9.]+)", re.M)
text, count = pattern.subn(lambda found: found.group(1) + f"{float(found.group(2)) + float(shift):.3f}", text)
if count != 1:
    sys.exit(f"shift_tree_report: {count} rows {corner} {row} in {source}")
with open(target, "w") as out:
    out.write(text)
