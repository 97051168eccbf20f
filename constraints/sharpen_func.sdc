# Sharpening stage, functional mode

# The flow sets test_ports_free so that scan_en and test_mode stay live and the scan
# paths get hold repair. Sign-off leaves it unset and gets the functional case.
if {![info exists ::test_ports_free]} {
  set ::test_ports_free 0
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

set luma_inputs [get_ports s_axis_luma_* -filter "direction == input"]
set luma_outputs [concat [get_ports s_axis_luma_tready] [get_ports m_axis_luma_*]]
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set resets [get_ports {core_rst_n axi_rst_n}]

# core_clk
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk, core_clk divided by two outside with rising edges aligned
create_clock -name axi_clk -period 16.666 [get_ports axi_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test ports in functional mode
if {!$::test_ports_free} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronisers are in use in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $axi_outputs
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Luma stream, neighbours adjacent
set_input_delay {*}$core_outside -max 3.3 $luma_inputs
set_input_delay {*}$core_outside -min 0.0 $luma_inputs
set_output_delay {*}$core_outside -max 3.3 $luma_outputs
set_output_delay {*}$core_outside -min 0.0 $luma_outputs

# AXI4-Lite, fabric far
set_input_delay {*}$axi_outside -max 9.2 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 9.2 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports
if {$::test_ports_free} {
  # The flow times the scan ports at the luma share of the period so that their paths
  # are repaired, and takes scan_en and test_mode as settled at the clock edge because
  # shift mode times them against its own 50 ns clock.
  set_input_delay {*}$core_outside -max 3.3 [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core_outside -max 3.3 [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
  set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
  # Both settle long before any capture edge, so the flow spends no hold buffers on them.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
} else {
  # In functional operation the scan ports carry no data and the specification gives them
  # no budget, so they are only bounded to one core_clk period.
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 8.333 -ignore_clock_latency -to [get_ports scan_out*]
  # Their values are never captured in functional operation.
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]
}

# Resets
# Assertion is asynchronous and release is retimed by each domain's own synchroniser, so
# the port path has no hold check. It is bounded to one core_clk period so that an
# asserted reset reaches every synchroniser within a cycle.
set_max_delay 8.333 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
