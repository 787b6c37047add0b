# ----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed npml
# ----------------------------------------------------------------------------

set stage_input 9_route.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set reports $build/reports/eco
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

proc extract_and_time {} {
    set ::clock_tree_built 1
    extract_parasitics {*}$::extract_options -ext_model_file $::rcx_rules
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Worst slack in ps, as {setup {slow ps fast ps} hold {slow ps fast ps}}
proc worst_slacks {} {
    set slacks {}
    foreach check {setup hold} path_delay {max min} {
        foreach scene [sta::scenes] {
            set name [$scene name]
            set ends [find_timing_paths -path_delay $path_delay -scenes $name -sort_by_slack]
            if {[llength $ends] == 0} {
                error "eco: no $check path at $name"
            }
            dict set slacks $check $name [get_property [lindex $ends 0] slack]
        }
    }
    return $slacks
}

extract_and_time
set before [worst_slacks]

# A miss is a negative slack. The margins only set how far the repair aims, so
# a layout that meets timing leaves this stage exactly as it was routed.
set repairs {}
foreach check {setup hold} {
    dict for {scene slack} [dict get $before $check] {
        if {$slack < 0 && $check ni $repairs} {
            lappend repairs $check
        }
    }
}

# ----------------------------------------------------------------------------
# Netlist snapshots
# ----------------------------------------------------------------------------

# Master and origin of each instance
proc instance_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Instance pins and ports of each signal net
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach term [$net getITerms] {
            lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        foreach term [$net getBTerms] {
            lappend names [$term getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set places_before {}
set added         {}
set resized       {}
set moved         {}
set removed       {}
set touched       {}
set restored      0
set violations    ""
set antennas      ""

if {[llength $repairs] == 0} {

    # ------------------------------------------------------------------------
    # Nothing to repair
    # ------------------------------------------------------------------------

    # The routed database is copied as it is, so that the views of a layout
    # that meets timing stay those of the routed one.
    file copy -force $build/$stage_input $build/10_eco.odb
    set after $before

} else {

    # ------------------------------------------------------------------------
    # Fill out
    # ------------------------------------------------------------------------

    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers

    set places_before [instance_places $block]
    set pins_before   [net_pins $block]

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    global_route -start_incremental

    # Standing cells must keep their places, since a move reroutes all of
    # their nets, and only the ends that miss get hold buffers. The options
    # that say so to the layout tool come with its option file.
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $grt_setup_margin {*}$repair_setup_options
    }
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options
    }

    # ------------------------------------------------------------------------
    # Legal placement of new and resized cells
    # ------------------------------------------------------------------------

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
            [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # ------------------------------------------------------------------------
    # Changed cells and nets
    # ------------------------------------------------------------------------

    set places_after [instance_places $block]
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
            lappend resized $name
        } elseif {[dict get $places_before $name] ne $place} {
            lappend moved $name
        }
    }
    foreach name [dict keys $places_before] {
        if {![dict exists $places_after $name]} {
            lappend removed $name
        }
    }

    dict for {net pins} [net_pins $block] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
            dict set touched $net 1
        }
    }
    set changed [concat $added $resized $moved]
    foreach name $changed {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # ------------------------------------------------------------------------
    # Fill back
    # ------------------------------------------------------------------------

    # Old fill returns where no changed cell covers it. Decaps among it stay
    # clear of the wires, which were routed around them.
    set rows {}
    foreach name $changed {
        set box [[$block findInst $name] getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set db [ord::get_db]
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span low high
                if {$low < $right && $high > $x} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    filler_placement $filler_cells
    global_connect
    check_placement

    global_route -end_incremental

    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------

    lassign [split $signal_layers -] bottom_layer
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_time_limit $route_time_limit -verbose 1

    detailed_route {*}$route_check_options -output_drc $reports/drc_check.rpt
    set channel [open $reports/drc_check.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set antennas [check_antennas -report_file $reports/antenna.rpt]

    write_db $build/10_eco.odb

    extract_and_time
    set after [worst_slacks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/eco.rpt w]
puts $report "ECO stage of npml on $stage_input"
puts $report ""
puts $report [format "%-6s %-6s %10s %10s" check corner before after]
foreach check {setup hold} {
    dict for {scene slack} [dict get $before $check] {
        puts $report [format "%-6s %-6s %+10.1f %+10.1f" $check $scene $slack [dict get $after $check $scene]]
    }
}
puts $report ""
if {[llength $repairs] == 0} {
    puts $report "nothing to repair: no setup or hold miss at any corner, $stage_input copied unchanged"
} else {
    foreach {label value} [list repaired [join $repairs {, }] "cells added" [llength $added] \
                               "cells resized" [llength $resized] "cells moved" [llength $moved] \
                               "cells removed" [llength $removed] "nets rerouted" [dict size $touched] \
                               "fill put back" $restored "router violations" $violations \
                               "antenna violations" $antennas] {
        puts $report [format "%-20s %s" $label $value]
    }
    foreach check {setup hold} {
        dict for {scene slack} [dict get $after $check] {
            if {$slack < 0} {
                puts $report [format "still missed: %s at %s, %+.1f ps" $check $scene $slack]
            }
        }
    }
}
close $report

set report [open $reports/cells.rpt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name $names {
        set old ""
        if {[dict exists $places_before $name]} {
            set old [lindex [dict get $places_before $name] 0]
        }
        set inst [$block findInst $name]
        set new [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
        puts $report [format "%-8s %-22s %-22s %s" $kind $old $new $name]
    }
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt

set channel [open $reports/eco.rpt]
puts [read $channel]
close $channel
