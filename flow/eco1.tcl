# ----------------------------------------------------------------------------
# eco1.tcl : functional patch on a routed layout
# ----------------------------------------------------------------------------

# Release 1.1 patches the 1.0 layout and release 1.1.2 the 1.1.1 layout. The
# database is read from its own build folder and never written.
set stage_input $::env(ECO1_BASE)
source $::env(FLOW_DIR)/open.tcl

set db      [ord::get_db]
set patch   $::env(ECO1_PATCH)
set reports $build/reports/eco1
file mkdir $reports

set summary [exec python3 $::env(FLOW_DIR)/eco1_summary.py $patch/summary.json]
set new_registers     [dict get $summary new_registers]
set retired_registers [dict get $summary retired_registers]
set renamed_registers [dict get $summary renamed_registers]

# ----------------------------------------------------------------------------
# Netlist and chain tracing
# ----------------------------------------------------------------------------

# Instance names may escape brackets, and synthesis may append a suffix ($_DFF_P_).
proc find_register {block name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$_" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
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

# The pin on net that carries a chain on, and where it leads, as
# {pin flop|port target}, through up to depth repeaters (hold buffers).
proc chain_next {net depth} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
            return [list $pin flop [$pin getInst]]
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            return [list $port port $port]
        }
    }
    if {$depth > 0} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![is_repeater $inst]} {
                continue
            }
            set output [output_of $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set next [chain_next [$output getNet] [expr {$depth - 1}]]
                if {$next ne ""} {
                    return [list $pin {*}[lrange $next 1 2]]
                }
            }
        }
    }
    return ""
}

# Links of each chain from its scan input, as {net pin target}: the chain
# runs on net into pin toward target, a scan flop or, last, the scan output.
proc trace_chains {block} {
    set chains {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set links {}
        while {1} {
            set next [chain_next $net 4]
            if {$next eq ""} {
                error "eco1: chain $chain ends at net [$net getName] without a scan output"
            }
            lassign $next pin kind target
            lappend links [list $net $pin $target]
            if {$kind eq "port"} {
                break
            }
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL" || [llength $links] > 100000} {
                error "eco1: chain $chain breaks at [$target getName]"
            }
        }
        dict set chains $chain $links
    }
    return $chains
}

proc chain_flops {links} {
    lmap link [lrange $links 0 end-1] { lindex $link 2 }
}

proc move_pin {pin net} {
    $pin disconnect
    $pin connect $net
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
# Layout as read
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
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

global_route -start_incremental

# ----------------------------------------------------------------------------
# Retired registers
# ----------------------------------------------------------------------------

# The chain pin that a retired register's QN fed takes the net on its SI.
foreach name $retired_registers {
    set register [find_register $block $name]
    set bridged 0
    dict for {chain links} [trace_chains $block] {
        set index [lsearch -exact -index 2 $links $register]
        if {$index < 0} {
            continue
        }
        move_pin [lindex $links [expr {$index + 1}] 1] [[$register findITerm SI] getNet]
        puts "eco1: [$register getName] bridged out of chain $chain"
        set bridged 1
    }
    if {!$bridged} {
        error "eco1: retired register [$register getName] is on no chain"
    }
    odb::dbInst_destroy $register
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source $patch/edits.tcl

# Registers whose 1.1 synthesis name carries another suffix take that name, in
# the same cell and place, so that the equivalence check pairs them by name.
foreach pair $renamed_registers {
    lassign $pair old_name new_name
    set inst [find_register $block $old_name]
    $inst rename [string map {[ \\[ ] \\]} $new_name]
}

# ----------------------------------------------------------------------------
# Scan twins of the new registers
# ----------------------------------------------------------------------------

set domain_of {}
foreach entry $new_registers {
    lassign $entry name clock gate
    set inst [find_register $block $name]
    if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base vt]} {
        error "eco1: new register $name is a [[$inst getMaster] getName], which has no scan twin"
    }
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
            dict set nets [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    # The twin's name escapes brackets, as those of the 1.0 registers do.
    set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [$inst getName]]]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_twins $base]$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    dict set domain_of $name [list $clock $gate]
}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
        error "eco1: [$inst getName] is a plain flop that the summary does not list"
    }
}

