# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains of npml, stitched by location
# ----------------------------------------------------------------------------

set stage_input 4_global.odb
source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] {
        expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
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

# Registers in the fan-in of a data pin, through up to depth gates.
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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source ni {clk pclk}} {
            error "scan_stitch: [$inst getName] is clocked by '$source'"
        }
        dict set domain_of $inst $source
        dict lappend flops $source [list $inst {*}[center $inst]]
    }
}

# First stages of synchronizers, and any register that takes data from the
# other domain within a few gates. A register behind a reset synchronizer
# counts too, since its input changes when the reset port falls.
set first_stages {}
dict for {inst source} $domain_of {
    foreach launch [registers_behind [[$inst findITerm D] getNet] 4] {
        if {[clock_source [[$launch findITerm CLK] getNet]] ne $source
            || [string match DFFASRHQN* [[$launch getMaster] getName]]} {
            lappend first_stages $inst
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain climbs the west half of its column and returns down the east half,
# so that it starts and ends near the scan pins on the south edge.
proc column_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lmap member [concat $west $east] { lindex $member 0 }
}

# A synchronizer's first stage never ends a chain: the last other flop takes its place.
proc keep_off_end {order first_stages} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $order $index] ni $first_stages} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    return $order
}

# Core chains take columns of equal count, west to east, in the order of their scan_in pins.
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_pclk_chain} {
        set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        lappend core_chains [list $chain [$pin xMin]]
    }
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] { lindex $entry 0 }]

set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set columns [llength $core_chains]
set chains {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last  [expr {($column + 1) * $count / $columns - 1}]
    set order [column_order [lrange $core_flops $first $last]]
    dict set chains [lindex $core_chains $column] [keep_off_end $order $first_stages]
}
dict set chains $scan_pclk_chain [keep_off_end [column_order [dict get $flops pclk]] $first_stages]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc net_of_output {block inst pin} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block "[$inst getName]_$pin"]
    }
    $term getNet
}

# A port buffer beside the pin, from net to a new net, which it returns.
proc port_buffer {block port from} {
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] ${name}_buffer]
    set to [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $to
}

# SDFH has only QN, so every stage inverts.
set report [open $build/scan_chains.txt w]
dict for {chain order} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block [$port getName]]
    }
    set net [port_buffer $block $port [$port getNet]]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [net_of_output $block $inst QN]
    }

    # The RTL ties the scan outputs low until now.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect [port_buffer $block $port $net]
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        foreach pin [$tied getITerms] {
            odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $tied
    }

    set clock [dict get $domain_of [lindex $order 0]]
    puts $report "chain $chain $clock [llength $order] [lmap inst $order { $inst getName }]"
    puts [format "scan_stitch: chain %2d on %-4s %5d flops" $chain $clock [llength $order]]
}
close $report
puts "scan_stitch: [llength $first_stages] registers take data from the other domain, none ends a chain"

global_connect

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# Every endpoint, the scan inputs too, is timed in the layout mode.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
}
file mkdir $build/reports/place
set report [open $build/reports/place/check_setup.rpt w]
puts $report $setup_report
close $report
if {[regexp {There (are|is) \d+ } $setup_report]} {
    error "scan_stitch: check_setup is not clean, see reports/place/check_setup.rpt"
}

# Every cell, the new buffers too, is on both supplies.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName]/[[$pin getMTerm] getName] has no supply"
        }
    }
}

write_db $build/5_stitch.odb
