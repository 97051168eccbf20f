# Hand-off views
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 7_final
set handoff $build/handoff
file mkdir $handoff
set corner $::env(CORNER)

# Read the extracted parasitics for this corner
read_spef -corner $corner $build/7_final.spef

# Write the timing model of one corner
# Each corner gets a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the top.
write_timing_model -corner $corner -library_name sharpen_$corner $handoff/sharpen_$corner.lib
puts "handoff: wrote $handoff/sharpen_$corner.lib"

# Write the abstract, netlist and parasitics once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/sharpen.lef
  write_verilog $handoff/sharpen.v
  write_spef $handoff/sharpen.spef
  puts "handoff: wrote sharpen.lef, sharpen.v and sharpen.spef"
}
