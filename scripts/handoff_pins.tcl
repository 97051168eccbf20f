# Pin table of the integration notes
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Group the signal pins of each port by edge and layer
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      }
      dict lappend ports [list $base $edge $layer] $position
    }
  }
}

# Write one row per port and layer, west edge first, from the south
set rows {}
dict for {key positions} $ports {
  lassign $key base edge layer
  if {[llength [lsort -unique $positions]] != [llength $positions]} {
    error "pins: $base has several shapes at one position"
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  lappend rows [list $edge $low $high $base [llength $positions] $layer]
}
set file [open $::env(PIN_TABLE) w]
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file "   :widths: 34 8 10 12 36"
puts $file ""
puts $file "   * - Port"
puts $file "     - Pins"
puts $file "     - Edge"
puts $file "     - Layer"
puts $file "     - Position (um from the south edge)"
foreach row [lsort -index 0 -decreasing [lsort -real -index 1 $rows]] {
  lassign $row edge low high base count layer
  set span [expr {$count == 1 ? [format %.2f $low] : [format "%.2f to %.2f" $low $high]}]
  puts $file "   * - ``$base``"
  puts $file "     - $count"
  puts $file "     - [string totitle $edge]"
  puts $file "     - $layer"
  puts $file "     - $span"
}
close $file
puts "pins: [llength $rows] rows in $::env(PIN_TABLE)"
