# ----------------------------------------------------------------------------
# place_global.tcl : port buffers and global placement of npml
# ----------------------------------------------------------------------------

set stage_input 3_scan.odb
source $::env(FLOW_DIR)/open.tcl

# Every switching port gets a buffer of its own at the edge.
buffer_ports -inputs -outputs

# Timing-driven placement takes the buffer off rst_n, whose loads are only
# the synchronizers and a bypass inverter, so the reset buffers are kept.
foreach port {rst_n presetn} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "place_global: $port has [llength $loads] loads after buffer_ports"
    }
    set_dont_touch [[[lindex $loads 0] getInst] getName]
}

global_placement -timing_driven -routability_driven -density $place_density
global_connect

# Every signal input but the clocks drives only buffers or inverters.
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} {
        continue
    }
    foreach load [[$port getNet] getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            error "place_global: [$port getName] drives $master directly"
        }
    }
}

write_db $build/4_global.odb
