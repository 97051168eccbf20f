# Tie cell sharing
# Synthesis leaves one tie cell for each constant. Every tie cell here drives at most
# eight loads that lie next to each other along a serpentine, so that the fanout limit
# holds with about an eighth of the cells that one tie cell per load would need.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set stripe [expr {int(20 * $micron)}]
set group_size 8

# Find the location of a load pin or port
proc load_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && [$inst getName] ne "scan_lockup_tie"} {
    lappend ties $inst
  }
}

set created 0
foreach tie $ties {
  set master [$tie getMaster]
  set output [$tie findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
    continue
  }

  # Sort the loads along vertical stripes, alternately up and down
  set keyed {}
  foreach load [concat [$net getBTerms] [$net getITerms]] {
    if {$load eq $output} {
      continue
    }
    lassign [load_location $load] x y
    set column [expr {$x / $stripe}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $load $x $y]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Give every run of eight loads a tie cell at its centre
  set prefix [expr {[$master getName] eq "sg13g2_tiehi" ? "tie_high" : "tie_low"}]
  for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
    set group [lrange $sorted $first [expr {$first + $group_size - 1}]]
    set name "${prefix}_$created"
    set cell [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm [[$output getMTerm] getName]] connect $group_net
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      lassign $entry column along load x y
      $load disconnect
      $load connect $group_net
      incr x_sum $x
      incr y_sum $y
    }
    $cell setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $cell setPlacementStatus PLACED
    incr created
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "ties: $created tie cells for [llength $ties] constants"
