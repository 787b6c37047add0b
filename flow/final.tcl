# ----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and timing of npml
# ----------------------------------------------------------------------------

set stage_input 10_eco.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set reports $build/reports/final
file mkdir $reports $build/final

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db  $build/final/npml.odb
write_def $build/final/npml.def
write_verilog -remove_cells [concat $tap_cell $decap_cells $filler_cells] $build/final/npml.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics {*}$extract_options -ext_model_file $rcx_rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set port_skew [report_port_skew [get_ports $budget_ports] $reports/port_skew.rpt]
puts [format "final: port registers within %.1f ps of the mean arrival" $port_skew]
report_clock_skew -digits 1                > $reports/skew_setup.rpt
report_clock_skew -hold -digits 1          > $reports/skew_hold.rpt
report_clock_latency -digits 1             > $reports/latency.rpt
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -format slack_only -digits 1 > $reports/setup_slack_$name.rpt
    report_checks -path_delay min -scenes $name -format slack_only -digits 1 > $reports/hold_slack_$name.rpt
}
report_worst_slack -max -digits 1          > $reports/setup_wns.rpt
report_tns -digits 1                       > $reports/setup_tns.rpt
report_worst_slack -min -digits 1          > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_design_area                         > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# ----------------------------------------------------------------------------
# Cells by Vt
# ----------------------------------------------------------------------------

set physical [concat $tap_cell $decap_cells $filler_cells]
set cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $physical} {
        continue
    }
    incr cells
    regexp {_ASAP7_75t_(\w+)$} $master -> flavour
    dict incr flavours $flavour
}
set report [open $reports/cells.rpt w]
puts $report "cells $cells"
dict for {flavour count} $flavours {
    puts $report [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
