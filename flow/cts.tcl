# Clock tree
source $::env(FLOW_DIR)/setup.tcl
load_stage 4_place
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off their gated nets
# The tree builder would give each macro a branch of its own. Each clock pin goes back
# on a leaf of its own landing registers after the tree is built, so that the read path
# starts and ends on one leaf buffer.
set macro_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    dict set macro_clock $inst [$pin getNet]
    $pin disconnect
  }
}

# Build both trees within the fanout limit of 8
# Left to itself the tree builder uses sg13g2_buf_16 at every level, so the leaves are
# offered the smaller buffers too.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on a landing register leaf
dict for {inst gated_net} $macro_clock {
  set leaves {}
  foreach output [$inst getITerms] {
    if {![string match A_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict incr leaves [[$clock_pin getNet] getName]
      }
    }
  }
  set chosen ""
  set best_count 0
  dict for {leaf count} $leaves {
    set net [$block findNet $leaf]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks < 8 && $count > $best_count} {
      set chosen $net
      set best_count $count
    }
  }
  if {$chosen eq ""} {
    error "cts: no landing register leaf of [$inst getName] has room for its clock pin"
  }
  [$inst findITerm A_CLK] connect $chosen
  puts "cts: [$inst getName] clock on [$chosen getName] beside $best_count landing registers"
}

# Split clock nets over the fanout limit
# On a gated net of more than 64 sinks the tree builder lets one buffer drive every
# leaf. Such a net gets a level of buffers, one for each run of eight loads, so that all
# its sinks keep equal depth.
split_clock_fanout 8

# Time the tree with propagated clocks and budgets from the mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Match the axi_clk insertion delay to core_clk
# The tree builder balances each clock on its own, and core_clk spans the strip with many
# more sinks, so delay cells at the axi_clk root bring the two means together.
set core_mean [mean_clock_arrival core_clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
puts [format "cts: mean insertion delay at slow, core_clk %.3f ns, axi_clk %.3f ns" $core_mean $axi_mean]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set micron [$block getDbUnitsPerMicron]
set location [list [expr {double([[$block getCoreArea] xMin]) / $micron + 5.0}] \
  [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $micron}]]
set added 0
set step 0.0
while {$core_mean - $axi_mean > $step / 2 && $added < 40} {
  set before $axi_mean
  set root_net [[$block findBTerm axi_clk] getNet]
  insert_buffer -net [get_nets [$root_net getName]] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name axi_clk_delay_$added -location $location
  incr added
  estimate_parasitics -placement
  set axi_mean [mean_clock_arrival axi_clk slow]
  set step [expr {$axi_mean - $before}]
}
puts [format "cts: %d delay cells at the axi_clk root, axi_clk %.3f ns against core_clk %.3f ns" \
  $added $axi_mean $core_mean]

# Legalise the tree and delay cells
global_connect
detailed_placement
check_placement -verbose

# Repair slew and capacitance on the gate enables that the tree builder duplicated
estimate_parasitics -placement
repair_design -match_cell_footprint

# Repair setup and hold with the built tree
# Extracted wiring at sign-off reads about 0.3 ns slower, so setup keeps that margin. Hold
# moves at extraction mainly at the SRAM inputs (about 0.15 ns), so only the macro clock pins
# get the extra 0.10 ns, as hold uncertainty for this repair alone; every other endpoint keeps
# 0.05 ns, and the ECO stage repairs hold again on the extracted routes.
estimate_parasitics -placement
set macro_clock_pins {}
foreach macro [get_cells *u_macro] {
  lappend macro_clock_pins [get_pins [get_full_name $macro]/A_CLK]
}
if {[llength $macro_clock_pins] != 6} {
  error "cts: found [llength $macro_clock_pins] SRAM clock pins, not 6"
}
set_clock_uncertainty -hold 0.15 $macro_clock_pins
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint
unset_clock_uncertainty -hold $macro_clock_pins
global_connect
detailed_placement
check_placement -verbose

# Report latency at every corner
estimate_parasitics -placement
foreach corner {slow typ fast} {
  foreach clock {core_clk axi_clk} {
    puts [format "cts: %s %s mean insertion delay %.3f ns" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
report_clock_skew -setup
report_clock_skew -hold
report_stage_timing 5_cts

save_stage 5_cts
