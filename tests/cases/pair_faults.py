#!/usr/bin/env python3
"""Faulty copies of the link control for the two-engine testbench (pair_faults.py VARIANT FILE)."""

import os
import subprocess
import sys

variant, target = sys.argv[1], sys.argv[2]
root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
path = "rtl/tte_link_control.sv"

# Each edit names the line it replaces, which must be there exactly once.
edits = {
    # no settle cycle after any restart
    "settle": ("settled_next           = !reset_done;", "settled_next           = 1'b1;"),
    # no alignment beat ahead of the link-reset T-PDU
    "no_align": ("align_needed_next      = 1'b1;", "align_needed_next      = 1'b0;"),
    # the alignment beat does not wait for the forwarded clocks to run
    "no_warm": ("assign clock_warm = (clock_run_count == CLOCK_WARM);", "assign clock_warm = 1'b1;"),
}

if variant == "f66b6db":
    # the link control as it stood in that commit
    text = subprocess.run(["git", "show", f"f66b6db:{path}"], cwd=root, check=True,
                          capture_output=True, text=True).stdout
elif variant in edits:
    with open(os.path.join(root, path)) as source:
        text = source.read()
    old, new = edits[variant]
    if text.count(old) != 1:
        sys.exit(f"{path}: '{old}' found {text.count(old)} times")
    text = text.replace(old, new)
else:
    sys.exit(f"unknown variant {variant}, expected f66b6db or one of {', '.join(edits)}")

with open(target, "w") as output:
    output.write(text)
