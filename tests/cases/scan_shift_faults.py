#!/usr/bin/env python3
"""Two broken copies of a tte netlist for the scan shift check."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

# chains as the check traces them
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
models = [os.path.join(platform, name) for name in os.listdir(platform) if re.match(r"asap7sc7p5t_.*_RVT_TT_.*\.v$", name)]
models.append(os.path.join(platform, "empty.v"))
pins = {}
for cell, found in scan_shift.model_pins(models).items():
    for flavor in ("R", "L", "SL"):
        pins[scan_shift.FLAVOR.sub(f"_ASAP7_75t_{flavor}", cell)] = found
rtl_models = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "models")
pins.update(scan_shift.model_pins([os.path.join(rtl_models, name) for name in os.listdir(rtl_models)]))
netlist = scan_shift.Netlist(source, "tte", pins)
nets = scan_shift.Nets(netlist)


def flop_on_chain(chain, position):
    net = nets.find(f"scan_in[{chain}]")
    for _ in range(position + 1):
        found = scan_shift.reached(netlist, nets, net)
        kind, name, _ = found[0]
        cell, connections = netlist.instances[name]
        net = nets.find(connections["QN"][0])
    return name


def tie_pin(text, instance, pin, value):
    written = re.escape(instance + " ") if instance.startswith("\\") else r"(?<![\w$])" + re.escape(instance)
    match = re.search(written + r"\s*\(.*?\);", text, re.S)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", match.group())
    return text[:match.start()] + statement + text[match.end():]


# Chain 5 keeps its wiring, but one flop in its middle has scan enable tied low, so only the
# simulation can find it.
flop = flop_on_chain(5, 900)
with open(os.path.join(folder, "enable_fault.v"), "w") as channel:
    channel.write(tie_pin(netlist.text, flop, "SE", "1'b0"))
print(f"chain 5: SE of {flop} tied low")

# chain 12 cut at its hundredth flop
flop = flop_on_chain(12, 100)
with open(os.path.join(folder, "cut_fault.v"), "w") as channel:
    channel.write(tie_pin(netlist.text, flop, "SI", "1'b0"))
print(f"chain 12: SI of {flop} tied low")
