# ----------------------------------------------------------------------------
# clocks.tcl : constraints and port skew behind the clock tree
# ----------------------------------------------------------------------------

# The SDC is read again once parasitics exist, so that port budgets count from
# the mean arrival of the built tree.
proc read_tree_constraints {parasitics} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics $parasitics
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
}

# Clock arrival at each register clock pin, by scene: {scene {pin {clock time}}}.
# Clock gates and macros are no registers of the tree and stay out.
proc register_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        foreach scene [sta::scenes] {
            with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
            if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
                dict set found [$scene name] [get_full_name $pin] [list $clock [expr {($early + $late) / 2}]]
            }
        }
    }
    return $found
}

# Register clock pins on the paths of the ports that have budgets.
proc port_registers {ports} {
    set pins {}
    foreach pin [get_fanout -from $ports -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            lappend pins [get_full_name $clock_pin]
        }
    }
    foreach pin [get_fanin -to $ports -startpoints_only] {
        lappend pins [get_full_name $pin]
    }
    lsort -unique $pins
}

# Writes the spread of port registers around each clock's mean arrival, by
# scene, and returns the largest distance from the mean.
proc report_port_skew {ports file} {
    set arrivals [register_arrivals]
    set registers [port_registers $ports]
    set channel [open $file w]
    set worst 0.0
    dict for {scene pins} $arrivals {
        set sums {}
        dict for {pin entry} $pins {
            lassign $entry clock time
            dict lappend sums $clock $time
        }
        dict for {clock times} $sums {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low ""
            set high ""
            set count 0
            foreach pin $registers {
                if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 0] ne $clock} {
                    continue
                }
                set offset [expr {[lindex [dict get $pins $pin] 1] - $mean}]
                if {$low eq "" || $offset < [lindex $low 0]} { set low [list $offset $pin] }
                if {$high eq "" || $offset > [lindex $high 0]} { set high [list $offset $pin] }
                incr count
            }
            if {$count == 0} {
                continue
            }
            set worst [expr {max($worst, abs([lindex $low 0]), abs([lindex $high 0]))}]
            puts $channel [format "%-28s %-5s mean %6.1f  %4d port registers  %+6.1f %s  %+6.1f %s" \
                $scene $clock $mean $count [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
        }
    }
    close $channel
    return $worst
}
