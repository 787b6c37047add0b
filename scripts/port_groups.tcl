# ----------------------------------------------------------------------------
# port_groups.tcl : port groups of npml and their budgets
# ----------------------------------------------------------------------------

# The budgets are those of constraints/npml.sdc in func, in ps. A reset group
# has a maximum delay and no clock.

#   group         clock  dir  max   min  ports
set port_groups {
    samples       clk    in   400   0    {smp_valid smp_data[*]}
    decisions     clk    in   550   0    {dec_valid dec_bits[*]}
    update_bus    clk    out  500   0    {upd_valid[*] upd_cond[*] upd_tap[*] upd_bias[*] upd_mae[*] upd_target[*]}
    scan_in       clk    in   400   0    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                          scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                          scan_in[12] scan_in[13] scan_in[14]}
    scan_out      clk    out  400   0    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                          scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                          scan_out[12] scan_out[13] scan_out[14]}
    apb_in        pclk   in   4000  0    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out       pclk   out  4000  0    {apb_prdata[*] apb_pready apb_pslverr}
    irq           pclk   out  4000  0    {irq}
    apb_scan_in   pclk   in   4000  0    {scan_in[15]}
    apb_scan_out  pclk   out  4000  0    {scan_out[15]}
    resets        -      in   1000  -    {rst_n presetn}
}

set clock_periods  {clk 1000 pclk 10000}
set clock_ports    {clk pclk}
set held_low_ports {scan_en test_mode}
set setup_uncertainty 30
set hold_uncertainty  8
set input_driver   BUFx2_ASAP7_75t_R
set clock_driver   BUFx4_ASAP7_75t_R
set output_load    5
