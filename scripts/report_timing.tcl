# ----------------------------------------------------------------------------
# report_timing.tcl : worst paths, clock latency and exception coverage
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set mode   $::env(NPML_MODE)
set corner $::env(TIMING_CORNER)
set report [open $::env(REPORT) w]

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view can take the slow
# delays and hide hold misses.
if {![info exists corner_libs($corner)]} {
    error "report_timing: no Liberty for corner $corner"
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every exception command is logged with its arguments as the SDC gives them,
# so that its coverage can be counted below. The call is passed on through
# linsert and not {*}, because the timer reads each frame's command as a list
# to find the SDC line, and a {*} there stops the SDC with a list error.
namespace eval exception_log {
    variable calls {}
    variable commands {set_case_analysis set_disable_timing set_false_path set_max_delay
                       set_min_delay set_multicycle_path set_clock_groups}
}
foreach command $exception_log::commands {
    rename ::$command ::exception_log::$command
    proc ::$command {args} [format {
        lappend ::exception_log::calls [list %1$s $args]
        uplevel 1 [linsert $args 0 ::exception_log::%1$s]
    } $command]
}

set ::NPML_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Recovery, removal and clock gating checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask the timer for arrivals while the SDC is read, and a
# load set after that is not timed until the SPEF is read again. The SDC sets
# its loads first, so the second read guards the order only.
read_spef $::env(SPEF)

if {[sta::endpoint_count] == 0} {
    error "report_timing: no timed endpoint in mode $mode"
}

# ----------------------------------------------------------------------------
# Register and port sets
# ----------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_names [lmap cell $macros { get_full_name $cell }]

proc flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[get_full_name $cell] ni $::macro_names} {
            lappend flops $cell
        }
    }
    return $flops
}
set clk_flops  [flops_of clk]
set pclk_flops [flops_of pclk]

# With the scan enable or the clock enable of an ICG held at 1 (SE in shift),
# the timer passes no rising edge through the gate, and every register behind
# it would go untimed without a message. Such a session stops here.
with_output_to_variable summary { report_worst_slack -max }
set unclocked {}
foreach cell [concat $clk_flops $pclk_flops] {
    set pin [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[catch {expr {abs([get_property $pin arrival_max_rise]) < 1e9}} finite] || !$finite} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    error "report_timing: no rising clock edge reaches [llength $unclocked] of\
           [llength [concat $clk_flops $pclk_flops]] register clock pins in mode $mode,\
           first [lrange $unclocked 0 2]"
}

set samples      [get_ports {smp_valid smp_data[*] dec_valid dec_bits[*]}]
set update_bus   [get_ports {upd_valid[*] upd_cond[*] upd_tap[*] upd_bias[*] upd_mae[*] upd_target[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set resets       [get_ports {rst_n presetn}]

set reset_pins {}
foreach end [sta::find_timing_paths -path_group asynchronous -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend reset_pins [[$end path] pin]
}

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

set groups [list \
    "reg to reg, clk"         [list -from $clk_flops -to $clk_flops] \
    "reg to reg, pclk"        [list -from $pclk_flops -to $pclk_flops] \
    "samples, decisions"      [list -from $samples] \
    "APB inputs"              [list -from $apb_inputs] \
    "scan inputs"             [list -from $scan_inputs] \
    "update bus"              [list -to $update_bus] \
    "APB outputs, irq"        [list -to $apb_outputs] \
    "scan outputs"            [list -to $scan_outputs] \
    "into SRAMs"              [list -to $macros] \
    "out of SRAMs"            [list -from $macros] \
    "pclk to clk bound"       [list -from [get_clocks pclk] -to [get_clocks clk]] \
    "clk to pclk bound"       [list -from [get_clocks clk] -to [get_clocks pclk]] \
    "reset bound"             [list -from $resets] \
    "recovery, removal"       [list -rise_to $reset_pins]]

# Cells on the data part of a path, from the launch pin to the end.
proc path_depth {path} {
    set start [get_full_name [[$path start_path] pin]]
    set depth 0
    foreach pin [$path pins] {
        if {[get_full_name $pin] eq $start} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    return $depth
}

proc ps {seconds} {
    format %+.1f [expr {$seconds * 1e12}]
}

set details [open [file rootname $::env(REPORT)]_paths.rpt w]

proc report_worst {check min_max} {
    global groups report details mode corner
    puts $report ""
    puts $report [format "%-6s %-5s %-5s %-20s %8s %5s  %s" Mode Corner Check Group "Slack" Depth "Start -> end"]
    foreach {group arguments} $groups {
        if {{} in [dict values $arguments]} {
            puts $report [format "%-6s %-5s %-5s %-20s %8s %5s  %s" $mode $corner $check $group "none" "" "no such pins"]
            continue
        }
        set ends [sta::find_timing_paths {*}$arguments -path_delay $min_max \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {$ends eq ""} {
            puts $report [format "%-6s %-5s %-5s %-20s %8s %5s  %s" $mode $corner $check $group "none" "" "no path"]
            continue
        }
        set worst [lindex $ends 0]
        set path [$worst path]
        set start [get_full_name [[$path start_path] pin]]
        set end [get_full_name [$path pin]]
        puts $report [format "%-6s %-5s %-5s %-20s %8s %5d  %s -> %s" $mode $corner $check $group \
                          [ps [$worst slack]] [path_depth $path] $start $end]
        with_output_to_variable text [list report_checks {*}$arguments -path_delay $min_max \
                                          -format full_clock_expanded -fields {fanout capacitance slew} -digits 1]
        puts $details "\n==== $mode $corner $check: $group\n"
        puts $details $text
    }
}

puts $report "Worst paths, mode $mode, corner $corner (slack and depth in ps and cells)"
if {$corner eq "SS"} {
    report_worst setup max
}
report_worst hold min
close $details

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# Latency is taken midway between the early and late arrival of the rising
# edge, as the port budgets take it.
proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]
}

# Port registers are those whose data input a budgeted input reaches, or
# whose output reaches a budgeted output. The output ports come back as
# endpoints of their own fanout and are passed over, because get_cells stops
# with an error on a port.
proc port_registers {ports} {
    set pins {}
    foreach pin [get_fanout -from $ports -endpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
            lappend pins [get_full_name $clock_pin]
        }
    }
    foreach pin [get_fanin -to $ports -startpoints_only] {
        if {![$pin is_top_level_port]} {
            lappend pins [get_full_name $pin]
        }
    }
    lsort -unique $pins
}

set port_clock_pins [port_registers [get_ports $budget_ports]]

puts $report ""
puts $report "Clock latency, mode $mode, corner $corner (ps)"
puts $report [format "%-5s %-15s %6s %8s %8s %8s %12s" Clock Sinks Count Mean Min Max "From mean"]
foreach clock {clk pclk} {
    set register_latency {}
    set port_latency {}
    foreach cell [flops_of $clock] {
        set pin [get_pins -of_objects $cell -filter "is_clock==1"]
        set value [latency $pin]
        lappend register_latency $value
        if {[get_full_name $pin] in $port_clock_pins} {
            lappend port_latency $value
        }
    }
    set macro_latency {}
    foreach pin [get_pins -of_objects $macros -filter "is_clock==1"] {
        if {$clock in [lmap object [get_property $pin clocks] { get_name $object }]} {
            lappend macro_latency [latency $pin]
        }
    }
    lassign [spread $register_latency] count mean low high
    puts $report [format "%-5s %-15s %6d %8.1f %8.1f %8.1f" $clock registers $count $mean $low $high]
    if {[llength $macro_latency]} {
        lassign [spread $macro_latency] count macro_mean low high
        puts $report [format "%-5s %-15s %6d %8.1f %8.1f %8.1f %+12.1f" $clock "SRAM clock pins" \
                          $count $macro_mean $low $high [expr {$macro_mean - $mean}]]
    } else {
        puts $report [format "%-5s %-15s %6s" $clock "SRAM clock pins" none]
    }
    lassign [spread $port_latency] count port_mean low high
    set offset [expr {max($high - $mean, $mean - $low)}]
    puts $report [format "%-5s %-15s %6d %8.1f %8.1f %8.1f %12.1f" $clock "port registers" \
                      $count $port_mean $low $high $offset]
    puts $report [format "%-5s %-15s %8.1f ps skew across the port registers" $clock "" [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Exception coverage
# ----------------------------------------------------------------------------

# Endpoints that each exception changes. A case analysis is lifted for a
# moment to count the endpoints behind its pins, and a false path likewise to
# count the paths that it removes.
proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Instance|Clock|Net)$} $object -> kind]} {
            lappend names [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
        } else {
            lappend names $object
        }
    }
    join $names " "
}

