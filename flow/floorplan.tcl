# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and taps of npml
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/npml.v
link_design npml
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops count at the area of the scan twin that replaces them after this step.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx[123])(_ASAP7_75t_.*)$} [$master getName] -> base vt]} {
        set master [$db findMaster [dict get $scan_flop_twins $base]$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_master $found
    }
}
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]

# The die, margins included, keeps the aspect ratio of 1.4.
set core_goal   [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
set core_height [expr {(sqrt(pow($core_margin * ($core_aspect - 1), 2) + $core_aspect * $core_goal)
                        - $core_margin * ($core_aspect - 1)) / $core_aspect}]
set rows        [expr {int($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(($core_aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: derived die %.3f x %.3f um" $die_width $die_height]
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
}
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks

set core     [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set contexts {}
set histories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64     { lappend contexts [$inst getName] }
        fakeregfile_128x64 { lappend histories [$inst getName] }
    }
}
set contexts [lsort -dictionary $contexts]
if {[llength $contexts] != 4 || [llength $histories] != 1} {
    error "floorplan: expected four context SRAMs and one history buffer, found $contexts $histories"
}

# Context row along the north edge, west to east by instance name. Each pair
# faces its pins into one shared channel, and the pairs abut back to back.
set x $core_llx
foreach name $contexts orient $context_orients {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {floor(($core_ury - $height) / $macro_pitch) * $macro_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set x [expr {$x + $width}]
    if {$orient eq "MY"} {
        set x [expr {$x + $context_channel}]
    }
}
set context_row_bottom $y

# History buffer on the west edge, centred below the context row, pins east.
set history [lindex $histories 0]
set master  [[$block findInst $history] getMaster]
set height  [expr {double([$master getHeight]) / $dbu}]
set y [expr {$core_lly + ($context_row_bottom - $core_lly - $height) / 2}]
set y [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
place_macro -macro_name $history -location [list $core_llx $y] -orientation $history_orient

# Each macro lies inside the core and clear of the others.
set boxes {}
foreach name [concat $contexts $histories] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name lies outside the core"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "floorplan: $name overlaps another macro"
        }
    }
    lappend boxes $box
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set die      [$block getDieArea]
set die_urx  [expr {double([$die xMax]) / $dbu}]

# Samples and decisions enter beside the history buffer, below the context row.
set_io_pin_constraint -pin_names [port_names $west_pins] \
    -region left:[format %.2f $core_lly]-[format %.2f $context_row_bottom]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*

foreach {patterns span} [list $south_apb_pins $south_apb_span \
                              $south_clock_pins $south_clock_span \
                              $south_scan_pins $south_scan_span] {
    lassign $span low high
    set_io_pin_constraint -pin_names [port_names $patterns] \
        -region bottom:[format %.2f [expr {$low * $die_urx}]]-[format %.2f [expr {$high * $die_urx}]]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/1_floorplan.odb
