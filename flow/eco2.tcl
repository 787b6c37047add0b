# ----------------------------------------------------------------------------
# eco2.tcl : release 1.2 clock gates on the routed 1.1.1 layout
# ----------------------------------------------------------------------------

# The 1.1.1 database is read from its own build folder and never written.
set stage_input $::env(ECO2_BASE)
source $::env(FLOW_DIR)/open.tcl

set db      [ord::get_db]
set reports $build/reports/eco2
file mkdir $reports
file delete -force $build/11_eco2.odb $build/11_eco2.odb.new $build/eco2_summary.txt

set table [exec python3 $::env(FLOW_DIR)/../scripts/eco2_gates.py --tcl $::env(ECO2_GATES)]

# Each moved sink, and each other clock pin below a tap, must arrive within
# this many ps of its 1.1.1 arrival at both corners. A sink's clock slew at
# the slow corner stays under the slew limit that the sign-off applies at the
# typical corner, or under its 1.1.1 slew where that was higher already.
set arrival_bound 15.0
set slew_limit    60.0

set gate_cells   {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
                  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set below_cells  {{} BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_levels   3

# ----------------------------------------------------------------------------
# Netlist procedures
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            return $pin
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {block name} {
    foreach form [list $name [escaped $name]] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc find_net {block name} {
    foreach form [list $name [escaped $name]] {
        set net [$block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco2: net $name not found"
}

proc find_sink {block sink} {
    set slash [string last / $sink]
    set inst [find_inst $block [string range $sink 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco2: sink $sink not found"
    }
    set pin [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco2: sink $sink has no such connected pin"
    }
    return $pin
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc sta_pin {pin} {
    get_pins [string map {\\ {}} [pin_name $pin]]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc move_pin {pin net} {
    $pin disconnect
    $pin connect $net
}

# Nets of the same value below net through buffers and even inverter pairs.
# Hold buffers are passed by, since a net behind them arrives late.
proc copies_of {net} {
    set found [list $net]
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach pin [$current getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![is_repeater $inst] || [output_of $inst] eq "NULL"
                || [string match hold* [$inst getName]]} {
                continue
            }
            set next [[output_of $inst] getNet]
            if {$next eq "NULL"} {
                continue
            }
            set flip [expr {$inverted ^ [is_inverter $inst]}]
            if {!$flip} {
                lappend found $next
            }
            lappend queue [list $next $flip]
        }
    }
    return $found
}

# The copy of net whose nearest load is closest to the point
proc nearest_copy {net x y} {
    set best $net
    set best_distance ""
    foreach copy [copies_of $net] {
        foreach pin [$copy getITerms] {
            lassign [$pin getAvgXY] found pin_x pin_y
            if {!$found} {
                continue
            }
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    return $best
}

# Clock nets from a sink's net up to the parent's start, nearest first
proc clock_path {net start} {
    set path [list $net]
    while {$net ne $start} {
        set inst [driver_of $net]
        if {$inst eq "NULL" || ![is_repeater $inst] || [is_inverter $inst]} {
            return ""
        }
        set net [[input_of $inst] getNet]
        lappend path $net
    }
    return $path
}

# Clock pins below net through buffers, as instance/pin names
proc clock_pins_below {net} {
    set pins {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[is_repeater $inst] && ![is_inverter $inst]} {
            lappend pins {*}[clock_pins_below [[output_of $inst] getNet]]
        } else {
            lappend pins [pin_name $pin]
        }
    }
    return $pins
}

# Master, origin and orientation of each instance
proc instance_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# ----------------------------------------------------------------------------
# Timing procedures
# ----------------------------------------------------------------------------

proc mode_timing {mode parasitics} {
    set ::clock_tree_built 1
    set ::NPML_MODE $mode
    if {$parasitics eq "extracted"} {
        extract_parasitics {*}$::extract_options -ext_model_file $::rcx_rules
    } else {
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc func_timing {parasitics} {
    mode_timing func $parasitics
}

# Mean of the early and late rising arrival, and the late rising slew, in ps
proc pin_clock {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "eco2: no clock arrival at [get_full_name $pin] in $scene"
    }
    with_output_to_variable text [list report_slews -scene $scene -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "eco2: no slew at [get_full_name $pin] in $scene"
    }
    list [expr {($early + $late) / 2}] $slew
}

# {scene {sink {arrival slew}}} of the named sinks
proc sink_clocks {sinks} {
    set found {}
    foreach sink $sinks {
        set pin [get_pins [string map {\\ {}} $sink]]
        foreach scene [sta::scenes] {
            dict set found [$scene name] $sink [pin_clock $pin [$scene name]]
        }
    }
    return $found
}

# Worst slack in ps, as {setup {slow ps fast ps} hold {slow ps fast ps}}
proc worst_slacks {} {
    set slacks {}
    foreach check {setup hold} path_delay {max min} {
        foreach scene [sta::scenes] {
            set name [$scene name]
            set ends [find_timing_paths -path_delay $path_delay -scenes $name -sort_by_slack]
            if {[llength $ends] == 0} {
                error "eco2: no $check path at $name"
            }
            dict set slacks $check $name [get_property [lindex $ends 0] slack]
        }
    }
    return $slacks
}

# Worst slack into the pins of each sink's instance, and out of its clock pin
proc sink_slacks {sinks} {
    set slacks {}
    foreach sink $sinks {
        set inst [file dirname [string map {\\ {}} $sink]]
        foreach check {setup hold} path_delay {max min} {
            foreach scene [sta::scenes] {
                set worst ""
                foreach direction [list -to -from] objects [list [get_pins $inst/*] [get_pins [string map {\\ {}} $sink]]] {
                    set paths [find_timing_paths -path_delay $path_delay -scenes [$scene name] $direction $objects -sort_by_slack]
                    if {[llength $paths] > 0} {
                        set slack [get_property [lindex $paths 0] slack]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                }
                dict set slacks $sink $check [$scene name] $worst
            }
        }
    }
    return $slacks
}

# A net keeps a load when one of its input pins is no moved sink and no
# repeater whose own net is left without loads.
proc keeps_loads {net moved} {
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [pin_name $pin] in $moved} {
            continue
        }
        set inst [$pin getInst]
        if {![is_repeater $inst] || [output_of $inst] eq "NULL" || [[output_of $inst] getNet] eq "NULL"} {
            return 1
        }
        if {[keeps_loads [[output_of $inst] getNet] $moved]} {
            return 1
        }
    }
    return 0
}

source $::env(FLOW_DIR)/clocks.tcl

# ----------------------------------------------------------------------------
# Gate table against the 1.1.1 layout
# ----------------------------------------------------------------------------

set all_sinks {}
set changed_gates {}
set new_gates {}
foreach gate [dict get $table gates] {
    lassign $gate name kind enable test_enable clock parent sinks
    set inst [find_inst $block $name]
    if {$kind eq "changed"} {
        if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
            error "eco2: changed gate $name is not in the 1.1.1 layout"
        }
        dict set changed_gates $name $enable
        continue
    }
    if {$inst ne "NULL"} {
        error "eco2: gate $name stands in the 1.1.1 layout already"
    }
    foreach sink $sinks {
        if {[dict exists $all_sinks $sink]} {
            error "eco2: sink $sink is named by two gates"
        }
        find_sink $block $sink
        dict set all_sinks $sink $name
    }
    lappend new_gates $gate
}
set moved_pins [lmap sink [dict keys $all_sinks] { pin_name [find_sink $block $sink] }]

# Each gate takes one cell for its sinks below each net that drives 1.1.1
# clock leaves, as the tree builder clones a gate, so that every group keeps
# about the depth of its leaves. The largest group keeps the 1.2 name.
set plans {}
foreach gate $new_gates {
    lassign $gate name kind enable test_enable clock parent sinks
    if {$parent eq ""} {
        set start [[$block findBTerm $clock] getNet]
    } else {
        set parent_inst [find_inst $block $parent]
        if {$parent_inst eq "NULL" || ![string match ICG* [[$parent_inst getMaster] getName]]} {
            error "eco2: parent gate $parent of $name not found"
        }
        set start [[$parent_inst findITerm GCLK] getNet]
    }
    foreach source [list $enable $test_enable] {
        if {![string match eco2_net_* $source]} {
            find_net $block $source
        }
    }

    set groups {}
    foreach sink $sinks {
        set net [[find_sink $block $sink] getNet]
        set driver [driver_of $net]
        if {$net ne $start && $driver ne "NULL" && [is_repeater $driver] && ![is_inverter $driver]} {
            set net [[input_of $driver] getNet]
        }
        dict lappend groups [$net getName] $sink
    }
    set order [lsort -decreasing -integer -index 1 [lmap {net members} $groups { list $net [llength $members] }]]
    set index 0
    foreach entry $order {
        set group [dict get $groups [lindex $entry 0]]
        set plan_name [expr {$index == 0 ? $name : "${name}_$index"}]
        incr index

        set common ""
        foreach sink $group {
            set path [clock_path [[find_sink $block $sink] getNet] $start]
            if {$path eq ""} {
                error "eco2: sink $sink of $name is not below [expr {$parent eq "" ? $clock : $parent}] through buffers"
            }
            set names [lmap net $path { $net getName }]
            set common [expr {$common eq "" ? $names : [lmap net $common { expr {$net in $names ? $net : [continue]} }]}]
        }

        # A net that feeds moved sinks alone loses its driver and is no tap.
        set taps {}
        foreach net $common {
            if {![keeps_loads [$block findNet $net] $moved_pins]} {
                continue
            }
            lappend taps $net
            if {[llength $taps] == $tap_levels} {
                break
            }
        }
        if {[llength $taps] == 0} {
            error "eco2: no tap for $plan_name"
        }

        # Other clock pins below each tap, and the loads on the taps, which
        # stand for them while the sizes are timed
        set below {}
        set proxies {}
        foreach tap $taps {
            set pins {}
            foreach pin [clock_pins_below [$block findNet $tap]] {
                if {$pin ni $moved_pins} {
                    lappend pins $pin
                }
            }
            dict set below $tap $pins
            foreach pin [[$block findNet $tap] getITerms] {
                if {![$pin isInputSignal] || [pin_name $pin] in $moved_pins || [pin_name $pin] in $proxies} {
                    continue
                }
                set inst [$pin getInst]
                if {[is_repeater $inst] && ![keeps_loads [[output_of $inst] getNet] $moved_pins]} {
                    continue
                }
                lappend proxies [pin_name $pin]
            }
        }
        dict set plans $plan_name [dict create gate_name $name enable $enable test_enable $test_enable \
                                       sinks $group taps $taps below $below proxies $proxies]
        puts "eco2: $plan_name, [llength $group] sinks, taps [join $taps {, }]"
    }
}
set sink_names [dict keys $all_sinks]

set neighbour_names {}
set proxy_names {}
dict for {name plan} $plans {
    dict for {tap pins} [dict get $plan below] {
        lappend neighbour_names {*}$pins
    }
    lappend proxy_names {*}[dict get $plan proxies]
}
set neighbour_names [lsort -unique $neighbour_names]
set proxy_names [lsort -unique $proxy_names]
set watched [lsort -unique [concat $sink_names $neighbour_names $proxy_names]]
set loop_watched [lsort -unique [concat $sink_names $proxy_names]]
puts "eco2: [dict size $plans] gate cells for [llength $new_gates] new gates, [dict size $changed_gates] changed gates,\
      [llength $neighbour_names] other clock pins below the taps"

# ----------------------------------------------------------------------------
# 1.1.1 timing
# ----------------------------------------------------------------------------

mode_timing shift extracted
set shift_before [worst_slacks]

func_timing extracted
set clocks_before [sink_clocks $watched]
set slacks_before [worst_slacks]
set sinks_before  [sink_slacks $sink_names]
set skew_before   [report_port_skew [get_ports $budget_ports] $reports/port_skew_before.rpt]

mode_timing shift estimated
set shift_estimated_before [worst_slacks]

func_timing estimated
set estimate_before [sink_clocks $loop_watched]
set estimated_before [worst_slacks]

# ----------------------------------------------------------------------------
# 1.1.1 layout as read
# ----------------------------------------------------------------------------

set places_before [instance_places $block]
set pins_before   [net_pins $block]
set status_before {}
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                          [$inst getPlacementStatus]]
    }
}
remove_fillers

global_route -start_incremental

# ----------------------------------------------------------------------------
# Enable cones
# ----------------------------------------------------------------------------

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco2: net $name exists"
    }
    return $net
}

proc new_inst {block master name x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco2: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco2: instance $name exists"
    }
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A cone net is new, and a 1.1.1 net is taken at its copy nearest the pin.
set cone_nets {}
foreach name [dict get $table nets] {
    dict set cone_nets $name [new_net $block $name]
}
proc enable_net {name x y} {
    if {[dict exists $::cone_nets $name]} {
        return [dict get $::cone_nets $name]
    }
    nearest_copy [find_net [ord::get_db_block] $name] $x $y
}

set cone_cells {}
foreach cell [dict get $table cells] {
    lassign $cell name master pins
    set master_cell [$db findMaster $master]
    if {$master_cell eq "NULL"} {
        error "eco2: no cell $master for $name"
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    if {$inst eq "NULL"} {
        error "eco2: instance $name exists"
    }
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "eco2: $master has no pin $pin"
        }
        $term connect [expr {[dict exists $cone_nets $net] ? [dict get $cone_nets $net] : [find_net $block $net]}]
    }
    lappend cone_cells $inst
}

# ----------------------------------------------------------------------------
# Gates and sinks
# ----------------------------------------------------------------------------

set widest_gate [lindex [lsort -integer -index 1 [lmap cell $gate_cells { list $cell [[$db findMaster $cell] getWidth] }]] end 0]
set removed_drivers {}
dict for {name plan} $plans {
    set sinks [lmap sink [dict get $plan sinks] { find_sink $block $sink }]
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set old_nets [lsort -unique [lmap pin $sinks { [$pin getNet] getName }]]

    # Where the sinks' own driver goes with them, the gate starts in its
    # place, since the clock tree legalized that driver from the same pins.
    set net [$block findNet [lindex $old_nets 0]]
    set driver [driver_of $net]
    if {[llength $old_nets] == 1 && $driver ne "NULL" && [is_repeater $driver] && ![keeps_loads $net $moved_pins]} {
        lassign [center_of $driver] x y
    }

    set base [regsub -all {[^A-Za-z0-9]+} $name _]
    set clock_net [new_net $block ${base}_clock]
    $clock_net setSigType CLOCK
    set gate [new_inst $block $widest_gate [escaped $name] $x $y]
    [$gate findITerm GCLK] connect $clock_net
    [$gate findITerm CLK] connect [$block findNet [lindex [dict get $plan taps] 0]]
    foreach pin $sinks {
        move_pin $pin $clock_net
    }
    [$gate findITerm ENA] connect [enable_net [dict get $plan enable] $x $y]
    [$gate findITerm SE] connect [enable_net [dict get $plan test_enable] $x $y]
    dict set plans $name gate $gate
    dict set plans $name clock_net $clock_net
    dict set plans $name base $base
    dict set plans $name point [list $x $y]
    dict set plans $name old_nets $old_nets
}

# Drivers left without a load go, up the old clock path.
dict for {name plan} $plans {
    foreach old [dict get $plan old_nets] {
        set net [$block findNet $old]
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set inst [driver_of $net]
            if {$inst eq "NULL" || ![is_repeater $inst]} {
                break
            }
            set above [[input_of $inst] getNet]
            lappend removed_drivers [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $above
        }
    }
}

# Changed enables, and the logic that only the old enables used
dict for {name enable} $changed_gates {
    set gate [find_inst $block $name]
    lassign [center_of $gate] x y
    move_pin [$gate findITerm ENA] [enable_net $enable $x $y]
}
set swept {}
foreach name [dict get $table removed] {
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
        error "eco2: cell $name to remove is not in the layout"
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
            error "eco2: cell $name to remove still drives [[$term getNet] getName]"
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
}
foreach name [dict get $table dead_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [escaped $name]]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Each cone cell starts at the centroid of the placed pins on its nets, in
# rounds, as in the 1.1 stage, and then takes the copies of its 1.1.1 nets
# nearest to that place. Nets of more than 40 pins (the reset) count only for
# a cell that has no other placed neighbour.
proc start_place {inst fanout_limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lassign [$other getAvgXY] found x y
                if {$found} {
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        return 0
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                      [expr {$sum_y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return 1
}

set pending $cone_cells
foreach fanout_limit {40 1000000} {
    while {[llength $pending] > 0} {
        set waiting {}
        foreach inst $pending {
            if {![start_place $inst $fanout_limit]} {
                lappend waiting $inst
            }
        }
        if {[llength $waiting] == [llength $pending]} {
            break
        }
        set pending $waiting
    }
}
if {[llength $pending] > 0} {
    error "eco2: no placed neighbour for [lmap inst $pending { $inst getName }]"
}
foreach inst $cone_cells {
    lassign [center_of $inst] x y
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL" && ![dict exists $cone_nets [$net getName]]} {
            set copy [nearest_copy $net $x $y]
            if {$copy ne $net} {
                move_pin $term $copy
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Legal places of the new cells
# ----------------------------------------------------------------------------

# Standing cells are locked, so that only the new cells move. The gates are
# placed once at their largest size before the sizes are timed, so that the
# wires of the estimate run from their legal places.
proc legalize_new {standing} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $standing [$inst getName]]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
}
legalize_new $places_before
dict for {name plan} $plans {
    lassign [dict get $plan point] x y
    lassign [center_of [dict get $plan gate]] gate_x gate_y
    puts [format "eco2: %s placed at (%.1f, %.1f), %.1f um from its sinks" $name [expr {double($gate_x) / $dbu}] \
        [expr {double($gate_y) / $dbu}] [expr {double(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Tap level and sizes
# ----------------------------------------------------------------------------

# Each choice of tap, gate and buffer below is timed on estimated wires for
# every gate cell at once, and each keeps the choice whose sinks and tap
# loads arrive closest to their estimated 1.1.1 arrival, with the slew under
# the limit. The estimate puts some 60% more slew on a long clock wire than
# extraction, so each sink's estimated slew is scaled by the ratio of the two
# on the 1.1.1 layout.
proc apply_choice {name tap gate_cell below_cell} {
    set block [ord::get_db_block]
    set plan [dict get $::plans $name]
    set gate [dict get $plan gate]
    set sinks [lmap sink [dict get $plan sinks] { find_sink $block $sink }]
    set taps [dict get $plan taps]
    set tap_net [$block findNet [lindex $taps [expr {min($tap, [llength $taps] - 1)}]]]
    if {[[$gate findITerm CLK] getNet] ne $tap_net} {
        move_pin [$gate findITerm CLK] $tap_net
    }
    if {[[$gate getMaster] getName] ne $gate_cell} {
        $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    }
    set buffer_name [dict get $plan base]_buffer
    set buffer [$block findInst $buffer_name]
    set clock_net [dict get $plan clock_net]
    if {$below_cell eq ""} {
        foreach pin $sinks {
            if {[$pin getNet] ne $clock_net} {
                move_pin $pin $clock_net
            }
        }
        if {$buffer ne "NULL"} {
            set net [[output_of $buffer] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        return
    }
    if {$buffer eq "NULL"} {
        lassign [$gate getLocation] x y
        set buffer [new_inst $block $below_cell $buffer_name $x $y]
        set net [new_net $block [dict get $plan base]_buffered]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $net
    } elseif {[[$buffer getMaster] getName] ne $below_cell} {
        $buffer swapMaster [[ord::get_db] findMaster $below_cell]
    }
    foreach pin $sinks {
        if {[$pin getNet] ne [[output_of $buffer] getNet]} {
            move_pin $pin [[output_of $buffer] getNet]
        }
    }
}

proc choice_cost {name clocks} {
    set worst 0.0
    foreach pin [dict get $::plans $name proxies] {
        foreach scene [dict keys $clocks] {
            if {[dict exists $clocks $scene $pin] && [dict exists $::estimate_before $scene $pin]} {
                set change [expr {[lindex [dict get $clocks $scene $pin] 0] - [lindex [dict get $::estimate_before $scene $pin] 0]}]
                set worst [expr {max($worst, abs($change))}]
            }
        }
    }
    foreach sink [dict get $::plans $name sinks] {
        foreach scene [dict keys $clocks] {
            lassign [dict get $clocks $scene $sink] arrival slew
            lassign [dict get $::estimate_before $scene $sink] old_arrival estimated_slew
            lassign [dict get $::clocks_before $scene $sink] - old_slew
            set slew [expr {$slew * $old_slew / $estimated_slew}]
            if {$slew > max($::slew_limit, $old_slew)} {
                if {![dict exists $::least_slew $name] || $slew < [dict get $::least_slew $name]} {
                    dict set ::least_slew $name $slew
                }
                return ""
            }
            set worst [expr {max($worst, abs($arrival - $old_arrival))}]
        }
    }
    return $worst
}

# One timing of a choice for each gate cell, {name {tap gate_cell below_cell}}
proc time_choice {choice_of {pins ""}} {
    dict for {name choice} $choice_of {
        apply_choice $name {*}$choice
    }
    estimate_parasitics -placement
    set clocks [sink_clocks [expr {$pins eq "" ? $::loop_watched : $pins}]]
    incr ::choices
    dict for {name choice} $choice_of {
        set cost [choice_cost $name $clocks]
        if {$cost ne "" && (![dict exists $::best $name] || $cost < [lindex [dict get $::best $name] 0])} {
            dict set ::best $name [list $cost {*}$choice]
        }
    }
}

set best {}
set least_slew {}
set choices 0
for {set tap 0} {$tap < $tap_levels} {incr tap} {
    foreach gate_cell $gate_cells {
        foreach below_cell $below_cells {
            set choice_of {}
            dict for {name plan} $plans {
                if {$tap < [llength [dict get $plan taps]]} {
                    dict set choice_of $name [list $tap $gate_cell $below_cell]
                }
            }
            time_choice $choice_of
        }
    }
}

# Each choice above puts every gate cell on the same tap level, so that a
# high tap carries the load of many gates at once. The gate cells that miss
# the bound are timed again over every choice, with the others at their best.
dict for {name plan} $plans {
    if {[dict exists $best $name]} {
        apply_choice $name {*}[lrange [dict get $best $name] 1 end]
    }
}
set again {}
set again_pins {}
dict for {name plan} $plans {
    if {![dict exists $best $name] || [lindex [dict get $best $name] 0] > 0.8 * $arrival_bound} {
        lappend again $name
        lappend again_pins {*}[dict get $plan sinks] {*}[dict get $plan proxies]
        dict unset best $name
    }
}
set again_pins [lsort -unique $again_pins]
if {[llength $again] > 0} {
    puts "eco2: timed again: [join $again {, }]"
    for {set tap 0} {$tap < $tap_levels} {incr tap} {
        foreach gate_cell $gate_cells {
            foreach below_cell $below_cells {
                set choice_of {}
                foreach name $again {
                    if {$tap < [llength [dict get $plans $name taps]]} {
                        dict set choice_of $name [list $tap $gate_cell $below_cell]
                    }
                }
                time_choice $choice_of $again_pins
            }
        }
    }
}

set buffers_below 0
dict for {name plan} $plans {
    if {![dict exists $best $name]} {
        error [format "eco2: no tap and size of %s keeps the clock slew of its sinks under %.1f ps or their 1.1.1 slew, least %.1f ps" \
                   $name $slew_limit [dict get $least_slew $name]]
    }
    lassign [dict get $best $name] cost tap gate_cell below_cell
    apply_choice $name $tap $gate_cell $below_cell
    if {$below_cell ne ""} {
        incr buffers_below
    }
    set tap_net [lindex [dict get $plan taps] $tap]
    dict set plans $name choice [list $tap_net $gate_cell $below_cell $cost]
    puts [format "eco2: %s on %s as %s%s, estimated within %.1f ps" $name $tap_net \
        $gate_cell [expr {$below_cell eq "" ? "" : " with $below_cell"}] $cost]
}
puts "eco2: $choices choices timed"

# Pins checked after the route: the sinks and every other clock pin below
# the chosen taps
set neighbour_names {}
dict for {name plan} $plans {
    lappend neighbour_names {*}[dict get $plan below [lindex [dict get $plan choice] 0]]
}
set neighbour_names [lsort -unique $neighbour_names]
set checked [concat $sink_names $neighbour_names]

legalize_new $places_before

# ----------------------------------------------------------------------------
# Timing on estimated wires and hold repair
# ----------------------------------------------------------------------------

# The new cells must not cost the 1.1.1 layout its worst setup or hold slack.
# Ends that the gates pushed under the 1.1.1 worst hold slack take hold
# buffers up to it, on the new cells' and standing nets alike, because the
# earlier clock of a moved sink shortens paths that it launches.
proc write_paths {file args} {
    with_output_to_variable text { report_checks {*}$args -group_path_count 5 -digits 1 }
    set channel [open $file w]
    puts $channel $text
    close $channel
}

proc new_names {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc all_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

func_timing estimated
set estimated_gated [worst_slacks]
write_paths $reports/setup_paths_gated.rpt -path_delay max -scenes slow
write_paths $reports/hold_paths_gated.rpt -path_delay min -scenes fast

# Objects that a repair may not change, released after it
proc hold_objects {objects} {
    set held {}
    foreach object $objects {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    return $held
}

proc release_objects {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# The setup repair works on the enable cones alone: every other cell and
# every net that no cone cell or gate enable touches stays as it is, and so
# do the gates and their clock nets, whose sizes were chosen above. A cone
# that loads a standing net can so take a buffer on that net. Func mode is
# repaired first and shift mode after it, each to its 1.1.1 worst slack.
proc repair_cones {floor args} {
    set block [ord::get_db_block]
    set free_cells [lmap inst $::cone_cells { expr {[$inst getName] in $::isolation_buffers ? [continue] : [$inst getName]} }]
    lappend free_cells {*}$::setup_cells
    set free_nets {}
    foreach name $free_cells {
        foreach term [[$block findInst $name] getITerms] {
            if {[$term getNet] ne "NULL"} {
                dict set free_nets [[$term getNet] getName] 1
            }
        }
    }
    dict for {name plan} $::plans {
        dict set free_nets [[[dict get $plan gate] findITerm ENA] getNet] getName] 1
    }
    dict for {name enable} $::changed_gates {
        dict set free_nets [[[find_inst $block $name] findITerm ENA] getNet] getName] 1
    }
    set objects {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $free_cells} {
            lappend objects $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
            lappend objects $net
        }
    }
    set held [hold_objects $objects]
    set names [all_names]
    repair_timing -setup -setup_margin $floor {*}$::repair_setup_options {*}$args
    lappend ::setup_cells {*}[new_names $names]
    release_objects $held
    legalize_new $::places_before
}

# A standing net near the worst slack of either mode, which a cone now
# loads, takes a buffer beside its driver for the cone's pins, so that the
# sizes that the repair gives the cone cells no longer slow its own path.
set isolation_margin 30.0
proc near_worst {floor} {
    set found {}
    foreach inst $::cone_cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL" || [dict exists $::cone_nets [$net getName]]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set slack [get_property [sta_pin [output_of $driver]] slack_max]
            if {$slack < $floor + $::isolation_margin} {
                dict set found [$net getName] 1
            }
        }
    }
    return [dict keys $found]
}
mode_timing shift estimated
set isolated [near_worst [dict get $shift_estimated_before setup slow]]
func_timing estimated
lappend isolated {*}[near_worst [dict get $estimated_before setup slow]]
set isolation_buffers {}
foreach name [lsort -unique $isolated] {
    set net [$block findNet $name]
    lassign [center_of [driver_of $net]] x y
    set index [llength $isolation_buffers]
    set buffer [new_inst $block BUFx2_ASAP7_75t_SL eco2_isolation_$index $x $y]
    set output [new_net $block eco2_isolation_net_$index]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [$term getInst] in $cone_cells} {
            move_pin $term $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend cone_cells $buffer
    dict set cone_nets eco2_isolation_net_$index $output
    lappend isolation_buffers [$buffer getName]
}
if {[llength $isolation_buffers] > 0} {
    legalize_new $places_before
    puts "eco2: [llength $isolation_buffers] isolation buffers on [join [lsort -unique $isolated] {, }]"
}

# Shift mode is repaired first. Its repair buffers the standing nets that the
# cones load and may size cone cells down, since their paths have slack to
# spare there, and the func repair then sizes them up behind those buffers.
set setup_cells {}
set shift_estimated_gated ""
for {set pass 0} {$pass < 2} {incr pass} {
    mode_timing shift estimated
    set slacks [worst_slacks]
    if {$shift_estimated_gated eq ""} {
        set shift_estimated_gated $slacks
    }
    set shift_short [expr {[dict get $slacks setup slow] < [dict get $shift_estimated_before setup slow]}]
    if {$shift_short} {
        repair_cones [dict get $shift_estimated_before setup slow]
    }
    func_timing estimated
    set func_short [expr {[dict get [worst_slacks] setup slow] < [dict get $estimated_before setup slow]}]
    if {$func_short} {
        repair_cones [dict get $estimated_before setup slow]
    }
    if {!$func_short && !$shift_short} {
        break
    }
}
func_timing estimated

# Hold buffers may go on standing nets, since the paths that the gates
# shortened run between standing registers, but no standing cell changes.
set hold_floor [dict get $estimated_before hold fast]
set hold_buffers {}
if {[dict get [worst_slacks] hold fast] < $hold_floor} {
    set held [hold_objects [lmap name [dict keys $places_before] { expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst} }]]
    set names [all_names]
    repair_timing -hold -hold_margin $hold_floor {*}$repair_hold_options
    set hold_buffers [new_names $names]
    release_objects $held
    legalize_new $places_before
    func_timing estimated
}
set estimated_after [worst_slacks]
write_paths $reports/setup_paths_estimated.rpt -path_delay max -scenes slow
write_paths $reports/hold_paths_estimated.rpt -path_delay min -scenes fast
mode_timing shift estimated
set shift_estimated_after [worst_slacks]
func_timing estimated

set moved   {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        continue
    }
    lassign [dict get $places_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}

# ----------------------------------------------------------------------------
# Fill, route and timing of the changes
# ----------------------------------------------------------------------------

# Fill of the layout as {name master x y orient status}, taken out
proc take_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                              [$inst getPlacementStatus]]
        }
    }
    remove_fillers
    return $fill
}

# Old fill returns where no new, moved or resized cell covers it, and new
# fill closes the gaps of removed cells.
proc fill_back {fill standing changed} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $standing $name] || $name in $changed} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    foreach entry $fill {
        lassign $entry name master_name x y orient status
        set master [[ord::get_db] findMaster $master_name]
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
            $inst setPlacementStatus $status
            incr restored
        }
    }
    filler_placement $::filler_cells
    global_connect
    check_placement
    return $restored
}

# Nets whose pins differ from the snapshot or that reach a resized cell have
# their wires destroyed. A net left empty is removed, and every other must be
# driven. Returns {touched emptied}.
proc clear_changed {pins_before resized} {
    set block [ord::get_db_block]
    set touched {}
    dict for {net pins} [net_pins $block] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
            dict set touched $net 1
        }
    }
    foreach name $resized {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set emptied {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            lappend emptied $name
            continue
        }
        if {[driver_of $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
            error "eco2: net $name has no driver"
        }
    }
    foreach name $emptied {
        odb::dbNet_destroy [$block findNet $name]
        dict unset touched $name
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    list $touched $emptied
}

lassign [split $signal_layers -] bottom_layer
proc route_changes {} {
    detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -droute_time_limit $::route_time_limit -verbose 1
}

# Global and detailed route of the cleared nets, and the router's check.
# As in the 1.1 stage, a pin without access point (DRT-1231) on a net that
# the stage never touched has that net's wires destroyed and routed again.
# Returns the nets so routed again and the violations.
proc route_cleared {} {
    set block [ord::get_db_block]
    global_route -end_incremental
    set stopped {}
    if {[catch route_changes message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        foreach word [regexp -all -inline {[^\s']+/[^\s']+} $message] {
            set pin [$block findITerm $word]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                dict set stopped [[$pin getNet] getName] 1
            }
        }
        if {[dict size $stopped] == 0} {
            error "eco2: router stopped without a pin to clear: $message"
        }
        foreach name [dict keys $stopped] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco2: router stopped at [dict keys $stopped], routed again"
        route_changes
    }
    detailed_route {*}$::route_check_options -output_drc $::reports/drc_check.rpt
    set channel [open $::reports/drc_check.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    list [dict keys $stopped] $violations
}

# Extracted timing of both modes after the gates
proc time_after {} {
    mode_timing shift extracted
    set ::shift_after [worst_slacks]
    write_paths $::reports/shift_setup_paths_after.rpt -path_delay max -scenes slow

    func_timing extracted
    set ::clocks_after [sink_clocks $::checked]
    set ::slacks_after [worst_slacks]
    set ::sinks_after  [sink_slacks $::sink_names]
    set ::skew_after   [report_port_skew [get_ports $::budget_ports] $::reports/port_skew_after.rpt]
    write_paths $::reports/setup_paths_after.rpt -path_delay max -scenes slow
    write_paths $::reports/hold_paths_after.rpt -path_delay min -scenes fast
}

set restored [fill_back $fill $places_before [concat $moved $resized]]

set places_after [instance_places $block]
set added   {}
set removed {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend added $name
    }
}
foreach name [dict keys $places_before] {
    if {![dict exists $places_after $name]} {
        lappend removed $name
    }
}

lassign [clear_changed $pins_before $resized] touched emptied
lassign [route_cleared] stopped violations
foreach name $stopped {
    dict set touched $name 1
}
set antennas [check_antennas -report_file $reports/antenna.rpt]

# Written before extraction, which drops the router's patches, and kept
# only if the sinks' arrivals hold.
write_db $build/11_eco2.odb.new
time_after

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------

# The gates move the clock of neighbouring leaves by a few ps, and some scan
# paths between standing registers, which the estimate times a few ps longer
# than extraction, then end under the 1.1.1 hold slack at the fast corner.
# Those ends take hold buffers on the extracted wires, with every standing
# cell held, and only the new buffers' nets are routed.
set routed_hold_buffers {}
set hold_floor_extracted [dict get $slacks_before hold fast]
if {[dict get $slacks_after hold fast] < $hold_floor_extracted} {
    set routed_fill [take_fill]
    set places_routed [instance_places $block]
    set pins_routed [net_pins $block]
    global_route -start_incremental
    set held [hold_objects [$block getInsts]]
    set names [all_names]
    repair_timing -hold -hold_margin $hold_floor_extracted {*}$repair_hold_options
    set routed_hold_buffers [new_names $names]
    release_objects $held
    legalize_new $places_routed
    fill_back $routed_fill $places_routed {}

    set places_after [instance_places $block]
    foreach name $routed_hold_buffers {
        lappend added $name
    }
    lassign [clear_changed $pins_routed {}] touched_again emptied_again
    lassign [route_cleared] stopped violations
    foreach name [concat [dict keys $touched_again] $stopped] {
        dict set touched $name 1
    }
    lappend emptied {*}$emptied_again
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    write_db $build/11_eco2.odb.new
    time_after
}
lappend hold_buffers {*}$routed_hold_buffers

set misses {}
set worst_change 0.0
set worst_slew 0.0
foreach sink $checked {
    foreach scene [dict keys $clocks_after] {
        lassign [dict get $clocks_before $scene $sink] old_arrival old_slew
        lassign [dict get $clocks_after $scene $sink] arrival slew
        set change [expr {$arrival - $old_arrival}]
        set worst_change [expr {max($worst_change, abs($change))}]
        if {abs($change) > $arrival_bound} {
            lappend misses [format "%s at %s arrives %+.1f ps from 1.1.1" $sink $scene $change]
        }
        if {[dict exists $all_sinks $sink]} {
            set worst_slew [expr {max($worst_slew, $slew)}]
            if {$slew > max($slew_limit, $old_slew)} {
                lappend misses [format "%s at %s has %.1f ps clock slew" $sink $scene $slew]
            }
        }
    }
}
if {$violations > 0} {
    lappend misses "$violations router violations"
}
if {$antennas > 0} {
    lappend misses "$antennas antenna violations"
}

# Timing floors of 1.1.1: func setup at the slow corner, func hold at the
# fast one and shift setup at the slow one on estimated wires, and the hold
# also on extracted ones. Setup on extracted wires is reported only.
foreach {label before after check scene} [list "func setup, estimated," $estimated_before $estimated_after setup slow \
                                              "func hold, estimated," $estimated_before $estimated_after hold fast \
                                              "shift setup, estimated," $shift_estimated_before $shift_estimated_after setup slow \
                                              "func hold, extracted," $slacks_before $slacks_after hold fast] {
    set old [dict get $before $check $scene]
    set new [dict get $after $check $scene]
    if {$new < $old - 0.05} {
        lappend misses [format "%s at %s %+.1f ps, under %+.1f ps of 1.1.1" $label $scene $new $old]
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set physical [concat $tap_cell $decap_cells $filler_cells]
proc split_fill {names places physical} {
    set logic 0
    set fill 0
    foreach name $names {
        if {[lindex [dict get $places $name] 0] in $physical} {
            incr fill
        } else {
            incr logic
        }
    }
    list $logic $fill
}
lassign [split_fill $added $places_after $physical] added_logic added_fill
lassign [split_fill $removed $places_before $physical] removed_logic removed_fill

# Largest distance of a port register from its clock's mean arrival, by scene
proc skew_by_scene {file} {
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+mean\s+\S+\s+\d+ port registers\s+([-+0-9.]+) \S+\s+([-+0-9.]+) } $line -> scene low high]} {
            set worst [expr {max(abs($low), abs($high))}]
            if {![dict exists $found $scene] || $worst > [dict get $found $scene]} {
                dict set found $scene $worst
            }
        }
    }
    close $channel
    return $found
}
set port_skew_before [skew_by_scene $reports/port_skew_before.rpt]
set port_skew_after  [skew_by_scene $reports/port_skew_after.rpt]

set counts [list "gates added" [llength $new_gates] "gates changed" [dict size $changed_gates] \
                "gate cells" [dict size $plans] "buffers below" $buffers_below \
                "cone cells" [llength [dict get $table cells]] "isolation buffers" [llength $isolation_buffers] \
                "setup repair cells" [llength $setup_cells] \
                "hold buffers" [llength $hold_buffers] \
                "cells added" $added_logic "fill added" $added_fill \
                "cells removed" $removed_logic "fill removed" $removed_fill \
                "cells resized" [llength $resized] "cells moved" [llength $moved] "fill put back" $restored \
                "nets rerouted" [dict size $touched] "nets removed" [llength $emptied] \
                "router violations" $violations "antenna violations" $antennas "choices timed" $choices]

set report [open $reports/eco2.rpt w]
puts $report "Release 1.2 clock gates on $stage_input, table $::env(ECO2_GATES)"
puts $report ""
foreach {label value} $counts {
    puts $report [format "%-20s %s" $label $value]
}
puts $report ""
puts $report [format "%-46s %-30s %-24s %-18s %8s" "gate cell" tap cell below "from sink"]
dict for {name plan} $plans {
    lassign [dict get $plan choice] tap gate_cell below_cell cost
    lassign [dict get $plan point] x y
    lassign [center_of [dict get $plan gate]] gate_x gate_y
    puts $report [format "%-46s %-30s %-24s %-18s %6.1f um" $name $tap $gate_cell [expr {$below_cell eq "" ? "-" : $below_cell}] \
                      [expr {double(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]]
}
dict for {name enable} $changed_gates {
    puts $report [format "%-46s enable now %s" $name $enable]
}
puts $report ""
puts $report [format "Sink clock, func mode, extracted wires, bound +-%.1f ps on the arrival, slew at most %.1f ps or as in 1.1.1" \
                  $arrival_bound $slew_limit]
puts $report [format "%-44s %-6s %9s %9s %8s %9s %9s" sink corner before after change "slew bef" "slew aft"]
foreach sink $sink_names {
    foreach scene [dict keys $clocks_after] {
        lassign [dict get $clocks_before $scene $sink] old_arrival old_slew
        lassign [dict get $clocks_after $scene $sink] arrival slew
        puts $report [format "%-44s %-6s %9.1f %9.1f %+8.1f %9.1f %9.1f" $sink $scene $old_arrival $arrival \
                          [expr {$arrival - $old_arrival}] $old_slew $slew]
    }
}
puts $report ""
puts $report "Other clock pins below the chosen taps, largest arrival change (ps)"
puts $report [format "%-6s %6s %9s %s" corner pins change pin]
foreach scene [dict keys $clocks_after] {
    set worst 0.0
    set worst_pin -
    foreach pin $neighbour_names {
        set change [expr {[lindex [dict get $clocks_after $scene $pin] 0] - [lindex [dict get $clocks_before $scene $pin] 0]}]
        if {abs($change) > abs($worst)} {
            set worst $change
            set worst_pin $pin
        }
    }
    puts $report [format "%-6s %6d %+9.1f %s" $scene [llength $neighbour_names] $worst $worst_pin]
}
puts $report ""
puts $report "Worst slack at the sinks' instances (ps)"
puts $report [format "%-44s %-6s %-6s %9s %9s" sink check corner before after]
foreach sink $sink_names {
    foreach check {setup hold} {
        dict for {scene slack} [dict get $sinks_after $sink $check] {
            set old [dict get $sinks_before $sink $check $scene]
            puts $report [format "%-44s %-6s %-6s %9s %9s" $sink $check $scene \
                              [expr {$old eq "" ? "-" : [format %+.1f $old]}] [expr {$slack eq "" ? "-" : [format %+.1f $slack]}]]
        }
    }
}
puts $report ""
puts $report "Worst slack (ps)"
puts $report [format "%-6s %-6s %-6s %-10s %10s %10s" mode check corner wires before after]
foreach {mode wires before after} [list func estimated $estimated_before $estimated_after \
                                       func extracted $slacks_before $slacks_after \
                                       shift estimated $shift_estimated_before $shift_estimated_after \
                                       shift extracted $shift_before $shift_after] {
    foreach check {setup hold} {
        dict for {scene slack} [dict get $before $check] {
            puts $report [format "%-6s %-6s %-6s %-10s %+10.1f %+10.1f" $mode $check $scene $wires $slack \
                              [dict get $after $check $scene]]
        }
    }
}
puts $report [format "func hold at fast on estimated wires after the gates, before hold repair: %+.1f ps" \
                  [dict get $estimated_gated hold fast]]
puts $report ""
puts $report "Port registers, largest distance from the clock's mean arrival (ps)"
dict for {scene worst} $port_skew_after {
    puts $report [format "%-6s %6.1f before %6.1f after" $scene [dict get $port_skew_before $scene] $worst]
}
puts $report ""
if {[llength $misses] == 0} {
    puts $report "PASS: every moved sink and clock pin below a tap within the bound, no timing lost"
} else {
    foreach miss $misses {
        puts $report "FAIL: $miss"
    }
}
close $report

set report [open $reports/cells.rpt w]
foreach name $added {
    set kind [expr {$name in $hold_buffers ? "hold" : ($name in $setup_cells ? "setup" : "added")}]
    puts $report [format "%-8s %-22s %s" $kind [lindex [dict get $places_after $name] 0] $name]
}
foreach name $resized {
    puts $report [format "%-8s %-22s %s" resized [lindex [dict get $places_after $name] 0] $name]
}
foreach name $moved {
    puts $report [format "%-8s %-22s %s" moved [lindex [dict get $places_after $name] 0] $name]
}
foreach name $removed {
    puts $report [format "%-8s %-22s %s" removed [lindex [dict get $places_before $name] 0] $name]
}
close $report

# Figures for the configuration, one name and value a line
set summary [open $build/eco2_summary.txt w]
foreach {label value} $counts {
    puts $summary [format "%-28s %s" [string map {" " _} $label] $value]
}
puts $summary [format "%-28s %.1f" arrival_change_max_ps $worst_change]
puts $summary [format "%-28s %.1f" sink_clock_slew_max_ps $worst_slew]
foreach {mode wires before after} [list func estimated $estimated_before $estimated_after \
                                       func extracted $slacks_before $slacks_after \
                                       shift estimated $shift_estimated_before $shift_estimated_after \
                                       shift extracted $shift_before $shift_after] {
    foreach check {setup hold} {
        dict for {scene slack} [dict get $before $check] {
            puts $summary [format "%-28s %.1f" ${mode}_${check}_${scene}_${wires}_before $slack]
            puts $summary [format "%-28s %.1f" ${mode}_${check}_${scene}_${wires}_after [dict get $after $check $scene]]
        }
    }
}
dict for {scene worst} $port_skew_after {
    puts $summary [format "%-28s %.1f" port_skew_${scene}_before [dict get $port_skew_before $scene]]
    puts $summary [format "%-28s %.1f" port_skew_${scene}_after $worst]
}
puts $summary [format "%-28s %s" result [expr {[llength $misses] == 0 ? "pass" : "fail"}]]
close $summary

set channel [open $reports/eco2.rpt]
puts [read $channel]
close $channel

if {[llength $misses] > 0} {
    file delete $build/11_eco2.odb.new
    error "eco2: [llength $misses] misses, first: [lindex $misses 0]"
}
file rename -force $build/11_eco2.odb.new $build/11_eco2.odb
