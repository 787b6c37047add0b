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

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# First and last character of a scalar pin's group in a Liberty model
proc pin_group {text pin} {
    set start [string first "\n    pin(\"$pin\") \{\n" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "handoff: no pin $pin in the timing model"
    }
    return [list [expr {$start + 1}] [expr {$end + 5}]]
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top. Power is judged on the
# typical views, the only ones that the SRAMs have. The extraction reads the
# slow Liberty only for its resistance unit.
switch $view {
    abstract    { set corner "" }
    parasitics  { set corner SS }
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

# The extraction session cannot read the layout database, so it takes the DEF.
if {$view eq "parasitics"} {
    foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
        read_lef $lef
    }
    read_def $build/final/npml.def
} else {
    read_db $build/final/npml.odb
}

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over the whole die, so the top
# routes across it on M8 and M9 alone.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $reports/npml_abstract.lef

    # The abstract declares no symmetry, and the chip places the second copy
    # in MX. The kit's LEFs carry no antenna areas, so there are none to sum
    # for the pins, and the file says so.
    set abstract [read_text $reports/npml_abstract.lef]
    if {![regsub -line {^(\s*)SIZE [^\n]*;$} $abstract "&\n\\1SYMMETRY X ;" abstract]} {
        error "handoff: no SIZE line in the abstract"
    }
    set note "# npml may be placed in R0 or MX. The pins carry no ANTENNAGATEAREA or\n"
    append note "# ANTENNADIFFAREA, because the ASAP7 cell LEFs give none to sum.\n"
    set channel [open $handoff/npml.lef w]
    puts -nonewline $channel $note$abstract
    close $channel
    exit
}

# The cut layers take their resistance from the kit's RC script, which gives
# it in the Liberty unit, and the database holds ohms. The script is run in a
# safe interpreter that keeps the via values alone. The kit's rules hold one
# RC model, so one SPEF serves both corners.
if {$view eq "parasitics"} {
    set via_resistance {}
    proc kit_layer_rc {args} {
        if {[dict exists $args -via]} {
            dict set ::via_resistance [dict get $args -via] [dict get $args -resistance]
        }
    }
    set kit [interp create -safe]
    $kit alias set_layer_rc kit_layer_rc
    $kit alias set_wire_rc list
    $kit eval [read_text $rc_script]
    interp delete $kit
    if {![dict size $via_resistance]} {
        error "handoff: no via resistance in $rc_script"
    }

    set ohms [sta::unit_scale resistance]
    dict for {layer value} $via_resistance {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL" || $cut eq ""} {
            error "handoff: no layer $layer in the technology LEF"
        }
        $cut setResistance [expr {$value * $ohms}]
        puts [format "handoff: %s %g ohm" $layer [expr {$value * $ohms}]]
    }

    define_process_corner -ext_model_index 0 X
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
    write_timing_model -library_name $name $reports/${name}_propagated.lib

    # The resets are bounded with -ignore_clock_latency, which a setup arc
    # cannot carry: from propagated clocks each arc takes the register's clock
    # latency as credit (57 ps at SS). Their pins are taken from a second
    # model of ideal clocks, with the tables that they use. The ideal clocks
    # keep the slew at the registers that the resets reach, which sets their
    # recovery times.
    set reset_slews {}
    foreach end [get_fanout -from [get_ports {rst_n presetn}] -endpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
        foreach clock [expr {[llength $clock_pin] ? [get_property $clock_pin clocks] : {}}] {
            set slew [get_property $clock_pin slew_max]
            set clock [get_full_name $clock]
            if {![dict exists $reset_slews $clock] || $slew > [dict get $reset_slews $clock]} {
                dict set reset_slews $clock $slew
            }
        }
    }
    if {[dict size $reset_slews] != 2} {
        error "handoff: the resets reach registers of [dict keys $reset_slews], not of clk and pclk"
    }
    unset_propagated_clock [all_clocks]
    dict for {clock slew} $reset_slews {
        set_clock_transition $slew [get_clocks $clock]
    }
    write_timing_model -library_name $name $reports/${name}_ideal.lib

    set model  [read_text $reports/${name}_propagated.lib]
    set ideal  [read_text $reports/${name}_ideal.lib]
    set tables {}
    foreach pin {rst_n presetn} {
        lassign [pin_group $model $pin] first last
        set group [string range $ideal {*}[pin_group $ideal $pin]]
        foreach table [lsort -unique [regexp -all -inline {template_[0-9]+} $group]] {
            if {![regexp "\n  lu_table_template\\($table\\) \\{\n.*?\n  \\}\n" $ideal definition]} {
                error "handoff: no $table in the ideal model"
            }
            dict set tables reset_$table [string map [list ($table) (reset_$table)] [string range $definition 1 end]]
        }
        regsub -all {template_([0-9]+)} $group {reset_template_\1} group
        set model [string replace $model $first $last $group]
    }
    set cell [string first "\n  cell (" $model]
    if {$cell < 0} {
        error "handoff: no cell group in $reports/${name}_propagated.lib"
    }
    set model [string replace $model $cell $cell "\n[join [dict values $tables] {}]"]
    set channel [open $handoff/$name.lib w]
    puts -nonewline $channel $model
    close $channel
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

