# Final views and timing
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 6_eco

# Write the views before extraction, which drops the router's patches
write_def $build/7_final.def
write_verilog $build/7_final.v
save_stage 7_final
save_layout_image 7_final

# Extract parasitics for the final report, read back into every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/7_final.spef
}
report_stage_timing 7_final

# Estimate the static drop on both rails, fed from the TopMetal1 pins
# Activity is the tool's default here, so the figure is an estimate until sign-off reads
# the workload.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typ -source_type STRAPS
}
report_power -corner typ
