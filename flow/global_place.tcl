# Global placement and scan stitching
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_pdn

# Place cells roughly, then pins by their loads, then cells in full
global_placement -skip_io -skip_nesterov_place -density $::env(PLACE_DENSITY)
place_block_pins
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Pull each SRAM landing register to its A_DOUT pin
# The read path has about 0.5 ns to spare, so a landing register must sit within 150 um
# of its pin, which global placement does not ensure.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pulled 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$macro getOrient] eq "MX"} {
      set y [$macro_box yMax]
    } else {
      set y [expr {[$macro_box yMin] - $row_height}]
    }
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {$register ne $macro && [[$load getMTerm] getName] eq "D"} {
        $register setLocation $x $y
        incr pulled
      }
    }
  }
}
puts "place: $pulled landing registers moved to their SRAM pins"

# Stitch the eight chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Share tie cells between neighbouring loads
source $::env(FLOW_DIR)/tie_cells.tcl
global_connect

# Legalise, so that the layout checks see cells on rows
detailed_placement
check_placement -verbose

# Keep signals below the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

save_stage 4_1_global
