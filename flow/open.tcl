# ----------------------------------------------------------------------------
# open.tcl : libraries, database and constraints of a stage
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

read_db $build/$stage_input
read_sdc $::env(SDC_FILE)
source $rc_script
source $::env(LAYOUT_OPTIONS)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
