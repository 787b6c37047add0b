# ----------------------------------------------------------------------------
# eco3_vt.tcl : threshold swaps on the late paths of the 1.1.2 patch
# ----------------------------------------------------------------------------

set stage_input 11_eco1.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set reports $build/reports/eco3_vt
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics {*}$extract_options -ext_model_file $rcx_rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_setup {} {
    set worst {}
    foreach scene [sta::scenes] {
        set ends [find_timing_paths -path_delay max -scenes [$scene name] -sort_by_slack]
        if {[llength $ends] == 0} {
            error "eco3_vt: no setup path at [$scene name]"
        }
        dict set worst [$scene name] [get_property [lindex $ends 0] slack]
    }
    return $worst
}

proc masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $masters
}

set before [worst_setup]
set masters_before [masters $block]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# The patch's new wires pass by the clock trunks of the lanes, whose
# registers then launch a fraction of a picosecond later than in 1.1.1. Cells
# on the paths under the target take a faster threshold of the same
# footprint, so that no cell moves and no wire changes.
set target $::env(ECO3_SETUP_TARGET)
repair_timing -setup -setup_margin $target -sequence vt_swap -match_cell_footprint -skip_last_gasp

set swapped {}
dict for {name place} [masters $block] {
    if {![dict exists $masters_before $name]} {
        error "eco3_vt: new cell $name"
    }
    lassign [dict get $masters_before $name] old x y orient
    if {[list $x $y $orient] ne [lrange $place 1 3]} {
        error "eco3_vt: $name moved"
    }
    if {$old ne [lindex $place 0]} {
        set master [[ord::get_db] findMaster [lindex $place 0]]
        set old_master [[ord::get_db] findMaster $old]
        if {[$master getWidth] != [$old_master getWidth] || [$master getHeight] != [$old_master getHeight]} {
            error "eco3_vt: $name changed its footprint from $old to [lindex $place 0]"
        }
        lappend swapped [list $name $old [lindex $place 0]]
    }
}
if {[dict size [masters $block]] != [dict size $masters_before]} {
    error "eco3_vt: cells were removed"
}

write_db $build/12_eco3_vt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics {*}$extract_options -ext_model_file $rcx_rules
set after [worst_setup]

set report [open $reports/eco3_vt.rpt w]
puts $report "Threshold swaps on $stage_input, setup target $target ps"
puts $report ""
puts $report [format "%-6s %10s %10s" corner before after]
dict for {scene slack} $before {
    puts $report [format "%-6s %+10.1f %+10.1f" $scene $slack [dict get $after $scene]]
}
puts $report ""
puts $report "cells swapped        [llength $swapped]"
foreach entry $swapped {
    puts $report [format "%-24s %-24s %s" {*}[lrange $entry 1 2] [lindex $entry 0]]
}
close $report

set channel [open $reports/eco3_vt.rpt]
puts [read $channel]
close $channel
