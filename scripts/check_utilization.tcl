# ----------------------------------------------------------------------------
# check_utilization.tcl : npml utilization and density of each region
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
    puts "utilization: no DEF to read"
    puts "FAIL: utilization"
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
# Boxes
# ----------------------------------------------------------------------------

proc overlap {box other} {
    lassign $box llx lly urx ury
    lassign $other x0 y0 x1 y1
    set width  [expr {min($urx, $x1) - max($llx, $x0)}]
    set height [expr {min($ury, $y1) - max($lly, $y0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# Area of the union of boxes inside a region, on the grid of their edges
proc covered {region boxes} {
    lassign $region llx lly urx ury
    set xs [list $llx $urx]
    set ys [list $lly $ury]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach x [list $x0 $x1] {
            if {$x > $llx && $x < $urx} { lappend xs $x }
        }
        foreach y [list $y0 $y1] {
            if {$y > $lly && $y < $ury} { lappend ys $y }
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ----------------------------------------------------------------------------
# Core and total
# ----------------------------------------------------------------------------

# The rows of a DEF stop at macros, so the core is the die less its margin.
set die      [$block getDieArea]
set core_llx [expr {[um [$die xMin]] + $core_margin}]
set core_lly [expr {[um [$die yMin]] + $core_margin}]
set core_urx [expr {[um [$die xMax]] - $core_margin}]
set core_ury [expr {[um [$die yMax]] - $core_margin}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

set cells {}
set contexts {}
set histories {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram_256x64     { lappend contexts [box_of $inst] }
            fakeregfile_128x64 { lappend histories [box_of $inst] }
        }
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        # Fill, decap and taps are no logic: a routed DEF is judged like a placed one.
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells [box_of $inst]
    }
}

set failures 0
proc judge {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]: $text"
    if {!$ok} {
        incr ::failures
    }
}

if {[llength $cells] == 0 || [llength $contexts] != 4 || [llength $histories] != 1} {
    puts "utilization: expected cells, four context SRAMs and one history buffer, found\
          [llength $cells] cells, [llength $contexts] and [llength $histories]"
    puts "FAIL: utilization"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2" \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $cell_area $macro_area]
judge [expr {$utilization >= $core_utilization && $utilization <= $placed_utilization_limit}] \
    [format "utilization %.1f%%, from %d%% at the floorplan to at most %d%%" \
        $utilization $core_utilization $placed_utilization_limit]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The east half spans the full height. West of it, the context row takes the
# band above the lanes, and the history strip is as wide again as its macro
# for the input registers and the valid line.
set middle     [expr {($core_llx + $core_urx) / 2}]
set row_bottom [expr {[tcl::mathfunc::min {*}[lmap box $contexts { lindex $box 1 }]] - $macro_halo}]
lassign [lindex $histories 0] history_llx history_lly history_urx history_ury
set history_east [expr {$history_urx + $macro_halo + ($history_urx - $history_llx)}]

set regions [list \
    "east half"      [list $middle       $core_lly   $core_urx $core_ury] \
    "context row"    [list $core_llx     $row_bottom $middle   $core_ury] \
    "history buffer" [list $core_llx     $core_lly   $history_east $row_bottom] \
    "lane band"      [list $history_east $core_lly   $middle   $row_bottom]]

# Macros and their halos hold no cells, so each density counts the free area.
set blockages [lmap box [concat $contexts $histories] {
    lassign $box llx lly urx ury
    list [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
         [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]
}]

set total 0.0
foreach {name region} $regions {
    lassign $region llx lly urx ury
    set area    [expr {($urx - $llx) * ($ury - $lly)}]
    set blocked [covered $region $blockages]
    set used 0.0
    foreach box $cells {
        set used [expr {$used + [overlap $box $region]}]
    }
    set total [expr {$total + $used}]
    set free [expr {$area - $blocked}]
    if {$free <= 0} {
        judge 0 "$name: no free area"
        continue
    }
    set density [expr {100.0 * $used / $free}]
    judge [expr {$density <= $placed_utilization_limit}] \
        [format "%-15s x %6.2f to %6.2f, y %6.2f to %6.2f um, free %7.1f um2, cells %7.1f um2, density %5.1f%% of at most %d%%" \
            $name $llx $urx $lly $ury $free $used $density $placed_utilization_limit]
}

# Every cell is in exactly one region.
judge [expr {abs($total - $cell_area) < 0.01 * $cell_area}] \
    [format "regions hold %.1f of %.1f um2 of cells" $total $cell_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FAIL: utilization, $failures failed"
    exit 1
}
puts "PASS: utilization"
exit 0