proc describe {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        lappend words [object_names $argument]
    }
    join $words " "
}

proc path_options {arguments} {
    set options {}
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        if {[regexp {^-((rise|fall)_)?(from|to|through)$} $word]} {
            lappend options $word [lindex $arguments [incr index]]
        }
        incr index
    }
    return $options
}

proc endpoint_names {min_max options {path_delay_only 0}} {
    set names {}
    foreach end [sta::find_timing_paths {*}$options -path_delay $min_max \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {$path_delay_only && ![$end is_path_delay]} {
            continue
        }
        lappend names [get_full_name [[$end path] pin]]
    }
    lsort -unique $names
}

if {$corner eq "SS"} {
    set covered {}
    set rows {}
    foreach call $exception_log::calls {
        lassign $call command arguments
        set setup_names {}
        set hold_names {}
        switch $command {
            set_case_analysis {
                set pins [lindex $arguments 1]
                unset_case_analysis $pins
                set setup_names [lmap pin [get_fanout -from $pins -endpoints_only] { get_full_name $pin }]
                exception_log::set_case_analysis {*}$arguments
            }
            set_max_delay {
                set setup_names [endpoint_names max [path_options $arguments] 1]
            }
            set_min_delay {
                set hold_names [endpoint_names min [path_options $arguments] 1]
            }
            set_false_path - set_multicycle_path {
                set options [path_options $arguments]
                set checks {}
                if {"-hold" ni $arguments} { lappend checks max -setup }
                if {"-setup" ni $arguments} { lappend checks min -hold }
                foreach {min_max flag} $checks {
                    unset_path_exceptions $flag {*}$options
                    set names [endpoint_names $min_max $options]
                    exception_log::$command {*}$arguments
                    if {$min_max eq "max"} { set setup_names $names } else { set hold_names $names }
                }
            }
            default {
                error "report_timing: no coverage count for $command"
            }
        }
        foreach name [concat $setup_names $hold_names] {
            dict set covered $name 1
        }
        lappend rows [list [describe $command $arguments] [llength $setup_names] [llength $hold_names]]
    }

    puts $report ""
    puts $report "Exception coverage, mode $mode (endpoints)"
    puts $report [format "%-8s %-8s %s" Setup Hold Exception]
    foreach row $rows {
        lassign $row text setup hold
        puts $report [format "%-8d %-8d %s" $setup $hold $text]
    }
    puts $report [format "%d endpoints under an exception, of %d timed, in %d exceptions" \
                      [dict size $covered] [sta::endpoint_count] [llength $rows]]
}

close $report
