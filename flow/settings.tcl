# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the npml macro, by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lef_dir  $kit_dir/lef
set kit_lib_dir  $kit_dir/lib/NLDM

set tech_lef     $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                       $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                       $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $kit_lef_dir/fakeram_256x64.lef \
                       $kit_lef_dir/fakeregfile_128x64.lef]

# Liberty by corner, all three Vt flavours; the SRAMs have a typical view only.
set vt_flavours  {R L SL}
set macro_libs   [list $kit_lib_dir/fakeram_256x64.lib $kit_lib_dir/fakeregfile_128x64.lib]
foreach corner {SS FF} {
    set libs {}
    foreach vt $vt_flavours {
        foreach group {AO OA SIMPLE} {
            lappend libs $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
        }
        lappend libs $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    set corner_libs($corner) [concat $libs $macro_libs]
}
set slow_libs    $corner_libs(SS)
set fast_libs    $corner_libs(FF)

set rc_script    $kit_dir/setRC.tcl
set rcx_rules    $kit_dir/rcx_patterns.rules
set tracks       $kit_dir/openRoad/make_tracks.tcl
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R

# Weak and x4 flops stay out: DFFHQx4 has no scan twin.
set dont_use     {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard cells, with their scan twins, and macros over the core.
set core_utilization  54
set core_aspect       1.4
set core_margin       1.08

# Outline fixed at RTL freeze, as the frozen netlist with scan gave it at 54%
# and aspect 1.4. An empty value derives it again from the netlist.
set die_size          {162.108 115.830}

# Rows stop this far from a macro, and every macro edge keeps it free.
set macro_halo        2.0

# place_macro puts SRAM pins on the M4 tracks; rows of macros start on this pitch.
set macro_pitch       0.048

# Context row: back-to-back pairs sharing one pin channel, against the north edge.
set context_channel   4.0
set context_orients   {MY R0 MY R0}
set history_orient    MY

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h       M4
set pin_layer_v       M5
set pin_spacing       2

# Edges of section 3 of the specification; south spans are shares of the width.
set west_pins         {smp_valid smp_data[*] dec_valid dec_bits[*]}
set east_pins         {upd_valid[*] upd_cond[*] upd_tap[*] upd_bias[*] upd_mae[*] upd_target[*]}
set south_apb_pins    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
                       apb_prdata[*] apb_pready apb_pslverr irq}
set south_clock_pins  {clk rst_n pclk presetn}
set south_scan_pins   {scan_en test_mode scan_in[*] scan_out[*]}
set south_apb_span    {0.10 0.45}
set south_clock_span  {0.47 0.53}
set south_scan_span   {0.55 0.90}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance      25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer  M7
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set m7_width          0.544
set m7_spacing        0.4
set m7_pitch          10.8
set m7_offset         2.0

# The deck wants 45 nm between V6 cuts, and pdngen packs them at 34 nm.
set v6_cut_pitch      {0.34 0.08}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       16
set scan_pclk_chain   15
set scan_flop_twins   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set port_buffer       BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_layer         M7
set setup_margin      0
set placed_utilization_limit 72

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and with it the derated share of skew, short.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_leaf_buffer   BUFx8_ASAP7_75t_L
set clock_wire_layer    M5
set clock_cluster_size  24

# Registers on the paths of these ports must arrive within 30 ps of the mean.
set budget_ports        {smp_* dec_* upd_* apb_* irq scan_in* scan_out*}
set clock_max_skew      30
set cts_setup_margin    10
set hold_margin         10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set routing_adjustment  0.25
set grt_setup_margin    5
set grt_slack_floor     -50

# Fill of each Vt flavour, since a gap takes the implant of its neighbours.
set decap_cells         {}
set filler_cells        {}
foreach vt $vt_flavours {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# A route still open after an hour is stopped and judged as it stands.
set route_time_limit    3600

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The SRAMs have no layout in the kit and stay empty cells in the GDS.
set stream_tech         $kit_dir/KLayout/asap7.lyt
set stream_cells        [lmap vt $vt_flavours { file join $kit_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set stream_empty        {fake.*}
