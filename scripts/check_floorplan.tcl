# Floorplan and scan check
set odb_file $::env(ODB)
set utilization_target $::env(UTILIZATION_TARGET)
set utilization_tolerance $::env(UTILIZATION_TOLERANCE)
set chain_count 8
set chain_spread 4
set failures 0

proc pass {message} {
  puts "  ok    $message"
}

proc fail {message} {
  global failures
  puts "  FAIL  $message"
  incr failures
}

proc um {value} {
  global micron
  return [format %.2f [expr {double($value) / $micron}]]
}

puts "check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}

# Check utilization
# Count cells as the utilization check of the sign-off run does, without fill, decap and taps.
puts "check: utilization"
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% of a %.0f um2 core (cells %.0f um2, macros %.0f um2), target %.0f%%" \
  $utilization [expr {$core_area / $micron / $micron}] [expr {$cell_area / $micron / $micron}] \
  [expr {$macro_area / $micron / $micron}] $utilization_target]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
  pass $summary
} else {
  fail "$summary, more than $utilization_tolerance points away"
}

# Check the macros
puts "check: macros"
set expected {
  l0 {u_line_store[./]u_l0[./]u_macro$ north 0}
  l1 {u_line_store[./]u_l1[./]u_macro$ south 0}
  l2 {u_line_store[./]u_l2[./]u_macro$ north 1}
  l3 {u_line_store[./]u_l3[./]u_macro$ south 1}
  g0 {u_gradient_store[./]u_g0[./]u_macro$ north 2}
  g1 {u_gradient_store[./]u_g1[./]u_macro$ south 2}
}
if {[llength $macros] == 6} {
  pass "six macros"
} else {
  fail "[llength $macros] macros, six expected"
}
set grid [$tech getManufacturingGrid]
set column_x {}
dict for {key spec} $expected {
  lassign $spec pattern row column
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$key: [llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$row eq "north"} {
    set flush [expr {[$box yMax] == [$core yMax]}]
    set want R0
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
    set want MX
  }
  set where "$name at ([um [$box xMin]], [um [$box yMin]]) $orient"
  if {$orient eq $want && $flush} {
    pass "$where, $row edge"
  } else {
    fail "$where, expected $want flush with the $row core edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "$name lies outside the core"
  }
  dict lappend column_x $column [$box xMin]
}
set previous -1
foreach column {0 1 2} {
  if {![dict exists $column_x $column]} {
    continue
  }
  set xs [lsort -unique [dict get $column_x $column]]
  if {[llength $xs] != 1} {
    fail "column $column: north and south macros are not aligned"
  } elseif {[lindex $xs 0] <= $previous} {
    fail "column $column is not east of column [expr {$column - 1}]"
  } else {
    pass "column $column at x [um [lindex $xs 0]]"
  }
  set previous [lindex $xs 0]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Check that each landing register sits within 150 um of its SRAM pin
set far 0
set worst 0
foreach inst $macros {
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    foreach load [[$pin getNet] getITerms] {
      if {[$load isOutputSignal] || [$load getInst] eq $inst} {
        continue
      }
      set load_box [[$load getInst] getBBox]
      set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
        + abs(([$load_box yMin] + [$load_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > 150 * $micron} {
        if {$far < 10} {
          fail "[[$load getInst] getName] lies [um $distance] um from [$inst getName]/[[$pin getMTerm] getName]"
        }
        incr far
      }
    }
  }
}
if {$far == 0} {
  pass "every SRAM output load within 150 um of its pin (worst [um $worst] um)"
} else {
  puts "  $far SRAM output loads further than 150 um from their pins"
}

# Check keep-outs
puts "check: keep-outs"
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [list "placement blockage" [$blockage getBBox]]
}
foreach inst $macros {
  lappend keepouts [list [$inst getName] [$inst getBBox]]
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set a [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout label b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      if {$intruders < 10} {
        fail "[$inst getName] lies inside $label"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell inside [llength [$block getBlockages]] blockages or [llength $macros] macros"
} else {
  fail "$intruders cells inside keep-outs"
}

# Check pin sides and layers
puts "check: pins"
set sides {west 0 east 0}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want [expr {[string match m_axis_luma_* $name] ? "east" : "west"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {$side ne $want || $layer ni {Metal2 Metal3 Metal4}} {
        if {$misplaced < 10} {
          fail "$name on the $side edge in $layer, expected the $want edge in Metal2 to Metal4"
        }
        incr misplaced
      } else {
        dict incr sides $side
      }
    }
  }
}
if {$misplaced == 0} {
  pass "[dict get $sides west] pins west, [dict get $sides east] pins east (m_axis_luma_*)"
}

# Check supplies and layers
puts "check: layers"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$pin_layers eq "TopMetal1"} {
    pass "$net_name pins on TopMetal1"
  } else {
    fail "$net_name pins on {$pin_layers}, expected TopMetal1 only"
  }
}
set top_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set top_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {[dict exists $top_layers TopMetal2]} {
  fail "the power grid uses TopMetal2"
} else {
  pass "nothing on TopMetal2"
}
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
if {$max_layer > 0 && $max_layer <= 5} {
  pass "signal routing up to $max_name"
} else {
  fail "signal routing up to $max_name, expected Metal5 at most"
}

# Trace the scan chains
puts "check: scan chains"
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a net through buffers to its scan load
proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
        lappend found [list inst $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc tied_high {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set domains {}
  set latches 0
  set flops 0
  set last ""
  set ended ""
  while {$ended eq ""} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    set inst $item
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain: [$inst getName] is on a chain twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr latches
      lappend domains lockup
      if {![tied_high [$inst findITerm RESET_B]]} {
        fail "chain $chain: lockup latch [$inst getName] has RESET_B not tied high"
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      lappend domains [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm Q] getNet]
    }
    set last $inst
  }
  if {$ended eq ""} {
    continue
  }
  lappend lengths $flops
  set summary "chain $chain: $flops flops from scan_in\[$chain\] to $ended"
  if {$ended ne "scan_out\[$chain\]"} {
    fail "$summary, expected scan_out\[$chain\]"
  }
  if {$last ne "" && [$last findITerm D] ne "NULL" && [tied_high [$last findITerm D]]} {
    fail "chain $chain ends on the first synchroniser stage [$last getName]"
  }
  set order [join [lsort -unique $domains] ","]
  if {$chain < 7} {
    if {$order eq "core_clk" && $latches == 0} {
      pass "$summary, core_clk only"
    } else {
      fail "$summary, holds {$order}, expected core_clk only"
    }
  } else {
    set change [lsearch -exact $domains lockup]
    set before [lsort -unique [lrange $domains 0 [expr {$change - 1}]]]
    set after [lsort -unique [lrange $domains [expr {$change + 1}] end]]
    if {$latches == 1 && $before eq "axi_clk" && $after eq "core_clk"} {
      pass "$summary, $change axi_clk flops, lockup latch, then core_clk"
    } else {
      fail "$summary, expected axi_clk flops, one lockup latch, then core_clk flops ($latches latches, {$before} then {$after})"
    }
  }
}
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread <= $chain_spread} {
    pass "chain lengths differ by $spread flops at most"
  } else {
    fail "chain lengths differ by $spread flops, more than $chain_spread"
  }
}
set missing 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$missing < 10} {
      fail "[$inst getName] is on no chain"
    }
    incr missing
  }
}
set plain 0
foreach inst $cells {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$missing == 0 && $plain == 0} {
  pass "every flop is a scan flop on a chain"
} elseif {$plain} {
  fail "$plain flops are not scan flops"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan pass"
exit 0
