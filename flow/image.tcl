# ----------------------------------------------------------------------------
# image.tcl : picture of the placed npml layout
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set def   [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/placed.def"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/placed.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

# Cells, macros and pins without the grid
set options {}
foreach group {Nets/Power Nets/Ground} {
    lappend options -display_option [list $group false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $image
