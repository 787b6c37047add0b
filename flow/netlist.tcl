# ----------------------------------------------------------------------------
# netlist.tcl : Verilog netlists of the placed npml
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/6_placed.odb
set block [ord::get_db_block]

# Taps hold no logic and have no Liberty view.
write_verilog -remove_cells $tap_cell $build/placed.v

# Functional copy: the RTL ties the scan outputs low, so they leave both sides
# of the equivalence check. The database on disk keeps them.
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $tap_cell $build/placed_func.v
