# ----------------------------------------------------------------------------
# place_detail.tcl : repair and legal placement of npml
# ----------------------------------------------------------------------------

set stage_input 5_stitch.odb
source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build/reports/place
file mkdir $reports
report_worst_slack -max -digits 1          > $reports/setup_wns.rpt
report_tns -digits 1                       > $reports/setup_tns.rpt
report_worst_slack -min -digits 1          > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_design_area                         > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db  $build/6_placed.odb
write_def $build/placed.def
