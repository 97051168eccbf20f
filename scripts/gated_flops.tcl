# Flops behind clock gates
set target_pct 90.0
set gate_pattern sg13g2_*lgcp_*
set lockup_pattern *lockup*

proc finish {status message} {
  puts "gated flops: $message"
  puts "gated flops: $status"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Read the cells and the database
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/sharpen/7_final.odb"}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
foreach path [list $cell_lib $sram_lib $odb_file] {
  if {![file readable $path]} {
    finish FAIL "cannot read $path"
  }
}
puts "gated flops: reading $odb_file"
read_liberty $cell_lib
read_liberty $sram_lib
read_db $odb_file

# Sort cells into buffers and inverters, which the walk passes through, and the rest
set pass_through {}
proc passes_clock {master} {
  global pass_through
  if {![dict exists $pass_through $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set through 0
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set through 1
    }
    dict set pass_through $master $through
  }
  return [dict get $pass_through $master]
}

# Walk back from a clock pin to the first gate, port or other driver
# Results are kept per net, because every leaf net is shared by many flops.
set net_source {}
proc clock_source {iterm} {
  global net_source gate_pattern
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set name [$net getName]
  if {[dict exists $net_source $name]} {
    return [dict get $net_source $name]
  }
  dict set net_source $name "loop"
  set source "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source "port [$bterm getName]"
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $gate_pattern $master]} {
      set source "gate"
    } elseif {[passes_clock $master]} {
      set source "undriven"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set source [clock_source $input]
        }
      }
    } else {
      set source "cell $master"
    }
  }
  dict set net_source $name $source
  return $source
}

# Collect the flops, leaving out memories, clock gates and the lockup latch
set flops {}
set skipped {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet */$ref]
  if {[string match $gate_pattern $ref]} {
    continue
  }
  if {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_memory]} {
    dict lappend skipped "memory macros" $name
  } elseif {[string match $lockup_pattern $name]} {
    dict lappend skipped "lockup latches" $name
  } else {
    lappend flops $cell
  }
}
dict for {kind names} $skipped {
  puts "gated flops: leaving out $kind: [llength $names], for example [lindex $names 0]"
}
if {[llength $flops] == 0} {
  finish FAIL "no flops found in $odb_file"
}

# Trace each flop clock pin
set gated 0
set ungated {}
foreach cell $flops {
  set name [get_full_name $cell]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $clock_pins] != 1} {
    dict lappend ungated "[llength $clock_pins] clock pins" $name
    continue
  }
  set source [clock_source [sta::sta_to_db_pin [lindex $clock_pins 0]]]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict lappend ungated $source $name
  }
}

# List the ungated flops by clock source and unit
dict for {source names} $ungated {
  set units {}
  foreach name $names {
    set unit top
    if {[string first . $name] > 0} {
      set unit [lindex [split $name .] 0]
    }
    dict incr units $unit
  }
  set counts {}
  dict for {unit count} $units {
    lappend counts "$unit $count"
  }
  puts "gated flops: [llength $names] flops clocked from $source ([join $counts {, }])"
}

set total [llength $flops]
set share [expr {100.0 * $gated / $total}]
set summary [format "%d of %d flops behind a clock gate, %.1f%% (target at least %.0f%%)" \
  $gated $total $share $target_pct]
if {$share >= $target_pct} {
  finish PASS $summary
}
finish FAIL $summary
