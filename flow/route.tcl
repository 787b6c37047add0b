# ----------------------------------------------------------------------------
# route.tcl : fill and detailed routing of npml
# ----------------------------------------------------------------------------

set stage_input 8_grt.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_tree_constraints -global_routing

set reports $build/reports/route
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps and fillers go in before detailed routing, so that wires keep clear
# of the decaps' M1 shapes.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_time_limit $route_time_limit -verbose 1

# Supply wires count too: the checker reads the grid's vias with the rest.
detailed_route {*}$route_check_options -output_drc $reports/drc_check.rpt
set channel [open $reports/drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $violations rule violations, $antennas antenna violations"

write_db $build/9_route.odb
