# Hand-off abstract, netlists and scan chains
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set run $::env(RUN)
set_thread_count $::env(NUM_THREADS)
file mkdir $handoff

read_db $build/7_final.odb
set block [ord::get_db_block]
puts "handoff: read $build/7_final.odb, run $run"

# Write the abstract and both netlists
write_abstract_lef -bloat_occupied_layers $handoff/sharpen.lef
write_verilog $handoff/sharpen.v
write_verilog -include_pwr_gnd $handoff/sharpen_pg.v
puts "handoff: wrote sharpen.lef, sharpen.v and sharpen_pg.v"

# Find the next scan element after a net, through buffers and inverters
# Returns {kind object inverted}, where kind is port, flop or latch.
proc next_scan_element {net inverted} {
  set pending [list [list $net $inverted]]
  set found {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match sg13g2_dl?r* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "handoff: [llength $found] scan loads on net [$net getName]"
  }
  return [lindex $found 0]
}

# Find the clock port behind a clock pin, through the tree and the gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Trace every chain from scan_in to scan_out
set rows {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set flops {}
  set lockup ""
  while {1} {
    lassign [next_scan_element $net $inverted] kind item inverted
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      set lockup [list [$item getName] [[$item getMaster] getName] [llength $flops]]
    } else {
      lappend flops $item
    }
    set net [[$item findITerm Q] getNet]
  }
  if {$item ne "scan_out\[$chain\]"} {
    error "handoff: chain $chain ends on $item"
  }
  if {$lockup ne ""} {
    set position [lindex $lockup 2]
    foreach index [list [expr {$position - 1}] $position] {
      lappend lockup [string map {\\ ""} [[lindex $flops $index] getName]]
    }
  }
  set axi_count 0
  foreach flop $flops {
    if {[clock_port [$flop findITerm CLK]] eq "axi_clk"} {
      incr axi_count
    }
  }
  set names [lmap flop $flops {string map {\\ ""} [$flop getName]}]
  if {$lockup ne "" && [lindex $lockup 2] != $axi_count} {
    error "handoff: chain $chain has $axi_count axi_clk flops but its latch follows flop [lindex $lockup 2]"
  }
  lappend rows [list $chain [llength $flops] $axi_count [lindex $names 0] [lindex $names end] \
    $lockup $inverted]
  puts "handoff: chain $chain has [llength $flops] flops, $axi_count on axi_clk, inverted $inverted"
}

# Write the scan description
set file [open $handoff/scan.txt w]
puts $file "Scan chains of sharpen, run $run"
puts $file ""
puts $file "Each chain runs from scan_in\[i\] to scan_out\[i\] through the scan data input (SCD) of"
puts $file "its flops, which shift on the rising clock edge. Inverted is 1 where the data reaches"
puts $file "scan_out inverted."
puts $file ""
puts $file [format "%-6s %6s %8s %9s  %s" Chain Flops axi_clk Inverted "First flop, last flop"]
foreach row $rows {
  lassign $row chain length axi_count first last lockup inverted
  puts $file [format "%-6s %6d %8d %9d  %s" $chain $length $axi_count $inverted $first]
  puts $file [format "%-6s %6s %8s %9s  %s" "" "" "" "" $last]
}
foreach row $rows {
  lassign $row chain length axi_count first last lockup
  if {$lockup ne ""} {
    lassign $lockup latch master position before after
    puts $file ""
    puts $file "Chain $chain holds the $axi_count axi_clk flops first. The lockup latch $latch ($master,"
    puts $file "transparent while axi_clk is low) follows flop $position of the chain ($before)"
    puts $file "and precedes the first core_clk flop ($after). The latch is not counted in the flops."
  }
}
puts $file ""
puts $file [format "%-14s %-10s %-8s %s" Mode test_mode scan_en Clocks]
puts $file [format "%-14s %-10s %-8s %s" Functional 0 0 "core_clk 120 MHz, axi_clk 60 MHz, rising edges aligned"]
puts $file [format "%-14s %-10s %-8s %s" "Scan shift" 1 1 "one 20 MHz test clock on core_clk and axi_clk"]
puts $file [format "%-14s %-10s %-8s %s" "Scan capture" 1 0 "the same test clock on core_clk and axi_clk"]
puts $file ""
puts $file "scan_en also enables every clock gate. With test_mode high, core_rst_n and axi_rst_n drive"
puts $file "the flop resets directly, past the reset synchronisers, so hold both high while shifting."
close $file
puts "handoff: wrote $handoff/scan.txt"
