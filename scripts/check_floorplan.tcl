# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed npml held to floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set failures 0
proc judge {ok what} {
    if {$ok} {
        puts "pass: $what"
    } else {
        puts "FAIL: $what"
        incr ::failures
    }
}

# Nothing read is a failure, never a pass.
if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
    puts "FAIL: no placed DEF to check"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The rows of a DEF stop at macros, so the core is taken as the die less its margin.
set die  [$block getDieArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_llx    [expr {[um [$die xMin]] + $core_margin}]
set core_lly    [expr {[um [$die yMin]] + $core_margin}]
set core_urx    [expr {[um [$die xMax]] - $core_margin}]
set core_ury    [expr {[um [$die yMax]] - $core_margin}]
set core_area   [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
judge [expr {abs($die_width / $die_height - $core_aspect) < 0.01}] \
    [format "outline %.2f x %.2f um, aspect %.3f, long side west to east" $die_width $die_height [expr {$die_width / $die_height}]]

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
judge [expr {$utilization >= $core_utilization && $utilization <= $placed_utilization_limit}] \
    [format "utilization %.1f%%, from %d%% at the floorplan to at most %d%%" $utilization $core_utilization $placed_utilization_limit]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set contexts {}
set histories {}
foreach inst $macros {
    set box [$inst getBBox]
    set entry [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    switch [[$inst getMaster] getName] {
        fakeram_256x64     { lappend contexts $entry }
        fakeregfile_128x64 { lappend histories $entry }
    }
}
judge [expr {[llength $contexts] == 4 && [llength $histories] == 1}] "four context SRAMs and one history buffer"

set row_bottom $core_ury
set previous {}
foreach entry [lsort -real -index 1 $contexts] orient $context_orients {
    lassign $entry inst llx lly urx ury
    set row_bottom [expr {min($row_bottom, $lly)}]
    judge [expr {[$inst getOrient] eq $orient && abs($ury - $core_ury) < 0.05}] \
        "[$inst getName] against the north edge, orientation [$inst getOrient]"
    if {$previous ne ""} {
        set gap [expr {$llx - [lindex $previous 3]}]
        set wanted [expr {[[lindex $previous 0] getOrient] eq "MY" ? $context_channel : 0.0}]
        judge [expr {abs($gap - $wanted) < 0.06}] [format "[$inst getName] %.2f um from its west neighbour" $gap]
    }
    set previous $entry
}
judge [expr {abs([lindex [lsort -real -index 1 $contexts] 0 1] - $core_llx) < 0.01}] "context row starts at the west edge"

lassign [lindex $histories 0] history llx lly urx ury
judge [expr {[$history getOrient] eq $history_orient && abs($llx - $core_llx) < 0.01 && $ury <= $row_bottom}] \
    "[$history getName] on the west edge below the context row, orientation [$history getOrient]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell within the halo of a macro, and none in a context pin channel.
set keep_outs {}
foreach entry [concat $contexts $histories] {
    lassign $entry inst llx lly urx ury
    lappend keep_outs [list [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
                            [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]]
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach area $keep_outs {
        lassign $area llx lly urx ury
        if {[um [$box xMax]] > $llx + 0.001 && [um [$box xMin]] < $urx - 0.001 &&
            [um [$box yMax]] > $lly + 0.001 && [um [$box yMin]] < $ury - 0.001} {
            lappend intruders [$inst getName]
        }
    }
}
judge [expr {[llength $intruders] == 0}] "no cell in a macro halo or pin channel ([llength $intruders] found: [lrange $intruders 0 4])"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of {port} {
    set box [$port getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

proc ports_like {patterns} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] [$port getName]]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

proc check_pins {patterns side low high what} {
    set ports [ports_like $patterns]
    set wrong {}
    foreach port $ports {
        set box [$port getBBox]
        set along [expr {$side in {west east} ? [um [$box yMin]] : [um [$box xMin]]}]
        if {[side_of $port] ne $side || $along < $low - 0.01 || $along > $high + 0.01} {
            lappend wrong [$port getName]
        }
    }
    judge [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
        "$what: [llength $ports] pins on the $side edge between $low and $high um (misplaced: [lrange $wrong 0 4])"
}

check_pins $west_pins west $core_lly $row_bottom "samples and decisions"
check_pins $east_pins east 0 $die_height "update bus"
foreach {patterns span what} [list $south_apb_pins $south_apb_span "APB and interrupt" \
                                   $south_clock_pins $south_clock_span "clocks and resets" \
                                   $south_scan_pins $south_scan_span "scan"] {
    lassign $span low high
    check_pins $patterns south [expr {$low * $die_width}] [expr {$high * $die_width}] $what
}

set pin_layers {}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict incr pin_layers [[$box getTechLayer] getName]
        }
    }
}
judge [expr {[lsort [dict keys $pin_layers]] eq [lsort [list $pin_layer_h $pin_layer_v]]}] "signal pins on [dict keys $pin_layers]"

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------

set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
judge [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer && $top_layer eq "M7"}] \
    "signal and clock routing end at $top_layer"

proc layer_of {box} {
    if {![$box isVia]} {
        return [$box getTechLayer]
    }
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    $via getTopLayer
}

set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [layer_of $box]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] [$layer getName]"
            }
        }
    }
}
judge [expr {[llength $above] == 0}] "no shape above $top_layer ([lrange [lsort -unique $above] 0 4])"

foreach supply {VDD VSS} {
    set layers {}
    foreach port [$block getBTerms] {
        if {[[$port getNet] getName] eq $supply} {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    judge [expr {[lsort -unique $layers] eq $supply_pin_layer}] "$supply pins on [lsort -unique $layers]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"}
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return NULL
}

# Scan inputs and output ports that a net reaches through buffers and inverters.
proc reached {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [list port [$port getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            lappend found {*}[reached [output_of $inst]]
        }
    }
    return $found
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
        } elseif {[is_repeater $inst]} {
            set net [[lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
        } else {
            break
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

set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        lappend scan_flops $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $name] && ![string match DFFASRHQN* $name]} {
        lappend plain_flops [$inst getName]
    }
}
judge [expr {[llength $plain_flops] == 0}] "every flop but the reset synchronizers is scanned ([llength $plain_flops] left: [lrange $plain_flops 0 4])"

set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set wanted [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set next [reached [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]]
    set order {}
    set problem ""
    while {1} {
        if {[llength $next] != 1} {
            set problem "[llength $next] successors after [llength $order] flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set problem "ends at $object"
            }
            break
        }
        if {[dict exists $chained $object] || [llength $order] > [llength $scan_flops]} {
            set problem "loops at [$object getName]"
            break
        }
        dict set chained $object $chain
        lappend order $object
        set next [reached [[$object findITerm QN] getNet]]
    }
    set domains [lsort -unique [lmap inst $order { clock_source [[$inst findITerm CLK] getNet] }]]
    set last [lindex $order end]
    set foreign 0
    if {$last ne ""} {
        foreach launch [registers_behind [[$last findITerm D] getNet] 4] {
            if {[clock_source [[$launch findITerm CLK] getNet]] ne $wanted} {
                set foreign 1
            }
        }
    }
    judge [expr {$problem eq "" && [llength $order] > 0 && $domains eq $wanted && !$foreign}] \
        "chain $chain: [llength $order] flops on $domains from scan_in to scan_out [string trim "$problem [expr {$foreign ? {ends on a synchronizer} : {}}]"]"
}
judge [expr {[dict size $chained] == [llength $scan_flops]}] "[dict size $chained] of [llength $scan_flops] scan flops on a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
