// ============================================================================
// merge_equal.sv
// Delta merge of release 1.2 against that of 1.1.1
// ============================================================================

module merge_equal (
    input  wire         reset_in,
    input  wire         adapt_open_in,
    input  wire         adapt_en_in,
    input  wire [4:0]   mu_bias_in,
    input  wire [4:0]   mu_target_in,
    input  wire         step_valid_in,
    input  wire         delta_valid_in,
    input  wire [15:0]  delta_cond_in,
    input  wire [275:0] delta_tap_in,
    input  wire [71:0]  delta_mae_in,
    input  wire [3:0]   delta_bias_negative_in,
    input  wire [11:0]  delta_target_negative_in
);

    // ------------------------------------------------------------------------
    // Clock and inputs
    // ------------------------------------------------------------------------

    wire clk;

    formal_clock u_clock (
        .clk (clk)
    );

    // Inputs change just after a rising edge
    reg         reset;
    reg         adapt_open;
    reg [4:0]   mu_bias;
    reg [4:0]   mu_target;
    reg         step_valid;
    reg         delta_valid;
    reg [15:0]  delta_cond;
    reg [275:0] delta_tap;
    reg [71:0]  delta_mae;
    reg [3:0]   delta_bias_negative;
    reg [11:0]  delta_target_negative;

    // ADAPT_EN as the register bank holds it. It is free, except that it can
    // be set after an edge only if the gate was open and no reset was held
    // before it (regs_equal). The gate may also open while it stays low.
    reg         adapt_en;

    always @(posedge clk) begin
        reset                 <= reset_in;
        adapt_open            <= adapt_open_in;
        mu_bias               <= mu_bias_in;
        mu_target             <= mu_target_in;
        step_valid            <= step_valid_in;
        delta_valid           <= delta_valid_in;
        delta_cond            <= delta_cond_in;
        delta_tap             <= delta_tap_in;
        delta_mae             <= delta_mae_in;
        delta_bias_negative   <= delta_bias_negative_in;
        delta_target_negative <= delta_target_negative_in;
        adapt_en              <= adapt_en_in && adapt_open && !reset;
    end

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    // Scan shift is left out, because in shift the flops form scan chains
    // and take none of these values. Every gate is then open in both.
    localparam WRITE = 4 + 16 + 64 + 252 + 84 + 80 + 63;

    wire             gold_valid,  gate_valid;
    wire [WRITE-1:0] gold_write,  gate_write;

    npml_merge_old gold (
        .clk (clk), .reset (reset), .scan_en (1'b0), .step_valid (step_valid),
        .cfg_mu_bias (mu_bias), .cfg_mu_target (mu_target), .delta_valid (delta_valid),
        .delta_cond (delta_cond), .delta_tap (delta_tap), .delta_mae (delta_mae),
        .delta_bias_negative (delta_bias_negative), .delta_target_negative (delta_target_negative),
        .write_valid (gold_valid), .write_slots (gold_write[3:0]), .write_cond (gold_write[19:4]),
        .write_rows (gold_write[83:20]), .write_tap (gold_write[335:84]), .write_bias (gold_write[419:336]),
        .write_mae (gold_write[499:420]), .target_delta (gold_write[562:500])
    );

    npml_merge gate (
        .clk (clk), .reset (reset), .scan_en (1'b0), .step_valid (step_valid), .cfg_adapt_open (adapt_open),
        .cfg_mu_bias (mu_bias), .cfg_mu_target (mu_target), .delta_valid (delta_valid),
        .delta_cond (delta_cond), .delta_tap (delta_tap), .delta_mae (delta_mae),
        .delta_bias_negative (delta_bias_negative), .delta_target_negative (delta_target_negative),
        .write_valid (gate_valid), .write_slots (gate_write[3:0]), .write_cond (gate_write[19:4]),
        .write_rows (gate_write[83:20]), .write_tap (gate_write[335:84]), .write_bias (gate_write[419:336]),
        .write_mae (gate_write[499:420]), .target_delta (gate_write[562:500])
    );

    // ------------------------------------------------------------------------
    // Corresponding state
    // ------------------------------------------------------------------------

    // The write ports need to match only for a group that the coefficient
    // file and the target take, which back_equal relies on
    wire write_used = gold_valid && adapt_en;

    wire same_state = gold.mu_bias == gate.mu_bias
                   && gold.mu_target == gate.mu_target
                   && gold_valid == gate_valid
                   && (!write_used || gold_write == gate_write);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Any common start, reset or not
    always @(*) begin
        if (!started)
            assume (same_state);
        assert (same_state);
    end

endmodule
