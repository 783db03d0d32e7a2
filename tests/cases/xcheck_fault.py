#!/usr/bin/env python3
"""A tte netlist whose tx_lane2_valid flop is never reset, for the four-state check."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
port = "tx_lane2_valid"

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
models = [os.path.join(platform, name) for name in os.listdir(platform) if re.match(r"asap7sc7p5t_.*_RVT_TT_.*\.v$", name)]
pins = {}
for cell, found in scan_shift.model_pins(models).items():
    for flavor in ("R", "L", "SL"):
        pins[scan_shift.FLAVOR.sub(f"_ASAP7_75t_{flavor}", cell)] = found
rtl_models = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "models")
pins.update(scan_shift.model_pins([os.path.join(rtl_models, name) for name in os.listdir(rtl_models)]))
netlist = scan_shift.Netlist(source, "tte", pins)
nets = scan_shift.Nets(netlist)

# flop behind the port, through buffers and inverters
net = nets.find(port)
for _ in range(16):
    instance, _ = nets.drivers[net][0].rsplit(".", 1)
    cell, connections = netlist.instances[instance]
    if cell.startswith("DFF"):
        break
    net = nets.find(connections["A"][0])
else:
    sys.exit(f"no flop found behind {port}")

# Its data input now comes from its own output, so it keeps the X it starts with.
output = connections["QN"][0]
rendered = output + " " if output.startswith("\\") else output
written = re.escape(instance + " ") if instance.startswith("\\") else r"(?<![\w$])" + re.escape(instance)
match = re.search(written + r"\s*\(.*?\);", netlist.text, re.S)
statement = re.sub(r"\.D\([^()]*\)", lambda _: f".D({rendered})", match.group())
with open(target, "w") as channel:
    channel.write(netlist.text[:match.start()] + statement + netlist.text[match.end():])
print(f"{instance} ({cell}) behind {port} has D from its own QN")
