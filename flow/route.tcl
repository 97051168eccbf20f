# Routing
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 5_cts

# Signals on Metal2 to Metal5, with Metal2 and Metal3 held back near the cell pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route, which must end without overflow
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 6_global_route

# Repair antennas with diodes, with a margin for the detailed routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
detailed_placement
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1

# Repair what the detailed routes still break, in three rounds at most
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $build/reports/6_antenna.rpt

# Fill the rows, without decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 6_route
