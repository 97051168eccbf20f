# Hand-off timing model of one corner
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count $::env(NUM_THREADS)

# Read the one corner of this session
# With several corners loaded, the fast model takes the slow corner's clock-to-output and
# hides hold misses at the top, so each corner is written by a session of its own.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $build/lib/${sram}_[dict get $sram_corners $corner].lib
read_db $build/7_final.odb
read_spef $build/7_final_$corner.spef
puts "handoff: read $build/7_final.odb with 7_final_$corner.spef"

# Read the hand-off constraints without the input driver
# A driving cell would be counted into every input arc of the model, and the chip adds
# its own driver in front of the pin.
set file [open $handoff/sharpen_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
set model_sdc [file tempfile model_sdc_file .sdc]
puts $model_sdc [join $lines \n]
close $model_sdc
read_sdc $model_sdc_file
file delete $model_sdc_file

# Write the timing model
write_timing_model -library_name sharpen_$corner $handoff/sharpen_$corner.lib
puts "handoff: wrote $handoff/sharpen_$corner.lib"
