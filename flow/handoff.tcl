# Hand-off views
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner $::env(CORNER)
set handoff $build/handoff
set_thread_count $::env(NUM_THREADS)
file mkdir $handoff

# Read the one corner of this session
# With several corners loaded, the fast model takes the slow corner's clock-to-output and
# hides hold misses at the top, so each corner is written by a session of its own.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $build/lib/${sram}_[dict get $sram_corners $corner].lib
read_db $build/7_final.odb
source $platform/setRC.tcl

# Time the built tree with the extracted routes
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build/7_final.spef

# Write the timing model
write_timing_model -library_name sharpen_$corner $handoff/sharpen_$corner.lib
puts "handoff: wrote $handoff/sharpen_$corner.lib"

# Write the abstract, netlist and parasitics once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/sharpen.lef
  write_verilog $handoff/sharpen.v
  write_spef $handoff/sharpen.spef
  puts "handoff: wrote sharpen.lef, sharpen.v and sharpen.spef"
}
