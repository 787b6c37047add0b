// ============================================================================
// npml_target.v
// Adaptive target taps g1 to g3
// ============================================================================

module npml_target (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        target_update,
    input  wire [62:0] target_delta,
    input  wire [2:0]  target_write,
    input  wire [59:0] target_write_data,

    output wire [59:0] target,
    output wire        target_saturate
);

    // Stage numbers of the target read and write
    /* verilator lint_off UNUSEDPARAM */
    localparam READ_TARGET_STAGE = 1;
    localparam WRITE_STAGE       = 8;
    /* verilator lint_on UNUSEDPARAM */

    wire [2:0] tap_saturate;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : tap
            wire [20:0] delta;
            wire [21:0] sum;
            wire        over_high;
            wire        over_low;
            wire [19:0] clipped;
            wire        gated_clk;
            reg  [19:0] value;

            assign delta     = target_delta[21*i +: 21];
            assign sum       = {{2{value[19]}}, value} + {delta[20], delta};
            assign over_high = ~sum[21] & (sum[20] | sum[19]);
            assign over_low  =  sum[21] & ~(sum[20] & sum[19]);
            assign clipped   = over_high ? 20'h7FFFF :
                               over_low  ? 20'h80000 :
                                           sum[19:0];

            assign tap_saturate[i] = over_high | over_low;

            npml_clock_gate u_gate (
                .clk         (clk),
                .enable      (target_update | target_write[i]),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (reset)
                    value <= 20'd0;
                else if (target_write[i])
                    value <= target_write_data[20*i +: 20];
                else
                    value <= clipped;
            end

            assign target[20*i +: 20] = value;
        end
    endgenerate

    assign target_saturate = |tap_saturate;

endmodule
