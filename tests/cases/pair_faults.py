#!/usr/bin/env python3
"""Faulty copies of the link control for the two-engine testbench (pair_faults.py VARIANT FILE)."""

import os
import subprocess
import sys

variant, target = sys.argv[1], sys.argv[2]
root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
path = "rtl/tte_link_control.sv"

# the link control as it stood in these commits
commits = {
    # no retry start
    "no_retry": "b291640",
    "f66b6db": "f66b6db",
}

# Each edit names the line it replaces, which must be there exactly once.
edits = {
    # no settle cycle after any restart
    "settle": [("settled_next           = !reset_done;", "settled_next           = 1'b1;")],
    # no alignment beat ahead of the link-reset T-PDU
    "no_align": [("align_needed_next      = 1'b1;", "align_needed_next      = 1'b0;")],
    # the alignment beat does not wait for the forwarded clocks to run
    "no_warm": [("assign clock_warm = (clock_run_count == CLOCK_WARM);", "assign clock_warm = 1'b1;")],
    # retry after 1,024 cycles
    "retry_early": [("localparam int RETRY_CYCLES = 2048;", "localparam int RETRY_CYCLES = 1024;")],
}

if variant in commits:
    text = subprocess.run(["git", "show", f"{commits[variant]}:{path}"], cwd=root, check=True,
                          capture_output=True, text=True).stdout
elif variant in edits:
    with open(os.path.join(root, path)) as source:
        text = source.read()
    for old, new in edits[variant]:
        if text.count(old) != 1:
            sys.exit(f"{path}: '{old}' found {text.count(old)} times")
        text = text.replace(old, new)
else:
    sys.exit(f"unknown variant {variant}, expected one of {', '.join(list(commits) + list(edits))}")

with open(target, "w") as output:
    output.write(text)
