#!/usr/bin/env python3
"""Faulty copies of the link control for the two-engine testbench (pair_faults.py VARIANT FILE)."""

import os
import subprocess
import sys

variant, target = sys.argv[1], sys.argv[2]
root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
path = "rtl/tte_link_control.sv"

# The link control as it stood in these commits. Its session ports are one bit wide and connect to
# bit 0 of the 16-bit session nets, so both engines send the bit in header bit 23 and zeros above it,
# as that RTL did.
commits = {
    # one session bit, inverted at every restart of the engine's own
    "one_bit_session": "8638448",
}

# Each edit names the line it replaces, which must be there exactly once. The faults of older
# commits are made as edits, because their controls also keep one session bit, and the session
# check would fail them in the first round for that alone.
no_retry = ("assign retry = in_reset && !fresh && (retry_count == 11'(RETRY_CYCLES - 1));",
            "assign retry = 1'b0;")
edits = {
    # no settle cycle after any restart
    "settle": [("settled_next           = !reset_done;", "settled_next           = 1'b1;")],
    # no alignment beat ahead of the link-reset T-PDU
    "no_align": [("align_needed_next      = 1'b1;", "align_needed_next      = 1'b0;")],
    # the alignment beat does not wait for the forwarded clocks to run
    "no_warm": [("assign clock_warm = (clock_run_count == CLOCK_WARM);", "assign clock_warm = 1'b1;")],
    # retry after 1,024 cycles
    "retry_early": [("localparam int RETRY_CYCLES = 2048;", "localparam int RETRY_CYCLES = 1024;")],
    # no retry start, as in b291640
    "no_retry": [no_retry],
    # as in f66b6db: no retry, and a restart during a link reset does not wait its settle cycle
    "f66b6db": [no_retry, ("settled_next           = !reset_done;",
                           "settled_next           = !reset_done || in_reset;")],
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
