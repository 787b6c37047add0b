# ----------------------------------------------------------------------------
# flat_ports.tcl : flat port timing of the final npml, one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/port_groups.tcl
set corner  $::env(VIEWS_CORNER)
set build   $::env(BUILD_DIR)
set out     $::env(VIEWS_DIR)/flat_[string tolower $corner]
set_thread_count $::env(THREADS)
file delete -force $out
file mkdir $out

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $build/final/npml.odb
read_spef $build/handoff/npml.spef

set ::NPML_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Budget origins
# ----------------------------------------------------------------------------

# Each budget counts from the clock arrival at the reference register that
# the SDC chose, early for the hold side and late for the setup side. The top
# reads the same figures, so that only the views differ.
set origins [open $out/origins.tcl w]
foreach {clock edge} [list clk $::core_edge pclk $::apb_edge] {
    set pin [lindex $edge 3]
    if {$pin eq ""} {
        error "flat_ports: no reference pin for $clock"
    }
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "flat_ports: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $origins [list set origin($clock,pin)   [get_full_name $pin]]
    puts $origins [list set origin($clock,early) $early]
    puts $origins [list set origin($clock,late)  $late]
    set spread($clock) [expr {$late - $early}]
}
close $origins

# The layout tool's timer counts an output's maximum budget from the early
# arrival at the reference register and its minimum from the late one, with
# credit for the shared clock path. The sign-off's timer takes the late and
# the early arrival, without credit, so each output group moves by the spread.
set shifts [open $out/shifts.tsv w]
foreach {group clock direction max min patterns} $port_groups {
    set shift [expr {$direction eq "out" ? $spread($clock) : 0.0}]
    puts $shifts [join [list $group $shift] \t]
}
close $shifts

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

# Every port or register at the end of a group's paths is reported, because
# the flat credit for a shared clock path moves the worst from one to another.
# The JSON reports round to four digits, so the slacks are written apart.
set count {-group_path_count 1000 -endpoint_path_count 1}
set slacks [open $out/slacks.tsv w]
foreach {group clock direction max min patterns} $port_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        report_checks $side $ports -path_delay $delay {*}$count -format json > $out/${group}_$check.json
        foreach path [find_timing_paths $side $ports -path_delay $delay {*}$count] {
            puts $slacks [join [list $group $check [get_full_name [get_property $path endpoint]] \
                [get_property $path slack]] \t]
        }
    }
}
close $slacks
