# Final views and timing
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 6_route

# Write the views before extraction, which drops the router's patches
write_def $build/7_final.def
write_verilog $build/7_final.v
save_stage 7_final
save_layout_image 7_final

# Extract parasitics for the final report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
report_stage_timing 7_final
