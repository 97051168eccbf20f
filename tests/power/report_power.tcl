# Power of one bench run
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ODB)

# Propagate the clocks once the tree is built
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(SDC)
puts "clocks: [expr {$::clock_tree_built ? "propagated through the tree" : "ideal, no tree yet"}]"

# Read the extracted parasitics, or estimate them from placement
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Read the toggle count and duty of every net over the window
set file [open $::env(ACTIVITY)]
gets $file header
set duration_ns [lindex $header 1]
set activity {}
while {[gets $file line] >= 0} {
  lassign $line name toggles duty
  dict set activity $name [list $toggles $duty]
}
close $file

# Put each net's activity on all of its pins
# The simulation keeps every net of the netlist but not every cell port, so the activity is
# read by net and spread over the pins here rather than by read_vcd.
set net_count 0
set missing {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  incr net_count
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] toggles duty
  set density [expr {$toggles / ($duration_ns * 1e-9)}]
  foreach pin $pins {
    sta::set_power_pin_activity $pin $density $duty
  }
}
puts "activity: [expr {$net_count - [llength $missing]}] of $net_count nets over $duration_ns ns"
foreach name [lrange $missing 0 9] {
  puts "activity: no value for net $name"
}

report_activity_annotation
report_power -format json -digits 6 > $::env(REPORT)
