# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script mapping the npml RTL to ASAP7
# ----------------------------------------------------------------------------

# The make include passes every input through the environment.
set threads     $::env(SYNTH_THREADS)
set top         $::env(SYNTH_TOP)
set parameters  $::env(SYNTH_PARAMETERS)
set rtl_files   $::env(SYNTH_RTL)
set lef_files   $::env(SYNTH_LEF)
set lib_files   $::env(SYNTH_LIB)
set sdc_file    $::env(SYNTH_SDC)
set sdc_helpers $::env(SYNTH_SDC_DIR)
set netlist     $::env(SYNTH_NETLIST)
set stages      $::env(SYNTH_STAGES)
set reports     $::env(SYNTH_REPORTS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first, since the first library sets the time unit (ps).
foreach file $lib_files {
    read_liberty $file
}
read_lef {*}$lef_files

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# FAx1 is barred because its chains took 500 ps of the lane sums at SS: without
# it the placed lanes gained 17 ps for 10% more cell area.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$rtl_files

# Registers keep their names and are neither merged nor dropped, so that the
# netlist compares register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and mapping
# ----------------------------------------------------------------------------

read_sdc -read_dir $sdc_helpers $sdc_file

file mkdir $stages
synthesize -stages $stages

write_netlist $netlist

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $reports
report_results             > $reports/results.rpt
report_cell_usage          > $reports/cells.rpt
report_design_area         > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_wns                 > $reports/wns.rpt
report_tns                 > $reports/tns.rpt
