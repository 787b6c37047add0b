# ----------------------------------------------------------------------------
# top_views.tcl : two npml views placed and timed in a top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/port_groups.tcl
set corner  $::env(VIEWS_CORNER)
set handoff $::env(HANDOFF_DIR)
set out     $::env(VIEWS_DIR)/top_[string tolower $corner]
set_thread_count $::env(THREADS)
file delete -force $out
file mkdir $out

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------

# The SRAM libraries stay out, because the model holds the SRAMs.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $handoff/npml.lef
foreach lib $corner_libs($corner) {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
}
read_liberty $handoff/npml_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster npml]
if {$master eq "NULL"} {
    error "top_views: no npml macro in $handoff/npml.lef"
}

# Signal pins of the abstract, gathered into buses
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
}

set channels {u_channel0 ch0 u_channel1 ch1}
set ports {}
set declarations {}
set connections {}
foreach {inst prefix} $channels {
    set pins {}
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend ports ${prefix}_$name
        lappend declarations "  [dict get $directions $name] ${range}${prefix}_$name;"
        lappend pins ".$name\(${prefix}_$name\)"
    }
    lappend connections "  npml $inst (\n    [join $pins ",\n    "]\n  );"
}

set netlist $out/npml_pair.v
set channel [open $netlist w]
puts $channel "module npml_pair ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $connections \n]
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design npml_pair

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The two channels stand one above the other with the west edges in line.
# The second is mirrored about x, the one flip that keeps the west edge west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width   [expr {[$row_site getWidth] / double($dbu)}]
set row_height   [expr {[$row_site getHeight] / double($dbu)}]
set margin       [expr {40 * $row_height}]
set gap          $margin
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set pitch_height [expr {ceil($block_height / $row_height) * $row_height}]
set die_width    [expr {ceil((2 * $margin + $block_width) / $site_width) * $site_width}]
set die_height   [expr {2 * $margin + 2 * $pitch_height + $gap}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site

set second_orient [expr {[$master getSymmetryX] ? "MX" : "R0"}]
foreach {name orient y} [list u_channel0 R0 $margin \
                             u_channel1 $second_orient [expr {$margin + $pitch_height + $gap}]] {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($margin * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set placement [open $out/placement.txt w]
puts $placement "die 0 0 $die_width $die_height"
foreach {name prefix} $channels {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $placement [format "inst %s %s %.3f %.3f %.3f %.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $placement

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Top wires are ideal, and each channel has its own clock ports, so that
# every port sees the drivers and loads of the block's own constraints.
foreach {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports [lmap {inst prefix} $channels { set x ${prefix}_$clock }]]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The model's delay arcs are nominal and take the top's 5% like any cell.
# Its setup and hold arcs already carry the block's derates, and cell checks
# are left at 1.0 here, so they are not derated twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers, loads and func mode
# ----------------------------------------------------------------------------

foreach {inst prefix} $channels {
    set_case_analysis 0 [get_ports [lmap port $held_low_ports { set x ${prefix}_$port }]]
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports [lmap port $clock_ports { set x ${prefix}_$port }]]
}
set_driving_cell -lib_cell $input_driver -pin Y [all_inputs -no_clocks]
set_load $output_load [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The origins are the clock arrivals at the register that the block's
# budgets count from, taken from the flat timing of the same layout. The
# sign-off's timer counts every maximum budget from the late arrival and every
# minimum from the early one, outputs included, and gives no credit for the
# clock path shared with the register. The top does the same.
source $::env(VIEWS_DIR)/flat_[string tolower $corner]/origins.tcl

foreach {inst prefix} $channels {
    foreach {group clock direction max min patterns} $port_groups {
        set ports [get_ports [lmap pattern $patterns { set x ${prefix}_$pattern }]]
        if {$clock eq "-"} {
            set_max_delay $max -ignore_clock_latency -from $ports
            set_false_path -hold -from $ports
        } elseif {$direction eq "in"} {
            set_input_delay -clock $clock -max [expr {$max + $origin($clock,late)}] $ports
            set_input_delay -clock $clock -min [expr {$min + $origin($clock,early)}] $ports
        } else {
            set_output_delay -clock $clock -max [expr {$max - $origin($clock,late)}] $ports
            set_output_delay -clock $clock -min [expr {$min - $origin($clock,early)}] $ports
        }
    }
}

# ----------------------------------------------------------------------------
# Worst path of each group and channel
# ----------------------------------------------------------------------------

set count {-group_path_count 1000 -endpoint_path_count 1}
set slacks [open $out/slacks.tsv w]
foreach {inst prefix} $channels {
    foreach {group clock direction max min patterns} $port_groups {
        set ports [get_ports [lmap pattern $patterns { set x ${prefix}_$pattern }]]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            report_checks $side $ports -path_delay $delay {*}$count -format json > $out/${prefix}_${group}_$check.json
            foreach path [find_timing_paths $side $ports -path_delay $delay {*}$count] {
                puts $slacks [join [list ${prefix}_$group $check [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack]] \t]
            }
        }
    }
}
close $slacks
