# ----------------------------------------------------------------------------
# place_global.tcl : port buffers and global placement of npml
# ----------------------------------------------------------------------------

set stage_input 3_scan.odb
source $::env(FLOW_DIR)/open.tcl

# Every switching port gets a buffer of its own at the edge.
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density
global_connect

write_db $build/4_global.odb
