# Wire RC of the placement estimates, fitted to the extracted layout of full pass 4 (plan, "Wire
# parasitics"). The kit's per-layer values stay for global-route estimates.
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance 0.0479 -capacitance 0.2203
set_wire_rc -clock -layer M5
