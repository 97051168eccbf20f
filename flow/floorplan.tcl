# Floorplan
source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog $build/1_synth.v
link_design sharpen
apply_settings

set db [ord::get_db]
set block [ord::get_db_block]

# Drop the buffers that synthesis added for its own load model
remove_buffers

# Outline, a 4:1 strip, with the core snapped to the site width and row height
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set inset_x [format %.2f [expr {ceil($::env(CORE_INSET) / 0.48) * 0.48}]]
set inset_y [format %.2f [expr {ceil($::env(CORE_INSET) / 3.78) * 3.78}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# Put tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the six macros by their instance paths
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set micron [$block getDbUnitsPerMicron]
set macro_names {
  l0 {u_line_store[./]u_l0[./]u_macro$}
  l1 {u_line_store[./]u_l1[./]u_macro$}
  l2 {u_line_store[./]u_l2[./]u_macro$}
  l3 {u_line_store[./]u_l3[./]u_macro$}
  g0 {u_gradient_store[./]u_g0[./]u_macro$}
  g1 {u_gradient_store[./]u_g1[./]u_macro$}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict for {key pattern} $macro_names {
    if {[regexp $pattern [$inst getName]]} {
      set macro($key) $inst
    }
  }
}
foreach key [dict keys $macro_names] {
  if {![info exists macro($key)]} {
    error "floorplan: no macro matches [dict get $macro_names $key]"
  }
}

# Place the macro columns in the middle of the strip
# Columns start on the site grid, so that the rows cut beside them keep whole sites.
set macro_width [[$macro(l0) getMaster] getWidth]
set macro_height [[$macro(l0) getMaster] getHeight]
set column_gap [expr {int($::env(MACRO_GAP) * $micron)}]
set pitch [expr {int(0.48 * $micron)}]
set span [expr {3 * $macro_width + 2 * $column_gap}]
set first_column [expr {$core_left + ($core_right - $core_left - $span) / 2}]
set first_column [expr {$first_column / $pitch * $pitch}]
set columns {}
foreach column {0 1 2} {
  lappend columns [expr {$first_column + $column * ($macro_width + $column_gap)}]
}

# North row in R0 and south row in MX, pins facing the channel
set north_y [expr {$core_top - $macro_height}]
set south_y $core_bottom
foreach {key column row} {l0 0 north l1 0 south l2 1 north l3 1 south g0 2 north g1 2 south} {
  set x [lindex $columns $column]
  if {$row eq "north"} {
    $macro($key) setOrient R0
    $macro($key) setLocation $x $north_y
  } else {
    $macro($key) setOrient MX
    $macro($key) setLocation $x $south_y
  }
  $macro($key) setPlacementStatus FIRM
  puts "floorplan: [$macro($key) getName] at [expr {double($x) / $micron}] [expr {double([lindex [$macro($key) getLocation] 1]) / $micron}] [$macro($key) getOrient]"
}

# Block the gaps between macros of a row
foreach column {0 1} {
  set gap_left [expr {[lindex $columns $column] + $macro_width}]
  set gap_right [lindex $columns [expr {$column + 1}]]
  odb::dbBlockage_create $block $gap_left [expr {$core_top - $macro_height}] $gap_right $core_top
  odb::dbBlockage_create $block $gap_left $core_bottom $gap_right [expr {$core_bottom + $macro_height}]
}

# Remove rows under the macros, in the blocked gaps between them, and beside each macro edge
# The SRAM grid keeps core vias 2 um away from the macros, so a rail along a macro edge
# would reach the TopMetal1 stripes only at the macro ends. Rows left in a gap narrower than
# the stripe pitch would have no stripe at all.
cut_rows -halo_width_x $::env(MACRO_GAP) -halo_width_y 2

# Pins, control and luma input on the west edge, luma output on the east edge
place_block_pins

# Swap every flop for its scan twin
source $::env(FLOW_DIR)/scan_replace.tcl

save_stage 2_floorplan
