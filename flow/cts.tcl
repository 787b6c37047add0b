# ----------------------------------------------------------------------------
# cts.tcl : clock trees and their timing repair of npml
# ----------------------------------------------------------------------------

set stage_input 6_placed.odb
source $::env(FLOW_DIR)/open.tcl

source $::env(FLOW_DIR)/clocks.tcl
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, an average of the lower
# layers, while the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their pins leave the clock nets here and rejoin the
# register tree below the same source afterwards.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $clock_nets [[$term getNet] getName]]} {
            lappend macro_clocks $term [$term getNet]
            $term disconnect
        }
    }
}

# ----------------------------------------------------------------------------
# Root of clk
# ----------------------------------------------------------------------------

# clk enters on the south edge. Its root buffer stands at the core's centre,
# so that the branches to the four quarters are of equal length, and the tree
# builder keeps it under dont_touch and drives it from the pin.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clk_root [insert_buffer -buffer_cell $clock_root_buffer -net clk \
                  -location [list $center_x $center_y] -buffer_name clk_root -net_name clk_root]
set_dont_touch $clk_root

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
}

proc input_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            return $pin
        }
    }
}

proc leaf_nets {net inverted} {
    set leaves {}
    set repeaters 0
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![is_repeater $inst]} {
            continue
        }
        incr repeaters
        set flip [string match *INV* [[$inst getMaster] getName]]
        lappend leaves {*}[leaf_nets [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
    }
    if {$repeaters == 0 && !$inverted} {
        return [list $net]
    }
    return $leaves
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# A clock of a few registers can be left without a tree, and then gets a buffer.
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    set net [$port getNet]
    set buffered 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set name [get_name $clock]
        insert_buffer -buffer_cell $clock_leaf_buffer -net [$net getName] -buffer_name ${name}_tree -net_name ${name}_tree
        puts "cts: $name had no tree and got a buffer"
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM pin gets a leaf buffer of its own beside it, fed from the net
# above the nearest leaf of the same polarity below its old net. A gated SRAM
# thus stays behind its own clock gate, at about the latency of its registers.
foreach {term net} $macro_clocks {
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [leaf_nets $net 0] {
        lassign [[driver_of $leaf] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set driver [driver_of $best]
    set feed [expr {[is_repeater $driver] ? [[input_of $driver] getNet] : $best}]
    $term connect $feed
    set name [regsub -all {[^A-Za-z0-9]+} [[$term getInst] getName]_[[$term getMTerm] getName] _]
    insert_buffer -buffer_cell $clock_leaf_buffer \
        -load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${name}_buffer -net_name ${name}_clock
    puts [format "cts: %s/%s below %s, leaf driver %.1f um away" [[$term getInst] getName] \
        [[$term getMTerm] getName] [$feed getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

read_tree_constraints -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build/reports/cts
file mkdir $reports
report_cts -out_file $reports/cts.rpt
set port_skew [report_port_skew [get_ports $budget_ports] $reports/port_skew.rpt]
puts [format "cts: port registers within %.1f ps of the mean arrival" $port_skew]
report_clock_skew -digits 1                > $reports/skew_setup.rpt
report_clock_skew -hold -digits 1          > $reports/skew_hold.rpt
report_clock_latency -digits 1             > $reports/latency.rpt
report_worst_slack -max -digits 1          > $reports/setup_wns.rpt
report_tns -digits 1                       > $reports/setup_tns.rpt
report_worst_slack -min -digits 1          > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_design_area                         > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $build/7_cts.odb
