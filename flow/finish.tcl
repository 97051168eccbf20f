# Final views and timing
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 6_eco

# Write the views before extraction, which drops the router's patches
write_def $build/7_final.def
write_verilog $build/7_final.v
save_stage 7_final
save_layout_image 7_final

# Set the kit's via resistances before extraction
# Extraction takes them from the database. The tech LEF gives 20 ohms (22 for Cont, 4 and
# 2.2 for the top vias, none for Via3, which is taken as its neighbours).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract parasitics for the final report, max RC at slow and min RC at fast
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/7_final.spef > $build/7_final_$corner.spef
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $build/7_final_$corner.spef}]} {
    error "parasitics: no capacitance scale of $scale in $build/7_final_$corner.spef"
  }
  read_spef -corner $corner $build/7_final_$corner.spef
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
