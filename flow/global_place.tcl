# Global placement and scan stitching
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_pdn

# Place cells roughly, then pins by their loads, then cells in full
global_placement -skip_io -skip_nesterov_place -density $::env(PLACE_DENSITY)
place_block_pins
global_placement -timing_driven -density $::env(PLACE_DENSITY)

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
