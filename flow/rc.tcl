# Wire RC of the placement estimates
# The kit's per-layer values stay for global-route estimates.
source $platform_dir/setRC.tcl
# signal RC fitted to full pass 4's extraction (the plan's "Wire parasitics")
set_wire_rc -signal -resistance 0.0479 -capacitance 0.2203
set_wire_rc -clock -layer M5
