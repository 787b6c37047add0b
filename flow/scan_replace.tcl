# ----------------------------------------------------------------------------
# scan_replace.tcl : swap of every plain flop for its scan twin
# ----------------------------------------------------------------------------

set stage_input 2_grid.odb
source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH adds SE and SI to the pins of DFFHQN, so each flop is built anew under
# its own name with the same nets. The reset synchronizers (DFFASRHQN) have no
# scan twin and stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQNx[123])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base vt]} {
        lappend flops $inst [$db findMaster [dict get $scan_flop_twins $base]$vt]
    }
}

foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
            dict set nets [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
set swapped [expr {[llength $flops] / 2}]

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan_replace: $swapped flops swapped, $plain left without scan"

global_connect
write_db $build/3_scan.odb
