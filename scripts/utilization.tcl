# Core utilization
proc finish {status message} {
  puts "utilization: $message"
  puts "utilization: $status"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Read the target from the Makefile, so that the CI floorplan check uses the same one
foreach name {UTILIZATION_TARGET UTILIZATION_TOLERANCE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    finish FAIL "$name is not set to a number"
  }
}
set target_pct $::env(UTILIZATION_TARGET)
set tolerance_pct $::env(UTILIZATION_TOLERANCE)
set placed_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/sharpen/4_place.odb"}]
set routed_file [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "build/sharpen/7_final.odb"}]

# Sum placed cells and macros, leaving out fill, decap and tap cells
proc measure {block} {
  set micron [$block getDbUnitsPerMicron]
  set result [dict create cells 0 cell_area 0.0 macros 0 macro_area 0.0 skipped 0 unplaced {} areas {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_decap_* [$master getName]]} {
      dict incr result skipped
      continue
    }
    if {![$inst isPlaced]} {
      dict lappend result unplaced [$inst getName]
    }
    if {[$master isBlock]} {
      dict incr result macros
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
    } else {
      dict incr result cells
      dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    }
    dict set result areas [$inst getName] [list [$master getName] $area]
  }
  set core [$block getCoreArea]
  dict set result core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  dict set result core_size [format "%.2f by %.2f um" \
    [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]
  set total [expr {[dict get $result cell_area] + [dict get $result macro_area]}]
  dict set result percent [expr {[dict get $result core_area] > 0 ? 100.0 * $total / [dict get $result core_area] : 0.0}]
  return $result
}

# Measure the placed database
if {![file readable $placed_file]} {
  finish FAIL "cannot read the placed database $placed_file"
}
puts "utilization: reading $placed_file"
read_db $placed_file
set placed [measure [ord::get_db_block]]
set unplaced [dict get $placed unplaced]
if {[llength $unplaced]} {
  finish FAIL "[llength $unplaced] instances of $placed_file are not placed, for example [lindex $unplaced 0]"
}
if {[dict get $placed core_area] <= 0 || [dict get $placed cells] == 0 || [dict get $placed macros] == 0} {
  finish FAIL "placed core area [dict get $placed core_area] um2 with [dict get $placed cells] cells and [dict get $placed macros] macros"
}
puts "utilization: core [dict get $placed core_size], [format %.0f [dict get $placed core_area]] um2"
puts [format "utilization: placed %d standard cells, %.0f um2, and %d macros, %.0f um2" \
  [dict get $placed cells] [dict get $placed cell_area] [dict get $placed macros] [dict get $placed macro_area]]
set summary [format "placed %.1f%% of the core (target %.0f%%, within %.0f points)" \
  [dict get $placed percent] $target_pct $tolerance_pct]

# Show the routed figure and what was added after placement, by kind
# Tree cells drive a clock net or load one (clkload), hold cells are the delay gates of hold
# repair, diodes are antenna cells, and every other new cell is a repair buffer.
if {$routed_file ne ""} {
  if {![file readable $routed_file]} {
    finish FAIL "cannot read the routed database $routed_file ($summary)"
  }
  puts "utilization: reading $routed_file"
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_file
  set routed_block [[$routed_db getChip] getBlock]
  set routed [measure $routed_block]
  set placed_areas [dict get $placed areas]
  set routed_areas [dict get $routed areas]
  foreach kind {tree hold repair diodes resized removed} {
    set count($kind) 0
    set added($kind) 0.0
  }
  foreach inst [$routed_block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_areas $name]} {
      continue
    }
    lassign [dict get $routed_areas $name] master area
    if {[dict exists $placed_areas $name]} {
      lassign [dict get $placed_areas $name] placed_master placed_area
      if {$placed_master ne $master} {
        incr count(resized)
        set added(resized) [expr {$added(resized) + $area - $placed_area}]
      }
      continue
    }
    set clock_output 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock_output 1
      }
    }
    if {[string match sg13g2_antenna* $master]} {
      set kind diodes
    } elseif {$clock_output || [string match clkload* $name]} {
      set kind tree
    } elseif {[string match sg13g2_dlygate* $master]} {
      set kind hold
    } else {
      set kind repair
    }
    incr count($kind)
    set added($kind) [expr {$added($kind) + $area}]
  }
  dict for {name entry} $placed_areas {
    if {![dict exists $routed_areas $name]} {
      incr count(removed)
      set added(removed) [expr {$added(removed) - [lindex $entry 1]}]
    }
  }
  set point [expr {[dict get $routed core_area] / 100.0}]
  foreach kind {tree hold repair diodes resized removed} {
    puts [format "utilization: after placement, %-7s %6d cells %+10.0f um2 %+6.2f points" \
      $kind $count($kind) $added($kind) [expr {$added($kind) / $point}]]
  }
  puts [format "utilization: routed %d standard cells, %.0f um2, %.1f%% of the core (information, not judged)" \
    [dict get $routed cells] [dict get $routed cell_area] [dict get $routed percent]]
}

if {abs([dict get $placed percent] - $target_pct) <= $tolerance_pct} {
  finish PASS $summary
}
finish FAIL $summary
