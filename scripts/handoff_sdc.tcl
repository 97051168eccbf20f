# Hand-off constraints of one mode
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set run $::env(RUN)
set mode $::env(MODE)
set source $::env(MODE_SDC)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count $::env(NUM_THREADS)
file mkdir $handoff

# Read the sign-off corners with their extracted parasitics
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $build/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $build/lib/${sram}_fast_1p32V_m55C.lib
read_db $build/7_final.odb
read_spef -corner slow $build/7_final_slow.spef
read_spef -corner fast $build/7_final_fast.spef
set ::clock_tree_built 1
read_sdc $source
puts "handoff: read $source on $build/7_final.odb, run $run"

# Name the reference register of each clock
# The flow SDC asks the sign-off command's own procedure for it. The hand-off names that
# register instead of folding its arrival into the budgets, because the arrival differs by
# more than 2 ns between the slow and fast corners.
set file [open $source]
set lines [split [string trimright [read $file]] \n]
close $file
set output [list "# Sharpening stage hand-off, $mode mode" \
  "# Resolved from the flow constraints on the routed database of run $run."]
set resolved 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
    set means {}
    foreach corner {slow fast} {
      lappend means [format "%.3f ns at %s" [mean_clock_arrival $clock $corner] $corner]
    }
    lappend output "# $clock budgets count from its arrival at the register nearest the mean arrival" \
      "# at its registers, $pin ([join $means {, }])." \
      "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    puts "handoff: $mode $clock budgets count from $pin ([join $means {, }])"
    incr resolved
    continue
  }
  regsub {^(\s*)set ::clock_tree_built 0$} $line {\1set ::clock_tree_built 1} line
  lappend output $line
}

# Write the hand-off SDC
set target $handoff/sharpen_$mode.sdc
set text [join $output \n]
if {!$resolved || [regexp -line {^.*(at_mean_arrival|/opt/signoff|clock_tree_built 0).*$} $text leftover]} {
  error "handoff: cannot resolve $source"
}
set file [open $target w]
puts $file $text
close $file
puts "handoff: wrote $target"
