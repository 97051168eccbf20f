# Core utilization
set target_pct 53.0
set tolerance_pct 5.0

proc finish {status message} {
  puts "utilization: $message"
  puts "utilization: $status"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/sharpen/7_final.odb"}]
if {![file readable $odb_file]} {
  finish FAIL "cannot read $odb_file"
}
puts "utilization: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum placed cells and macros, leaving out fill, decap and tap cells
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set skipped_count 0
set skipped_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_decap_* [$master getName]]} {
    incr skipped_count
    set skipped_area [expr {$skipped_area + $area}]
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $unplaced]} {
  finish FAIL "[llength $unplaced] instances are not placed, for example [lindex $unplaced 0]"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0 || $cell_count == 0 || $macro_count == 0} {
  finish FAIL "core area $core_area um2 with $cell_count cells and $macro_count macros"
}
puts [format "utilization: core %.2f by %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $core_area]
puts [format "utilization: %d standard cells, %.0f um2" $cell_count $cell_area]
puts [format "utilization: %d macros, %.0f um2" $macro_count $macro_area]
puts [format "utilization: %d fill, decap and tap cells left out, %.0f um2" $skipped_count $skipped_area]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% of the core (target %.0f%%, within %.0f points)" \
  $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) <= $tolerance_pct} {
  finish PASS $summary
}
finish FAIL $summary
