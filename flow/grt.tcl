# ----------------------------------------------------------------------------
# grt.tcl : global routing and its timing repair of npml
# ----------------------------------------------------------------------------

set stage_input 7_cts.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set reports $build/reports/grt
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

read_tree_constraints -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing

# A layout that misses setup by more than this after repair is not routed on.
with_output_to_variable slack_text {report_worst_slack -max -digits 1}
regexp {([-0-9.]+)\s*$} $slack_text -> worst_slack
if {$worst_slack < $grt_slack_floor} {
    error "grt: worst setup slack of $worst_slack ps after repair lies below $grt_slack_floor ps"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
    error "grt: $antennas antenna violations on the global routes"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set port_skew [report_port_skew [get_ports $budget_ports] $reports/port_skew.rpt]
puts [format "grt: port registers within %.1f ps of the mean arrival" $port_skew]
report_clock_skew -digits 1                > $reports/skew_setup.rpt
report_clock_skew -hold -digits 1          > $reports/skew_hold.rpt
report_worst_slack -max -digits 1          > $reports/setup_wns.rpt
report_tns -digits 1                       > $reports/setup_tns.rpt
report_worst_slack -min -digits 1          > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_design_area                         > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $build/8_grt.odb
