#!/usr/bin/env tclsh
# Hand-off abstract check
set lef_file [lindex $argv 0]
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set signal_layers {Metal2 Metal3 Metal4}
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failures 0

proc report {name ok text} {
  puts "lef: $name: $text: [expr {$ok ? "PASS" : "FAIL"}]"
  if {!$ok} {
    incr ::failures
  }
}

# Collect the size, pin shapes and obstruction layers
set size ""
set pin ""
set use ""
set layer ""
set in_obs 0
set pin_shapes {}
set obs_layers {}
set file [open $lef_file]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [lrange $words 1 3]
    }
    PIN {
      set pin [lindex $words 1]
    }
    USE {
      set use [lindex $words 1]
    }
    OBS {
      set in_obs 1
    }
    LAYER {
      set layer [lindex $words 1]
      if {$in_obs} {
        dict set obs_layers $layer 1
      }
    }
    RECT {
      if {!$in_obs && $pin ne ""} {
        lappend pin_shapes [list $pin $use $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin && $pin ne ""} {
        set pin ""
        set use ""
      } elseif {$in_obs && [llength $words] == 1} {
        set in_obs 0
      }
    }
  }
}
close $file
if {![llength $pin_shapes]} {
  puts "lef: no pin shapes in $lef_file"
  puts "lef: FAIL"
  exit 1
}

# Check the outline
report size [expr {[lindex $size 0] == $width && [lindex $size 2] == $height}] "SIZE [join $size]"

# Check the edge and layer of every signal pin
set edges {west 0 east 0 north 0 south 0 inside 0}
set used_layers {}
set supply_layers {}
foreach shape $pin_shapes {
  lassign $shape name use layer x0 y0 x1 y1
  if {$use in {POWER GROUND}} {
    dict set supply_layers $layer 1
    continue
  }
  dict set used_layers $layer 1
  if {$x0 == 0} {
    dict incr edges west
  } elseif {$x1 == $width} {
    dict incr edges east
  } elseif {$y0 == 0} {
    dict incr edges south
  } elseif {$y1 == $height} {
    dict incr edges north
  } else {
    dict incr edges inside
  }
}
set summary [lmap {edge count} $edges {expr {"$edge $count"}}]
report "signal pin shapes by edge" [expr {![dict get $edges north] && ![dict get $edges south] && ![dict get $edges inside]}] \
  [join $summary ", "]
set layers [lsort [dict keys $used_layers]]
set stray [lmap layer $layers {expr {$layer in $signal_layers ? [continue] : $layer}}]
report "signal pin layers" [expr {[llength $layers] && ![llength $stray]}] [join $layers ", "]
set layers [lsort [dict keys $supply_layers]]
report "supply pin layers" [expr {$layers eq {TopMetal1}}] [join $layers ", "]

# Check the obstructions and the layer left to the chip
set layers [dict keys $obs_layers]
report "obstruction layers" [expr {[lsort $layers] eq [lsort $obstruction_layers]}] [join $layers ", "]
set on_top [expr {[dict exists $obs_layers TopMetal2] || [dict exists $used_layers TopMetal2] || [dict exists $supply_layers TopMetal2]}]
report "TopMetal2" [expr {!$on_top}] [expr {$on_top ? "used" : "free"}]

if {$failures} {
  puts "lef: $failures properties wrong in $lef_file"
  puts "lef: FAIL"
  exit 1
}
puts "lef: PASS"
