#!/usr/bin/env python3
"""Faulty copies of the two lane reports, for make test-lane-report-doc."""

import os
import re
import sys

reports, case = sys.argv[1], sys.argv[2]


def read(name):
    path = os.path.join(reports, name)
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} is missing, run make lane-report first")
    with open(path, encoding="utf-8") as handle:
        return handle.read().split("\n")


def index(lines, pattern):
    for number, line in enumerate(lines):
        if re.match(pattern, line):
            return number
    sys.exit(f"FAIL no line matches {pattern!r}, so the report's format has changed")


# SS, cut off in the middle of a row of transmit lane 2, as a session killed while writing leaves it
slow = read("lane_report_slow.txt")
cut = index(slow, r"transmit lane 2 at SS") + 12
text = "\n".join(slow[:cut]) + "\n" + slow[cut][:30]
with open(os.path.join(case, "lane_report_slow.txt"), "w", encoding="utf-8") as handle:
    handle.write(text)

# FF, whole, with a pin row short of its last column and a summary row that its pins do not give
fast = read("lane_report_fast.txt")
row = index(fast, r"  tx_lane1_valid ")
fast[row] = fast[row].rsplit(None, 1)[0]
row = index(fast, r"  rx 3 ")
fields = fast[row].split()
fields[6] = f"{float(fields[6]) + 5.0:.1f}"
fast[row] = "  rx 3  " + " ".join(f"{field:>9}" for field in fields[2:7]) + "  " + fields[7]
with open(os.path.join(case, "lane_report_fast.txt"), "w", encoding="utf-8") as handle:
    handle.write("\n".join(fast))
print(f"faulty reports in {case}: SS cut off in transmit lane 2, FF with tx_lane1_valid short of a "
      f"column and rx lane 3's setup slack raised by 5 ps in its summary")
