# Placement repair and legalisation
source $::env(FLOW_DIR)/setup.tcl
load_stage 4_1_global
estimate_parasitics -placement

# Buffer every port, then repair slew, capacitance and fanout
# Slew keeps a 40% margin, because the SRAM data inputs, 300 um from their gather registers,
# read 0.76 ns at extraction where placement estimated 0.50 against the limit of 0.595.
buffer_ports
repair_design -slew_margin 40 -match_cell_footprint

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup before the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -match_cell_footprint

# Take out buffer chains that setup repair strings along side paths
# A run of rebuffer cells in series costs about 0.1 ns a cell and is never the best
# repair, so the chains go and the repair runs again without new buffers.
remove_rebuffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -match_cell_footprint -skip_buffering
detailed_placement
check_placement -verbose

# Check both supplies now that every cell sits on a row
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report placed timing at the slow corner
estimate_parasitics -placement
report_stage_timing 4_place
save_layout_image 4_place

save_stage 4_place
