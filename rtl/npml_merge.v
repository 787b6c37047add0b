// ============================================================================
// npml_merge.v
// Merges lane deltas that share a condition
// ============================================================================

module npml_merge #(
    parameter CONDITIONS = 16
) (
    input  wire                        clk,
    input  wire                        reset,
    input  wire                        scan_en,

    input  wire                        step_valid,
    input  wire [4:0]                  cfg_mu_bias,
    input  wire [4:0]                  cfg_mu_target,

    input  wire                        delta_valid,
    input  wire [15:0]                 delta_cond,
    input  wire [4*69-1:0]             delta_tap,
    input  wire [4*18-1:0]             delta_mae,
    input  wire [3:0]                  delta_bias_negative,
    input  wire [11:0]                 delta_target_negative,

    output reg                         write_valid,
    output reg  [3:0]                  write_slots,
    output reg  [15:0]                 write_cond,
    output reg  [4*CONDITIONS-1:0]     write_rows,
    output reg  [4*63-1:0]             write_tap,
    output reg  [4*21-1:0]             write_bias,
    output reg  [4*20-1:0]             write_mae,
    output reg  [62:0]                 target_delta
);

    // ------------------------------------------------------------------------
    // Step exponents of the constant steps
    // ------------------------------------------------------------------------

    // The bias and target steps are powers of two, so the lanes pass only
    // their signs. The exponents are taken at the same edge as the lanes'.
    wire       step_clk;
    reg  [4:0] mu_bias;
    reg  [4:0] mu_target;

    npml_clock_gate u_gate_step (.clk(clk), .enable(step_valid), .test_enable(scan_en), .reset(reset), .gated_clk(step_clk));

    always @(posedge step_clk) begin
        mu_bias   <= cfg_mu_bias;
        mu_target <= cfg_mu_target;
    end

    // ------------------------------------------------------------------------
    // Condition compare
    // ------------------------------------------------------------------------

    // member[4*s+j]: lane j adds to slot s, which belongs to the lowest lane
    // carrying that condition
    wire [15:0] member;
    wire [3:0]  slots;

    genvar s;
    genvar j;
    genvar i;
    generate
        for (s = 0; s < 4; s = s + 1) begin : compare
            for (j = 0; j < 4; j = j + 1) begin : lane
                if (j < s) begin : below
                    assign member[4*s+j] = 1'b0;
                end else if (j == s) begin : own
                    assign member[4*s+j] = 1'b1;
                end else begin : above
                    assign member[4*s+j] = delta_cond[4*j +: 4] == delta_cond[4*s +: 4];
                end
            end
        end
    endgenerate

    assign slots[0] = 1'b1;
    assign slots[1] = ~member[1];
    assign slots[2] = ~member[2] & ~member[6];
    assign slots[3] = ~member[3] & ~member[7] & ~member[11];

    // ------------------------------------------------------------------------
    // Delta sums
    // ------------------------------------------------------------------------

    // A sum beyond a field's span saturates the row whatever its old value,
    // so sums are clipped to 21 bits and the row adders stay narrow.
    function [20:0] clip21;
        input [24:0] value;
        begin
            if (!value[24] && value[23:20] != 4'b0000)
                clip21 = 21'h0FFFFF;
            else if (value[24] && value[23:20] != 4'b1111)
                clip21 = 21'h100000;
            else
                clip21 = value[20:0];
        end
    endfunction

    function [24:0] widen23;
        input [22:0] value;
        begin
            widen23 = {{2{value[22]}}, value};
        end
    endfunction

    function [19:0] widen18;
        input [17:0] value;
        begin
            widen18 = {{2{value[17]}}, value};
        end
    endfunction

    // Signed count of +1 and -1 steps over the selected lanes
    function [3:0] count_signs;
        input [3:0] selected;
        input [3:0] negative;
        integer k;
        begin
            count_signs = 4'd0;
            for (k = 0; k < 4; k = k + 1)
                if (selected[k])
                    count_signs = count_signs + (negative[k] ? 4'b1111 : 4'b0001);
        end
    endfunction

    // count * 2^(18 - mu), clipped
    function [20:0] power_step;
        input [3:0] count;
        input [4:0] mu;
        reg signed [21:0] scaled;
        begin
            scaled = $signed({count, 18'd0}) >>> mu;
            if (scaled > 22'sd1048575)
                power_step = 21'h0FFFFF;
            else
                power_step = scaled[20:0];
        end
    endfunction

    wire [4*63-1:0] tap_sums;
    wire [4*21-1:0] bias_sums;
    wire [4*20-1:0] mae_sums;
    wire [62:0]     target_sums;

    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            wire [3:0] selected;

            assign selected = member[4*s +: 4];

            for (i = 0; i < 3; i = i + 1) begin : tap
                wire [24:0] sum;

                assign sum = (selected[0] ? widen23(delta_tap[23*i +: 23])     : 25'd0)
                           + (selected[1] ? widen23(delta_tap[69+23*i +: 23])  : 25'd0)
                           + (selected[2] ? widen23(delta_tap[138+23*i +: 23]) : 25'd0)
                           + (selected[3] ? widen23(delta_tap[207+23*i +: 23]) : 25'd0);
                assign tap_sums[63*s+21*i +: 21] = clip21(sum);
            end

            assign mae_sums[20*s +: 20] = (selected[0] ? widen18(delta_mae[17:0])  : 20'd0)
                                        + (selected[1] ? widen18(delta_mae[35:18]) : 20'd0)
                                        + (selected[2] ? widen18(delta_mae[53:36]) : 20'd0)
                                        + (selected[3] ? widen18(delta_mae[71:54]) : 20'd0);

            assign bias_sums[21*s +: 21] = power_step(count_signs(selected, delta_bias_negative), mu_bias);
        end

        for (i = 0; i < 3; i = i + 1) begin : target
            wire [3:0] negative;

            for (j = 0; j < 4; j = j + 1) begin : lane
                assign negative[j] = delta_target_negative[3*j+i];
            end

            assign target_sums[21*i +: 21] = power_step(count_signs(4'b1111, negative), mu_target);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write port registers
    // ------------------------------------------------------------------------

    wire [4*CONDITIONS-1:0] rows;

    generate
        for (s = 0; s < 4; s = s + 1) begin : decode
            for (j = 0; j < CONDITIONS; j = j + 1) begin : row
                assign rows[CONDITIONS*s+j] = slots[s] & (delta_cond[4*s +: 4] == j);
            end
        end
    endgenerate

    wire write_clk;

    npml_clock_gate u_gate_write (.clk(clk), .enable(delta_valid), .test_enable(scan_en), .reset(reset), .gated_clk(write_clk));

    always @(posedge clk) begin
        if (reset)
            write_valid <= 1'b0;
        else
            write_valid <= delta_valid;
    end

    always @(posedge write_clk) begin
        if (reset) begin
            write_slots <= 4'd0;
            write_rows  <= {4*CONDITIONS{1'b0}};
        end else begin
            write_slots <= slots;
            write_rows  <= rows;
        end
    end

    always @(posedge write_clk) begin
        write_cond   <= delta_cond;
        write_tap    <= tap_sums;
        write_bias   <= bias_sums;
        write_mae    <= mae_sums;
        target_delta <= target_sums;
    end

endmodule
