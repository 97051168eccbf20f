# Scan netlist and chain lengths
set database $::env(DB)
set out_dir $::env(OUT_DIR)
set chain_count 8

puts "scan-sim: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist without supply pins
write_verilog $out_dir/netlist.v
puts "scan-sim: netlist written to $out_dir/netlist.v"

# Find the scan loads of a net, through buffers and inverters
# Each load is {kind object inverted}, where kind is port, flop or latch.
proc scan_loads {net inverted} {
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
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next $inverted]
        }
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {!$inverted}]]
        }
      }
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out
# A chain that forks, stops or reaches the wrong port ends the run, since its length would
# be wrong for the simulation.
set report [open $out_dir/chains.txt w]
set errors 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    puts "scan-sim: chain $chain: scan_in\[$chain\] is not connected"
    incr errors
    continue
  }
  set net [$in_port getNet]
  set inverted 0
  set flops 0
  set latches 0
  set last scan_in\[$chain\]
  set visited {}
  set ended ""
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      puts "scan-sim: chain $chain: [llength $loads] scan loads after $last"
      incr errors
      break
    }
    lassign [lindex $loads 0] kind item inverted
    if {$kind eq "port"} {
      set ended $item
      break
    }
    set name [$item getName]
    if {[dict exists $visited $name]} {
      puts "scan-sim: chain $chain: loop at $name"
      incr errors
      break
    }
    dict set visited $name 1
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr latches
    }
    set last $name
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "scan-sim: chain $chain: $name has no Q net"
      incr errors
      break
    }
  }
  if {$ended eq ""} {
    continue
  }
  if {$ended ne "scan_out\[$chain\]"} {
    puts "scan-sim: chain $chain: reaches $ended, not scan_out\[$chain\]"
    incr errors
    continue
  }
  puts "scan-sim: chain $chain: $flops flops, $latches latches, inverted $inverted, last $last"
  puts $report "$chain $flops $latches $inverted"
}
close $report

if {$errors} {
  puts "scan-sim: $errors chains could not be traced"
  exit 1
}