# Activity of the bench's workload run on the final netlist, as toggle counts
# and high times of each net over the whole run. Every pin of a net takes the
# net's figures, and an input port its own.
set activity_file $::env(HANDOFF_ACTIVITY)
set channel [open $activity_file]
set scope {}
set duration 0
set nets 0
set lost {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
        continue
    }
    if {[regexp {^\((INSTANCE|NET)\M} $line -> group]} {
        lappend scope $group
        continue
    }
    if {$line eq ")"} {
        set scope [lrange $scope 0 end-1]
        continue
    }
    if {$scope ne {INSTANCE INSTANCE NET} || ![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} \
            $line -> name low high unknown toggles]} {
        continue
    }
    set name [regsub -all {\\(.)} $name {\1}]
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set net [get_nets -quiet $pattern]
    if {![llength $net]} {
        lappend lost $name
        continue
    }
    set rate [expr {$toggles * 1000.0 / $duration}]
    set duty [expr {double($high) / ($low + $high + $unknown)}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $rate -duty $duty
    }
    set port [get_ports -quiet $pattern]
    if {[llength $port] && [get_property $port direction] eq "input" && $name ni {clk pclk}} {
        set_power_activity -input_ports $port -activity $rate -duty $duty
    }
    incr nets
}
close $channel
if {$duration == 0 || $nets == 0} {
    error "handoff: no net activity in $activity_file"
}

# The netlist joins each scan output to its buffer by an assign, so the
# simulator's net of the port has no twin in the layout. Any other lost net
# stops the report.
set lost [lsearch -all -inline -not -glob $lost {scan_out\[*\]}]
if {[llength $lost]} {
    error "handoff: [llength $lost] nets of $activity_file not in the layout, first [lrange $lost 0 4]"
}

# Like the sign-off, at least 95% of the pins must have an activity.
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^user\s+([0-9]+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    error "handoff: no activity annotation counts"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$coverage < 95} {
    error [format "handoff: activity on %.1f%% of the pins, under 95%%" $coverage]
}

with_output_to_variable power { report_power -format json }
if {![regexp {"Total": \{[^\}]*"total": ([-+0-9.e]+)} $power -> total_power] ||
    ![regexp {"Macro": \{[^\}]*"total": ([-+0-9.e]+)} $power -> liberty_macro_power]} {
    error "handoff: no power totals from report_power"
}
set cell_power [expr {$total_power - $liberty_macro_power}]

# Each SRAM takes the power that the limits give for its type on top of the
# figure of its typical view, as the sign-off counts it.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName] [[$inst getMaster] getName]
    }
}
set patterns [lmap {name master} $macros { string map {\\ "" [ \\[ ] \\]} $name }]
with_output_to_variable text { report_power -instances [get_cells $patterns] -digits 6 }
set liberty_power {}
foreach {line total name} [regexp -all -inline -line {^\s*\S+\s+\S+\s+\S+\s+([-+0-9.e]+)\s+(\S+)$} $text] {
    dict set liberty_power [string map {\\ ""} $name] $total
}
set macro_rows {}
set all_macro_power 0.0
foreach {inst_name master} $macros {
    set name [string map {\\ ""} $inst_name]
    if {![dict exists $macro_power $master]} {
        error "handoff: no macro_mw for $master in $::env(HANDOFF_LIMITS)"
    }
    if {![dict exists $liberty_power $name]} {
        error "handoff: no power of $name from report_power"
    }
    set watts [expr {[dict get $liberty_power $name] + [dict get $macro_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst $inst_name -power $watts
    set all_macro_power [expr {$all_macro_power + $watts}]
    lappend macro_rows [list $name $master [expr {[dict get $liberty_power $name] * 1e3}] [dict get $macro_power $master]]
}

# Grid resistances are the kit's, as the sign-off takes them, and not what
# the layout database kept. The kit gives M8 and M9 no resistance, which stops
# the analysis; these are the values of its extraction rules.
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Fed over the M7 straps, which are the block's supply pins. The layout tool
# gives each supply pin shape of an SRAM an even share of its current, where
# the sign-off joins the shapes in one node and reads less drop at the SRAMs
# (Danderyd-NPML Integration Notes, section 4.2).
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
puts $report "The SRAM views are typical only, so these figures are estimates."
puts $report ""
puts $report "Basis"
puts $report [format "  %-18s %s" corner "TT, $supply_voltage V, 25 C (typical Liberty of cells and SRAMs)"]
puts $report [format "  %-18s %s" constraints "func mode, parasitics of npml.spef"]
puts $report [format "  %-18s %s" activity "workload run of the bench on the final netlist, [format %.1f [expr {$duration / 1e6}]] us"]
puts $report [format "  %-18s %s" "" "[file tail $activity_file], $nets nets, [format %.1f $coverage]% of the pins"]
puts $report [format "  %-18s %s" sources "every M7 shape of the net (the block's supply pins)"]
puts $report [format "  %-18s %s" resistances "[file tail $rc_script] of the kit"]
puts $report [format "  %-18s %s" "SRAM currents" "an even share on each supply pin shape"]
puts $report [format "  %-18s %.2f mW" "cell power" [expr {$cell_power * 1e3}]]
foreach row $macro_rows {
    lassign $row name master liberty_milliwatts spec_milliwatts
    puts $report [format "  %-18s %.2f + %.2f mW  %s (%s)" "macro power" $liberty_milliwatts $spec_milliwatts $name $master]
}
puts $report [format "  %-18s %.2f mW" "total power" [expr {($cell_power + $all_macro_power) * 1e3}]]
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
