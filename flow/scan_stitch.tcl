# Scan chain stitching
# Chains 0 to 6 hold core_clk flops only. Chain 7 holds every axi_clk flop, then a lockup
# latch, then core_clk flops, because the two clock ports may differ in arrival during shift.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set stripe [expr {int($::env(SCAN_STRIPE) * [$block getDbUnitsPerMicron])}]

# Find the clock port behind a clock pin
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

# Find the net on an output pin, making one if it is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Sort flops along vertical stripes, alternately up and down, from west to east
# Within a stripe, the flops behind one clock gate stay together, ordered by their mean
# position, so that most shift paths join two flops on one leaf and need no hold buffer.
proc serpentine {flops stripe} {
  set entries {}
  set sums {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $stripe}]
    set along [expr {$column % 2 ? -$y : $y}]
    set clock [[$inst findITerm CLK] getNet]
    set group "$column [expr {$clock eq "NULL" ? "" : [$clock getName]}]"
    dict lappend sums $group $along
    lappend entries [list $column $group $along [$inst getName] $inst]
  }

  # Order each stripe by group mean, then along the stripe
  set means {}
  dict for {group members} $sums {
    dict set means $group [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
  }
  set keyed {}
  foreach entry $entries {
    lassign $entry column group along name inst
    lappend keyed [list $column [dict get $means $group] $group $along $name $inst]
  }
  set sorted [lsort -index 4 $keyed]
  set sorted [lsort -integer -index 3 $sorted]
  set sorted [lsort -index 2 $sorted]
  set sorted [lsort -real -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 5}]
}

# Remove the cells that drove only a released port, back to the tie cell
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi sg13g2_buf_1}} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# A first synchroniser stage is the flop whose data input is tied high
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

# Sort the scan flops by clock port
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk {
      lappend core_flops $inst
    }
    axi_clk {
      lappend axi_flops $inst
    }
    default {
      error "scan: [$inst getName] is clocked from '$port', not from a clock port"
    }
  }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
puts "scan: $total flops, [llength $axi_flops] on axi_clk, chains of $length at most"
if {[llength $axi_flops] >= $length} {
  error "scan: the axi_clk flops do not fit in one chain"
}

# Cut the chains from the serpentine order
set core_order [serpentine $core_flops $stripe]
set axi_order [serpentine $axi_flops $stripe]
set core_share [expr {$length - [llength $axi_flops]}]
set chains(7) [lrange $core_order 0 [expr {$core_share - 1}]]
set remaining [lrange $core_order $core_share end]
set per_chain [expr {double([llength $remaining]) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  set chains($chain) [lrange $remaining $first $last]
}

# Keep synchroniser first stages off the chain ends
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chains($chain)
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [first_sync_stage [lindex $flops $index]]} {
    incr index -1
  }
  set chains($chain) [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Build the lockup latch beside the last axi_clk flop
set last_axi [lindex $axi_order end]
set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
set lockup_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$lockup_tie findITerm L_HI] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm D] connect [output_net $last_axi Q]
[$lockup findITerm GATE_N] connect [[$last_axi findITerm CLK] getNet]
foreach inst [list $lockup $lockup_tie] {
  $inst setLocation {*}[$last_axi getLocation]
  $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence $chains($chain)
  if {$chain == 7} {
    set sequence [concat $axi_order [list $lockup] $chains(7)]
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $source
  }

  foreach inst $sequence {
    if {$inst eq $lockup} {
      set source [output_net $lockup Q]
      continue
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [output_net $inst Q]
  }

  # Move scan_out off its tie cell onto the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  remove_dead_driver $old_net
  $out_port connect $source
  puts "scan: chain $chain has [expr {[llength $sequence] - ($chain == 7)}] flops, ends on [[lindex $sequence end] getName]"
}
