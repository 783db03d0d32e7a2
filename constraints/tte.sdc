# tte timing by clock and interface (ps, fF)

# mode selection
# Read alone, this file times both modes at once with test_mode and scan_en free, so that
# placement and repair see the functional and shift paths together. The mode files set tte_mode
# and hold both pins by case analysis.
if {![info exists ::tte_mode]} {
    set ::tte_mode flow
}
set func_timing [expr {$::tte_mode in {func flow}}]
set shift_timing [expr {$::tte_mode in {shift flow}}]
source /opt/signoff/sdc.tcl

# port name against glob patterns
proc port_matches {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [get_full_name $port]]} {
            return 1
        }
    }
    return 0
}

# drive and load
# Leave the driving cell out of the hand-off views, because a timing model would count it into
# every arc.
if {![info exists ::tte_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# core_clk
if {$func_timing} {
    create_clock -name core_clk -period 909 [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
}

# PCIe streams
if {$func_timing} {
    set pcie_inputs [get_ports -filter "direction == input" tlp_*]
    set pcie_outputs [get_ports -filter "direction == output" tlp_*]
    set core_mean [at_mean_arrival core_clk]
    set_input_delay {*}$core_mean -max 410 $pcie_inputs
    set_input_delay {*}$core_mean -min 0 $pcie_inputs
    set_output_delay {*}$core_mean -max 410 $pcie_outputs
    set_output_delay {*}$core_mean -min 0 $pcie_outputs
}

# transmit lanes
if {$func_timing} {
    foreach lane {0 1 2 3} {
        create_generated_clock -name tx_lclk$lane -source [get_ports core_clk] -divide_by 1 [get_ports tx_lclk$lane]
        set_clock_uncertainty -setup 8 [get_clocks tx_lclk$lane]
        set_clock_uncertainty -hold 8 [get_clocks tx_lclk$lane]
        set lane_outputs [get_ports "tx_lane${lane}_data* tx_lane${lane}_valid"]
        set_output_delay -clock tx_lclk$lane -max -25 $lane_outputs
        set_output_delay -clock tx_lclk$lane -min 25 $lane_outputs
        # Data and its forwarded clock leave on the same core_clk edge, so setup is checked on that
        # edge. The testbench's far end backs this with its same-edge check, which allows a lane's
        # data and valid to change only in a time step where its forwarded clock rises, or while
        # that clock is stopped.
        set_multicycle_path 0 -setup -from [get_clocks core_clk] -to $lane_outputs
        # Hold is checked on the launching edge too, backed by the far end's same-edge check.
        set_multicycle_path -1 -hold -from [get_clocks core_clk] -to $lane_outputs
    }
}

# receive lanes
if {$func_timing} {
    foreach lane {0 1 2 3} {
        create_clock -name rx_lclk$lane -period 908.8 [get_ports rx_lclk$lane]
        set_clock_uncertainty -setup 30 [get_clocks rx_lclk$lane]
        set_clock_uncertainty -hold 8 [get_clocks rx_lclk$lane]
        set lane_inputs [get_ports "rx_lane${lane}_data* rx_lane${lane}_valid"]
        set_input_delay -clock rx_lclk$lane -max 450 $lane_inputs
        set_input_delay -clock rx_lclk$lane -min 100 $lane_inputs
    }
}

# register ring
if {$func_timing} {
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
    set_clock_uncertainty -setup 100 [get_clocks ring_clk]
    set_clock_uncertainty -hold 8 [get_clocks ring_clk]
    set ring_mean [at_mean_arrival ring_clk]
    set ring_inputs [get_ports "ring_in_valid ring_in_data*"]
    set ring_outputs [get_ports "ring_out_valid ring_out_data*"]
    set_input_delay {*}$ring_mean -max 2000 $ring_inputs
    set_input_delay {*}$ring_mean -min 0 $ring_inputs
    set_output_delay {*}$ring_mean -max 2000 $ring_outputs
    set_output_delay {*}$ring_mean -min 0 $ring_outputs
}

# scan pins in functional mode
# Give each scan pin the core's port budget against the clock of its chain, because the chains'
# end flops also drive functional logic. No path is then left untimed while the pins idle.
if {$::tte_mode eq "func"} {
    set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk
        7 core_clk 8 core_clk 9 core_clk 10 core_clk 11 rx_lclk0 12 rx_lclk1 13 rx_lclk2 14 rx_lclk3
        15 ring_clk}
    dict for {chain clock} $chain_clocks {
        set chain_mean [at_mean_arrival $clock]
        set_input_delay {*}$chain_mean -max 410 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$chain_mean -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$chain_mean -max 410 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$chain_mean -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# scan_clk and the tester
if {$shift_timing} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    # Clocks carry no delay, resets and test_mode are bounded elsewhere, and scan_en is held in
    # shift. In shift the lane clock outputs are plain tester outputs, because no generated clock
    # starts on them.
    set untimed {core_clk ring_clk scan_clk rx_lclk* core_rst_n ring_rst_n rx_lane*_rst_n test_mode}
    if {$::tte_mode eq "shift"} {
        lappend untimed scan_en
    } else {
        lappend untimed tx_lclk*
    }
    set tester_inputs {}
    foreach port [all_inputs] {
        if {![port_matches $port $untimed]} {
            lappend tester_inputs $port
        }
    }
    set tester_outputs {}
    foreach port [all_outputs] {
        if {![port_matches $port $untimed]} {
            lappend tester_outputs $port
        }
    }
    set scan_mean [at_mean_arrival scan_clk]
    set add [expr {$func_timing ? "-add_delay" : ""}]
    set_input_delay {*}$scan_mean -max 3000 {*}$add $tester_inputs
    set_input_delay {*}$scan_mean -min 0 {*}$add $tester_inputs
    set_output_delay {*}$scan_mean -max 3000 {*}$add $tester_outputs
    set_output_delay {*}$scan_mean -min 0 {*}$add $tester_outputs
}

# test mux in the flow
if {$::tte_mode eq "flow"} {
    # Every functional clock and scan_clk meet only behind a test clock mux, which passes one of
    # them at a time.
    set_clock_groups -physically_exclusive \
        -group [get_clocks {core_clk tx_lclk* rx_lclk* ring_clk}] -group [get_clocks scan_clk]
    # test_mode is static in each mode and held by both mode files. Free here, it would reach
    # the clock pins through every test mux as data.
    set_false_path -from [get_ports test_mode]
}

# clock domain crossings
if {$func_timing} {
    foreach lane {0 1 2 3} {
        # Each receive lane enters core_clk through its own FIFO with Gray pointers. The bound keeps
        # the pointer bits within one period of each other.
        set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_lclk$lane] -to [get_clocks core_clk]
        # The FIFO's synchronizers take any hold outcome.
        set_false_path -hold -from [get_clocks rx_lclk$lane] -to [get_clocks core_clk]
        # The read pointer returns to the lane the same way.
        set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk$lane]
        # The FIFO's synchronizers take any hold outcome.
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk$lane]
    }
    # The ring and the core exchange a four-phase handshake with data held stable, so only the
    # delay through the synchronizers needs a bound.
    set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The handshake's synchronizers take any hold outcome.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The acknowledge returns to the ring the same way.
    set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # The handshake's synchronizers take any hold outcome.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# asynchronous resets
set reset_ports [get_ports "core_rst_n ring_rst_n rx_lane*_rst_n"]
# Every reset asserts asynchronously and is released through a two-flop synchronizer in its
# domain, so the pin needs only a bounded delay.
set_max_delay 900 -ignore_clock_latency -from $reset_ports
# The release synchronizers take any hold outcome.
set_false_path -hold -from $reset_ports

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their delays carry 10% at every corner.
foreach master {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}