# ----------------------------------------------------------------------------
# Start places of new cells
# ----------------------------------------------------------------------------

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]]} {
        lappend new_cells $inst
    }
}

# Each new cell starts at the centroid of the placed pins on its nets, in
# rounds, so that a cone of new cells grows from the cells it meets. Nets of
# more than 40 pins (resets, enables) would pull cells away, and count only
# for a cell that has no other placed neighbour.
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

set pending $new_cells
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
    error "eco1: no placed neighbour for [lmap inst $pending { $inst getName }]"
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Leaf nets below net through repeaters, of the same polarity, as in flow/cts.tcl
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

proc distance_to {pin x y} {
    lassign [$pin getAvgXY] found pin_x pin_y
    expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A named clock gate is found as an instance, whose output is the start, or as a net.
proc clock_start {block clock gate} {
    if {$gate eq ""} {
        return [[$block findBTerm $clock] getNet]
    }
    foreach form [list $gate [string map {[ \\[ ] \\]} $gate]] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return [[output_of $inst] getNet]
        }
        set net [$block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco1: clock gate $gate not found"
}

set clock_of {}
dict for {name domain} $domain_of {
    lassign $domain clock gate
    set inst [$block findInst $name]
    lassign [center_of $inst] x y
    set best ""
    foreach leaf [leaf_nets [clock_start $block $clock $gate] 0] {
        foreach pin [$leaf getITerms] {
            if {[$pin isInputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
                set distance [distance_to $pin $x $y]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no register leaf of $clock [expr {$gate eq "" ? "" : "below $gate"}] for $name"
    }
    [$inst findITerm CLK] connect $best
    dict set clock_of $name [$best getName]
    puts [format "eco1: %s on %s, %.1f um from its nearest register" $name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Chain insertion
# ----------------------------------------------------------------------------

# A new flop follows the nearest flop of a chain of its clock, or precedes it
# where that flop ends the chain, so that no new synchronizer stage ends one.
set inserted {}
dict for {name domain} $domain_of {
    set clock [lindex $domain 0]
    set inst [$block findInst $name]
    lassign [center_of $inst] x y
    set chains [trace_chains $block]
    set best ""
    dict for {chain links} $chains {
        if {($chain == $scan_pclk_chain) != ($clock eq "pclk")} {
            continue
        }
        set index 0
        foreach flop [chain_flops $links] {
            if {$flop ne $inst} {
                set distance [distance_to [$flop findITerm CLK] $x $y]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $chain $index]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    lassign $best chain index
    set links [dict get $chains $chain]
    set neighbour [lindex $links $index 2]
    set at [expr {$index == [llength $links] - 2 ? $index : $index + 1}]
    lassign [lindex $links $at] net pin target

    # A link through a repeater enters the flop behind it, because the
    # repeater may also drive data.
    if {[$pin getInst] ne $target} {
        set pin [$target findITerm SI]
        set net [$pin getNet]
    }

    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_QN"]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $net
    move_pin $pin $output
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set inserted $name [list $chain [$neighbour getName] [expr {$at == $index ? "before" : "after"}]]
    puts [format "eco1: %s into chain %d %s %s" $name $chain [lindex [dict get $inserted $name] 2] [$neighbour getName]]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# First stages as flow/scan_stitch.tcl finds them: a register that takes data
# from the other clock, or from a reset synchronizer, within four gates.
proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] {
        expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set inst [driver_of $net]
        if {$inst eq "NULL"} {
            break
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [single_input $inst]
        }
    }
    return ""
}

proc registers_behind {net depth} {
    set inst [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$inst eq "NULL"} {
        return {}
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend found {*}[registers_behind [$pin getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

proc first_stage {inst} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    foreach launch [registers_behind [[$inst findITerm D] getNet] 4] {
        if {[clock_source [[$launch findITerm CLK] getNet]] ne $source
            || [string match DFFASRHQN* [[$launch getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A chain whose retired end leaves a first stage last takes its last other
# flop out and puts it at the end.
set reordered {}
dict for {chain links} [trace_chains $block] {
    set flops [chain_flops $links]
    if {![first_stage [lindex $flops end]]} {
        continue
    }
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "eco1: chain $chain holds first stages alone"
    }
    set flop [lindex $flops $index]
    move_pin [lindex $links [expr {$index + 1}] 1] [[$flop findITerm SI] getNet]
    lassign [lindex [dict get [trace_chains $block] $chain] end] net pin
    move_pin [$flop findITerm SI] $net
    move_pin $pin [[$flop findITerm QN] getNet]
    dict set reordered $chain [list [[lindex $flops end] getName] [$flop getName]]
    puts "eco1: chain $chain ended on [[lindex $flops end] getName], now ends on [$flop getName]"
}

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

# Every scan flop stands on exactly one chain.
set chains [trace_chains $block]
set on_chains 0
dict for {chain links} $chains {
    incr on_chains [llength [chain_flops $links]]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != $on_chains} {
    error "eco1: $scan_flops scan flops, $on_chains on the chains"
}

set report [open $build/scan_chains.txt w]
dict for {chain links} $chains {
    set order [chain_flops $links]
    set clock [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    puts $report "chain $chain $clock [llength $order] [lmap inst $order { $inst getName }]"
    puts [format "eco1: chain %2d on %-4s %5d flops" $chain $clock [llength $order]]
}
close $report

# ----------------------------------------------------------------------------
# Taps of buffered nets
# ----------------------------------------------------------------------------

# The patch connects a new gate to the root of a buffered net, such as the
# synchronous reset, whose trunk then carries a long wire to it and slows
# every path through the trunk. With ECO_NEAR_TAPS the gate takes instead the
# net of the same polarity in that net's buffer tree whose driver lies
# nearest to it. Release 1.1 was patched without this.
proc tree_nets {net inverted} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend nets {*}[tree_nets [$output getNet] [expr {$inverted ^ $flip}]]
    }
    return $nets
}

if {$::env(ECO_NEAR_TAPS)} {
    foreach inst $new_cells {
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        lassign [center_of $inst] x y
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![dict exists $places_before [$driver getName]]} {
                continue
            }
            set best $net
            set best_distance [distance_to [output_of $driver] $x $y]
            foreach other [lrange [tree_nets $net 0] 1 end] {
                set distance [distance_to [output_of [driver_of $other]] $x $y]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                puts "eco1: [$inst getName]/[[$pin getMTerm] getName] taps [$best getName] for [$net getName]"
                move_pin $pin $best
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing repair of the patch
# ----------------------------------------------------------------------------

# The patch's cones come from synthesis without the buffering and sizing that
# the 1.0 layout got at placement and global routing, and nets of 40 and more
# loads in them miss setup by up to 300 ps. They are repaired here on
# estimated wires, hold too, so that the post-route repair has little left.
# Standing cells and the nets that the patch left as they were are held under
# dont_touch for it, because the repair before routing otherwise resizes some
# 10,000 standing cells.
source $::env(FLOW_DIR)/clocks.tcl
read_tree_constraints -placement

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
dict for {name pins} [net_pins $block] {
    set net [$block findNet $name]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# The repair places its buffers at once and may push standing cells aside
# for them. The 1.1.2 patch locks them until it ends, and 1.1 keeps the
# repair as it was run, which moved none.
if {$::env(ECO_LOCK_STANDING)} {
    foreach inst [$block getInsts] {
        if {[dict exists $places_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

repair_design
repair_timing -setup -setup_margin $grt_setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options

foreach object $held {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Standing cells of the same master are locked, so that only new and resized
# cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        continue
    }
    if {[lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus [dict get $status_before $name]
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        $inst setPlacementStatus [dict get $status_before $name]
    }
}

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
if {[llength $moved] > 0} {
    error "eco1: [llength $moved] standing cells moved, first [lindex $moved 0]"
}

# ----------------------------------------------------------------------------
# Fill back
# ----------------------------------------------------------------------------

# Old fill returns where no new cell covers it, and new fill closes the gaps
# of removed cells.
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]] || [$inst getName] in $resized} {
        lappend changed $inst
    }
}
set rows {}
foreach inst $changed {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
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
        $inst setPlacementStatus [dict get $status_before $name]
        incr restored
    }
}
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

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

set touched {}
dict for {net pins} [net_pins $block] {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
        dict set touched $net 1
    }
}

# Resized cells have new pin shapes, so all their nets are routed again.
foreach name $resized {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# A changed net must be driven, unless it is left empty and then removed.
set undriven {}
set emptied  {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads [llength [$net getITerms]]
    set driven [expr {[driver_of $net] ne "NULL"}]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set driven 1
        }
        incr loads
    }
    if {$loads == 0} {
        lappend emptied $name
    } elseif {!$driven} {
        lappend undriven $name
    }
}
if {[llength $undriven] > 0} {
    error "eco1: nets without a driver after the patch: $undriven"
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

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer
proc route_changes {} {
    detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -droute_time_limit $::route_time_limit -verbose 1
}

# The router can stop on a pin without access point (DRT-1231) of a net that
# the patch never touched. The wires of the nets it names are then destroyed,
# and the route runs once more.
if {[catch route_changes message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set stopped {}
    foreach word [regexp -all -inline {[^\s']+/[^\s']+} $message] {
        set pin [$block findITerm $word]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict set stopped [[$pin getNet] getName] 1
        }
    }
    if {[dict size $stopped] == 0} {
        error "eco1: router stopped without a pin to clear: $message"
    }
    foreach name [dict keys $stopped] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name 1
    }
    puts "eco1: router stopped at [dict keys $stopped], routed again"
    route_changes
}

detailed_route {*}$route_check_options -output_drc $reports/drc_check.rpt
set channel [open $reports/drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna.rpt]

write_db $build/11_eco1.odb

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

set report [open $reports/eco1.rpt w]
puts $report "Release $::env(ECO_RELEASE) patch on $stage_input"
puts $report ""
foreach {label value} [list "cells added" $added_logic "fill added" $added_fill \
                           "cells removed" $removed_logic "fill removed" $removed_fill \
                           "cells resized" [llength $resized] "cells moved" [llength $moved] \
                           "fill put back" $restored \
                           "nets rerouted" [dict size $touched] "nets removed" [llength $emptied] \
                           "router violations" $violations "antenna violations" $antennas] {
    puts $report [format "%-20s %s" $label $value]
}
puts $report ""
dict for {name place} $inserted {
    lassign $place chain neighbour side
    puts $report [format "%-40s %-22s chain %2d %s %s" $name [dict get $clock_of $name] $chain $side $neighbour]
}
dict for {chain ends} $reordered {
    puts $report [format "chain %2d ended on %s, now on %s" $chain {*}$ends]
}
close $report

set report [open $reports/cells.rpt w]
foreach name $added {
    puts $report [format "%-8s %-22s %-22s %s" added "" [lindex [dict get $places_after $name] 0] $name]
}
foreach name $resized {
    puts $report [format "%-8s %-22s %-22s %s" resized [lindex [dict get $places_before $name] 0] \
        [lindex [dict get $places_after $name] 0] $name]
}
foreach name $removed {
    puts $report [format "%-8s %-22s %-22s %s" removed [lindex [dict get $places_before $name] 0] "" $name]
}
close $report

set channel [open $reports/eco1.rpt]
puts [read $channel]
close $channel
