# Sharpening stage, scan shift

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

set clock_ports [get_ports {core_clk axi_clk}]
set resets [get_ports {core_rst_n axi_rst_n}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk axi_clk core_rst_n axi_rst_n}} {
    lappend data_inputs $port
  }
}

# Test clock, driven onto both clock ports by the clock controller
create_clock -name core_clk -period 50.0 $clock_ports
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the flop resets straight from the ports past the synchronisers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Every port, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival core_clk]
set_input_delay {*}$test_outside -max 20.0 $data_inputs
set_input_delay {*}$test_outside -min 0.0 $data_inputs
set_output_delay {*}$test_outside -max 20.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]

# Resets
# The tester changes the resets only between shift sequences, and they act on the flops
# asynchronously, so the port path has no hold check. It is bounded to the part of the
# shift period left inside the block.
set_max_delay 30.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
