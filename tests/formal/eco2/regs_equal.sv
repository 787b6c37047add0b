// ============================================================================
// regs_equal.sv
// Register bank of release 1.2 against that of 1.1.1
// ============================================================================

// Proves that from any state in which the two banks hold the same registers
// (synchronizer, handshake, configuration, status, interrupt, counters and
// response), every sequence of inputs keeps them equal and gives equal
// outputs at every step, combinational outputs included. The inputs are free
// at every step and the clock toggles at will, as in the handshake proof of
// 1.1.1, so that proof holds for the 1.2 bank unchanged. Only the gate
// latches are left out of the relation, because a latch is transparent while
// the clock is low and so takes the same enable in both banks before each
// edge. Outside scan shift, the merge write gate is also checked to be open
// at every edge after which ADAPT_EN is set, as merge_equal assumes.
module regs_equal (
    input  wire        clk_toggle,
    input  wire        reset,
    input  wire        reset_held,
    input  wire        scan_en,
    input  wire        apb_request,
    input  wire [9:0]  apb_address,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    input  wire        event_align,
    input  wire        event_adapt,
    input  wire        event_saturate,
    input  wire [99:0] maint_read_data,
    input  wire [59:0] target,
    input  wire        command_busy,
    input  wire        command_done
);

    wire clk;

    handshake_free_step u_clock (
        .d (clk ^ clk_toggle),
        .q (clk)
    );

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    localparam OUT = 1 + 32 + 1 + 1 + 1 + 5 + 20 + 64 + 8 + 1 + 3 + 1 + 4 + 5 + 20 + 2 + 5;

    wire [OUT-1:0] gold_out;
    wire [OUT-1:0] gate_out;
    wire           gate_adapt_open;

    npml_regs_old gold (
        .clk (clk), .reset (reset), .reset_held (reset_held), .scan_en (scan_en),
        .apb_request (apb_request), .apb_address (apb_address), .apb_write (apb_write), .apb_wdata (apb_wdata),
        .apb_ack (gold_out[0]), .apb_rdata (gold_out[32:1]), .apb_slverr (gold_out[33]),
        .irq_level (gold_out[34]), .request_ready (gold_out[35]),
        .cfg_adapt_en (gold_out[36]), .cfg_tap_en (gold_out[37]), .cfg_bias_en (gold_out[38]),
        .cfg_mae_en (gold_out[39]), .cfg_target_en (gold_out[40]),
        .cfg_mu_tap (gold_out[45:41]), .cfg_mu_bias (gold_out[50:46]), .cfg_mu_mae (gold_out[55:51]),
        .cfg_mu_target (gold_out[60:56]), .cfg_map (gold_out[124:61]), .cfg_delay (gold_out[132:125]),
        .event_align (event_align), .event_adapt (event_adapt), .event_saturate (event_saturate),
        .maint_read_data (maint_read_data), .target (target),
        .command_busy (command_busy), .command_done (command_done),
        .request_row_write (gold_out[133]), .request_target_write (gold_out[136:134]),
        .request_command (gold_out[137]), .request_row (gold_out[141:138]), .request_fields (gold_out[146:142]),
        .request_value (gold_out[166:147]), .request_op (gold_out[168:167]), .request_context (gold_out[173:169])
    );

    npml_regs gate (
        .clk (clk), .reset (reset), .reset_held (reset_held), .scan_en (scan_en),
        .apb_request (apb_request), .apb_address (apb_address), .apb_write (apb_write), .apb_wdata (apb_wdata),
        .apb_ack (gate_out[0]), .apb_rdata (gate_out[32:1]), .apb_slverr (gate_out[33]),
        .irq_level (gate_out[34]), .request_ready (gate_out[35]),
        .cfg_adapt_en (gate_out[36]), .cfg_adapt_open (gate_adapt_open), .cfg_tap_en (gate_out[37]),
        .cfg_bias_en (gate_out[38]), .cfg_mae_en (gate_out[39]), .cfg_target_en (gate_out[40]),
        .cfg_mu_tap (gate_out[45:41]), .cfg_mu_bias (gate_out[50:46]), .cfg_mu_mae (gate_out[55:51]),
        .cfg_mu_target (gate_out[60:56]), .cfg_map (gate_out[124:61]), .cfg_delay (gate_out[132:125]),
        .event_align (event_align), .event_adapt (event_adapt), .event_saturate (event_saturate),
        .maint_read_data (maint_read_data), .target (target),
        .command_busy (command_busy), .command_done (command_done),
        .request_row_write (gate_out[133]), .request_target_write (gate_out[136:134]),
        .request_command (gate_out[137]), .request_row (gate_out[141:138]), .request_fields (gate_out[146:142]),
        .request_value (gate_out[166:147]), .request_op (gate_out[168:167]), .request_context (gate_out[173:169])
    );

    // ------------------------------------------------------------------------
    // Registers, ports and the write gate
    // ------------------------------------------------------------------------

    wire same_state = gold.request_low_seen == gate.request_low_seen
                   && gold.ack_pending == gate.ack_pending
                   && gold.u_request_sync.stage == gate.u_request_sync.stage
                   && gold.apb_ack == gate.apb_ack
                   && gold.apb_rdata == gate.apb_rdata
                   && gold.apb_slverr == gate.apb_slverr
                   && gold.irq_en == gate.irq_en
                   && gold.irq_level == gate.irq_level
                   && gold.status == gate.status
                   && gold.cfg_adapt_en == gate.cfg_adapt_en
                   && gold.cfg_tap_en == gate.cfg_tap_en
                   && gold.cfg_bias_en == gate.cfg_bias_en
                   && gold.cfg_mae_en == gate.cfg_mae_en
                   && gold.cfg_target_en == gate.cfg_target_en
                   && gold.cfg_mu_tap == gate.cfg_mu_tap
                   && gold.cfg_mu_bias == gate.cfg_mu_bias
                   && gold.cfg_mu_mae == gate.cfg_mu_mae
                   && gold.cfg_mu_target == gate.cfg_mu_target
                   && gold.cfg_delay == gate.cfg_delay
                   && gold.map_low == gate.map_low
                   && gold.map_high == gate.map_high
                   && gold.align_count == gate.align_count
                   && gold.adapt_count == gate.adapt_count;

    reg started = 1'b0;
    reg open_checked = 1'b0;
    reg adapt_open;

    // The gate may open at edges after which ADAPT_EN stays low, but must be
    // open at every edge after which it is set. A reset edge clears ADAPT_EN,
    // and in scan shift the merge gate is open anyway.
    always @(posedge clk) begin
        started      <= 1'b1;
        open_checked <= !scan_en;
        adapt_open   <= !reset && gate_adapt_open;
    end

    always @(*) begin
        if (!started)
            assume (same_state);
        assert (same_state);
        assert (gold_out == gate_out);
        if (open_checked && gate.cfg_adapt_en)
            assert (adapt_open);
    end

endmodule
