# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing and supply views of npml
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set build   $::env(BUILD_DIR)
set handoff $build/handoff
set reports $build/reports/handoff
set view    $::env(HANDOFF_VIEW)
set_thread_count $::env(THREADS)
file mkdir $handoff $reports

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top. Power is judged on the
# typical views, the only ones that the SRAMs have.
switch $view {
    abstract    { set corner "" }
    constraints { set corner SS }
    model       { set corner $::env(HANDOFF_CORNER) }
    ir          { set corner TT }
    default     { error "handoff: unknown view $view" }
}
if {$corner eq "TT"} {
    set libs [string map {_SS_ _TT_} $corner_libs(SS)]
} elseif {$corner ne ""} {
    if {![info exists corner_libs($corner)]} {
        error "handoff: no Liberty for corner $corner"
    }
    set libs $corner_libs($corner)
} else {
    set libs {}
}
foreach lib $libs {
    read_liberty $lib
}

read_db $build/final/npml.odb

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over the whole die, so the top
# routes across it on M8 and M9 alone.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/npml.lef

    # The kit's rules hold one RC model, so one SPEF serves both corners.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $handoff/npml.spef
    exit
}

read_spef $handoff/npml.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every view is of func mode, which the SDC takes from here ahead of the
# stage's NPML_MODE. Port budgets count from the built tree.
set ::NPML_MODE func
set ::clock_tree_built 1

# Written back by the timer, the SDC has its mode and the reference pins of
# the port budgets resolved, so it needs no mode variable and no helper.
if {$view eq "constraints"} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $handoff/npml.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The input drivers stay out of the model SDC: a driver on clk adds its own
# delay to every arc, and the top brings its own drivers.
if {$view eq "model"} {
    set channel [open $::env(SDC_FILE)]
    set constraints [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
    set model_sdc $reports/npml_model_[string tolower $corner].sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel $constraints
    close $channel

    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -format end -group_path_count 5 > $reports/setup_[string tolower $corner].rpt
    report_checks -path_delay min -format end -group_path_count 5 > $reports/hold_[string tolower $corner].rpt

    set name npml_[string tolower $corner]
    write_timing_model -library_name $name $handoff/$name.lib
    exit
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Limit and macro power, from the sign-off limits
set channel [open $::env(HANDOFF_LIMITS)]
set limits [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit]} {
    error "handoff: no ir_drop_pct in $::env(HANDOFF_LIMITS)"
}
set macro_power {}
foreach {line master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
    dict set macro_power $master $milliwatts
}

# The workload's activity is not at hand, so every net toggles 0.2 times a
# clk period, twice the timer's default. Clock nets keep their own activity.
set activity 0.2
set_power_activity -global -activity $activity

with_output_to_variable power { report_power -format json }
if {![regexp {"Total": \{[^\}]*"total": ([-+0-9.e]+)} $power -> total_power] ||
    ![regexp {"Macro": \{[^\}]*"total": ([-+0-9.e]+)} $power -> liberty_macro_power]} {
    error "handoff: no power totals from report_power"
}
set cell_power [expr {$total_power - $liberty_macro_power}]

# Each SRAM takes the power that the limits give for its type, in place of
# the figure of its typical view.
set macros {}
set spec_macro_power 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $macro_power $master]} {
        error "handoff: no macro_mw for $master in $::env(HANDOFF_LIMITS)"
    }
    set milliwatts [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    set spec_macro_power [expr {$spec_macro_power + $milliwatts * 1e-3}]
    lappend macros [list [string map {\\ ""} [$inst getName]] $master $milliwatts]
}

# The kit gives M8 and M9 no resistance, which stops the analysis; these are
# the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Fed over the M7 straps, which are the block's supply pins
set supply_voltage 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

set results {}
foreach net {VDD VSS} {
    set voltages $reports/ir_[string tolower $net].csv
    file delete $voltages
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
    set channel [open $voltages]
    gets $channel
    set worst ""
    set sum 0.0
    set pins 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
        set sum [expr {$sum + $drop}]
        incr pins
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
    }
    close $channel
    if {$pins == 0} {
        error "handoff: no pin voltages for $net"
    }
    lappend results [list $net $pins {*}$worst [expr {$sum / $pins}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $handoff/npml_ir.rpt.new w]
puts $report "Static IR drop of npml, final layout (estimate)"
puts $report ""
puts $report "The SRAM views are typical only and the activity is vectorless, so these"
puts $report "figures are estimates."
puts $report ""
puts $report "Basis"
puts $report [format "  %-18s %s" corner "TT, $supply_voltage V, 25 C (typical Liberty of cells and SRAMs)"]
puts $report [format "  %-18s %s" constraints "func mode, parasitics of npml.spef"]
puts $report [format "  %-18s %s" activity "$activity transitions a clk period on every signal net, clocks as propagated"]
puts $report [format "  %-18s %s" sources "every M7 shape of the net (the block's supply pins)"]
puts $report [format "  %-18s %.2f mW" "cell power" [expr {$cell_power * 1e3}]]
foreach macro $macros {
    lassign $macro name master milliwatts
    puts $report [format "  %-18s %.2f mW  %s (%s)" "macro power" $milliwatts $name $master]
}
puts $report [format "  %-18s %.2f mW" "total power" [expr {($cell_power + $spec_macro_power) * 1e3}]]
puts $report ""
puts $report [format "%-5s %6s %10s %10s %8s %8s  %s" net pins "worst mV" "mean mV" "worst %" "limit %" "worst pin (x, y in um)"]
set failures 0
foreach result $results {
    lassign $result net pins drop inst x y mean
    set percent [expr {100.0 * $drop / $supply_voltage}]
    puts $report [format "%-5s %6d %10.2f %10.2f %8.2f %8.2f  %s (%s, %s)" \
        $net $pins [expr {$drop * 1e3}] [expr {$mean * 1e3}] $percent $drop_limit $inst $x $y]
    if {$percent > $drop_limit} {
        incr failures
    }
}
puts $report ""
if {$failures} {
    puts $report "FAIL: static IR drop over $drop_limit% of the supply on $failures net(s)"
} else {
    puts $report "PASS: static IR drop within $drop_limit% of the supply"
}
close $report

if {$failures} {
    puts "handoff: static IR drop over $drop_limit% of the supply, report in $handoff/npml_ir.rpt.new"
    exit 1
}
file rename -force $handoff/npml_ir.rpt.new $handoff/npml_ir.rpt
