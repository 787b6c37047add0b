# ----------------------------------------------------------------------------
# check_vt.tcl : threshold voltage mix of the npml cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
    puts "vt: no DEF to read"
    puts "FAIL: vt mix"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Limits of the specification, in percent of cells
set slvt_max 28
set rvt_min  35

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and decaps hold no logic, so they stay out of the shares.
set physical {TAPCELL* FILLER* DECAP*}
set counts {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
set unknown {}
set skipped 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[lsearch -glob -inline $physical $name] ne "" || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr skipped
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
        dict set areas $flavour [expr {[dict get $areas $flavour] + \
            double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    } else {
        lappend unknown $name
    }
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    puts "vt: no standard cells found"
    puts "FAIL: vt mix"
    exit 1
}

proc share {flavour} {
    expr {100.0 * [dict get $::counts $flavour] / $::cells}
}

set area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]

# The limits are shares of cells. Shares of area are given beside them.
puts "vt: layout $::env(DEF)"
puts [format "vt: %d logic cells of %.1f um2, %d taps and fill left out" $cells $area $skipped]
puts [format "vt: %-4s %6s %6s %10s %6s" flavour cells share "area um2" share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "vt: %-4s %6d %5.1f%% %10.1f %5.1f%%" $label [dict get $counts $flavour] [share $flavour] \
        [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $area}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
proc judge {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]: $text"
    if {!$ok} {
        incr ::failures
    }
}

judge [expr {[llength $unknown] == 0}] \
    "every logic cell has a known flavour ([llength $unknown] without: [lrange [lsort -unique $unknown] 0 4])"
judge [expr {[share SL] <= $slvt_max}] [format "SLVT %.1f%% of cells, at most %d%%" [share SL] $slvt_max]
judge [expr {[share R] >= $rvt_min}] [format "RVT %.1f%% of cells, at least %d%%" [share R] $rvt_min]

if {$failures} {
    puts "FAIL: vt mix, $failures failed"
    exit 1
}
puts "PASS: vt mix"
exit 0
