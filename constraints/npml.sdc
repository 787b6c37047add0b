# ----------------------------------------------------------------------------
# npml.sdc : timing constraints of the npml macro, by mode
# ----------------------------------------------------------------------------

# NPML_MODE selects the mode: func and shift are signed off, and layout times
# func with scan_en and test_mode left free, so that placement and repair also
# see the shift paths. Times are in ps and capacitances in fF.
if {[info exists ::NPML_MODE]} {
    set mode $::NPML_MODE
} elseif {[info exists ::env(NPML_MODE)]} {
    set mode $::env(NPML_MODE)
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "npml.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  [dict get {func 1000 shift 10000 layout 1000} $mode]
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only.
set sram_views [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_views
set_timing_derate -late  1.10 -cell_delay $sram_views

# ----------------------------------------------------------------------------
# Scan and test controls
# ----------------------------------------------------------------------------

# Shift holds the scan enable and the reset bypass on, func holds both off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set samples      [get_ports {smp_valid smp_data[*]}]
set decisions    [get_ports {dec_valid dec_bits[*]}]
set update_bus   [get_ports {upd_valid[*] upd_cond[*] upd_tap[*] upd_bias[*] upd_mae[*] upd_target[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set interrupt    [get_ports irq]
set resets       [get_ports {rst_n presetn}]
set test_controls [get_ports {scan_en test_mode}]

# Chains 0 to 14 shift on clk and chain 15 on pclk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in   [get_ports {scan_in[15]}]
set apb_scan_out  [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# clk inputs and outputs
# In func the scan ports take the share of the period that they have in shift.
if {$mode eq "shift"} {
    set_input_delay  {*}$core_edge -max 4000 [concat $samples $decisions $core_scan_in]
    set_output_delay {*}$core_edge -max 4000 [concat $update_bus $core_scan_out]
} else {
    set_input_delay  {*}$core_edge -max 400 [concat $samples $core_scan_in]
    set_input_delay  {*}$core_edge -max 550 $decisions
    set_output_delay {*}$core_edge -max 500 $update_bus
    set_output_delay {*}$core_edge -max 400 $core_scan_out
}
set_input_delay  {*}$core_edge -min 0 [concat $samples $decisions $core_scan_in]
set_output_delay {*}$core_edge -min 0 [concat $update_bus $core_scan_out]

# APB, interrupt and the APB scan chain on pclk
set_input_delay  {*}$apb_edge -max 4000 [concat $apb_inputs $apb_scan_in]
set_input_delay  {*}$apb_edge -min 0    [concat $apb_inputs $apb_scan_in]
set_output_delay {*}$apb_edge -max 4000 [concat $apb_outputs $interrupt $apb_scan_out]
set_output_delay {*}$apb_edge -min 0    [concat $apb_outputs $interrupt $apb_scan_out]

# In layout the scan controls are free, with the share of the period that the
# scan ports have, so that their buffer trees are timed. pclk registers see
# them through the clk to pclk bound below.
if {$mode eq "layout"} {
    set_input_delay {*}$core_edge -max 400 $test_controls
    set_input_delay {*}$core_edge -min 0   $test_controls
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# APB request into clk: the request enters a three-flop synchronizer, and the
# held address, data and direction are read only after it has passed. One clk
# period bounds their skew against the request, and hold has no meaning here.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge and irq into pclk: both enter synchronizers of their own, and the
# read data and error beside the acknowledge are held until it has passed. The
# same one-period bound and the same reason for dropping hold apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Both resets clear their synchronizers asynchronously, so they have no clock
# of their own. A bound of one clk period keeps their spread across the block
# short, and hold is not timed. In test_mode the bypass carries them to every
# register, so shift and layout bound them everywhere. In func the bound names
# the clear pins of the three synchronizers, because the closed bypass would
# otherwise end three paths at its own inputs.
set reset_ends {}
if {$mode eq "func"} {
    set reset_ends [list -to [get_pins {u_reset_sync.stage*/RESETN
                                        u_apb.u_preset_sync.stage*/RESETN
                                        u_apb.u_core_reset_watch.stage*/RESETN}]]
}
set_max_delay 1000 -ignore_clock_latency -from $resets {*}$reset_ends

# The hold side keeps its full extent in every mode. Narrowed like the bound,
# it gave the hand-off timing model hold arcs on both resets.
set_false_path -hold -from $resets
