// ============================================================================
// npml_lane.v
// Error, noise predictor and LMS deltas of one sample
// ============================================================================

module npml_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         group_valid,
    input  wire [7:0]   sample,
    input  wire         bit_now,
    input  wire         bit_prev1,
    input  wire         bit_prev2,
    input  wire         bit_prev3,
    input  wire [63:0]  cfg_map,
    input  wire [59:0]  target,
    output wire         bit_last,

    output wire [3:0]   row_cond,
    input  wire [99:0]  row_data,

    output wire [11:0]  error_now,
    output wire [11:0]  error_last,
    input  wire [11:0]  error_prev1,
    input  wire [11:0]  error_prev2,
    input  wire [11:0]  error_prev3,

    output wire [11:0]  magnitude_now,
    output wire         negative_now,
    output wire [11:0]  magnitude_last,
    output wire         negative_last,
    input  wire [11:0]  magnitude_prev1,
    input  wire [11:0]  magnitude_prev2,
    input  wire [11:0]  magnitude_prev3,
    input  wire         negative_prev1,
    input  wire         negative_prev2,
    input  wire         negative_prev3,
    input  wire [4:0]   cfg_mu_tap,
    input  wire [4:0]   cfg_mu_mae,
    output wire         step_valid,

    output reg          delta_valid,
    output reg  [3:0]   delta_cond,
    output reg  [68:0]  delta_tap,
    output reg  [17:0]  delta_mae,
    output reg          delta_bias_negative,
    output reg  [2:0]   delta_target_negative
);

    // Stage numbers of the target and row reads
    /* verilator lint_off UNUSEDPARAM */
    localparam READ_TARGET_STAGE = 1;
    localparam READ_ROW_STAGE    = 2;
    /* verilator lint_on UNUSEDPARAM */

    // Sign-extension constants of the eighteen Booth rows, the error and the
    // bias terms, and the rounding half of w, modulo 2^33
    localparam [32:0] TREE_CONSTANT = 33'h0_D818_0100;

    // ------------------------------------------------------------------------
    // Stage clock gates
    // ------------------------------------------------------------------------

    reg  s2_valid;
    reg  s3_valid;
    reg  s4_valid;
    reg  s5_valid;
    reg  s6_valid;
    wire s2_clk;
    wire s3_clk;
    wire s4_clk;
    wire s5_clk;
    wire s6_clk;
    wire s7_clk;

    npml_clock_gate u_gate_s2 (.clk(clk), .enable(group_valid), .test_enable(scan_en), .reset(reset), .gated_clk(s2_clk));
    npml_clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid),    .test_enable(scan_en), .reset(reset), .gated_clk(s3_clk));
    npml_clock_gate u_gate_s4 (.clk(clk), .enable(s3_valid),    .test_enable(scan_en), .reset(reset), .gated_clk(s4_clk));
    npml_clock_gate u_gate_s5 (.clk(clk), .enable(s4_valid),    .test_enable(scan_en), .reset(reset), .gated_clk(s5_clk));
    npml_clock_gate u_gate_s6 (.clk(clk), .enable(s5_valid),    .test_enable(scan_en), .reset(reset), .gated_clk(s6_clk));
    npml_clock_gate u_gate_s7 (.clk(clk), .enable(s6_valid),    .test_enable(scan_en), .reset(reset), .gated_clk(s7_clk));

    always @(posedge clk) begin
        if (reset) begin
            s2_valid    <= 1'b0;
            s3_valid    <= 1'b0;
            s4_valid    <= 1'b0;
            s5_valid    <= 1'b0;
            s6_valid    <= 1'b0;
            delta_valid <= 1'b0;
        end else begin
            s2_valid    <= group_valid;
            s3_valid    <= s2_valid;
            s4_valid    <= s3_valid;
            s5_valid    <= s4_valid;
            s6_valid    <= s5_valid;
            delta_valid <= s6_valid;
        end
    end

    assign step_valid = s6_valid;

    // ------------------------------------------------------------------------
    // S1: condition and ideal sample
    // ------------------------------------------------------------------------

    wire [3:0]         pattern;
    wire [3:0]         cond;
    wire signed [21:0] tap1;
    wire signed [21:0] tap2;
    wire signed [21:0] tap3;
    wire signed [21:0] ideal;

    assign pattern = {bit_now, bit_prev1, bit_prev2, bit_prev3};
    assign cond    = cfg_map[4*pattern +: 4];

    assign tap1 = {{2{target[19]}}, target[19:0]};
    assign tap2 = {{2{target[39]}}, target[39:20]};
    assign tap3 = {{2{target[59]}}, target[59:40]};

    // The rounding half of e is taken off here, so S2 needs one subtraction
    assign ideal = (bit_now   ? 22'sd262144 : -22'sd262144)
                 + (bit_prev1 ? tap1 : -tap1)
                 + (bit_prev2 ? tap2 : -tap2)
                 + (bit_prev3 ? tap3 : -tap3)
                 - 22'sd512;

    reg         [2:0]  s2_prev_bits;
    reg         [7:0]  s2_sample;
    reg  signed [21:0] s2_ideal;
    reg         [3:0]  s2_cond;

    always @(posedge s2_clk) begin
        s2_prev_bits <= {bit_prev3, bit_prev2, bit_prev1};
        s2_sample    <= sample;
        s2_ideal     <= ideal;
        s2_cond      <= cond;
    end

    assign row_cond = s2_cond;

    // ------------------------------------------------------------------------
    // S2: error and row read
    // ------------------------------------------------------------------------

    // Only the bits above the rounding point are kept
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [22:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [12:0] error_wide;
    wire        [11:0] error;

    assign difference = {{2{s2_sample[7]}}, s2_sample, 13'd0} - {s2_ideal[21], s2_ideal};
    assign error_wide = difference[22:10];
    assign error      = (error_wide > 13'sd2047)  ? 12'h7FF :
                        (error_wide < -13'sd2048) ? 12'h800 :
                                                    error_wide[11:0];

    reg [11:0] s3_error;
    reg [3:0]  s3_cond;
    reg [2:0]  s3_target_negative;
    reg [99:0] s3_row;

    always @(posedge s3_clk) begin
        if (reset)
            s3_error <= 12'd0;
        else
            s3_error <= error;
    end

    // sgn(e) * a(k-i) is negative when exactly one of them is
    always @(posedge s3_clk) begin
        s3_cond            <= s2_cond;
        s3_target_negative <= {3{error_wide[12]}} ^ ~s2_prev_bits;
        s3_row             <= row_data;
    end

    assign error_now = s3_error;

    // ------------------------------------------------------------------------
    // S3: predictor products in carry-save form
    // ------------------------------------------------------------------------

    // acc = e*2^18 - (p1*e1 + p2*e2 + p3*e3) - bias*2^8 + 2^19, with every
    // product negated through its Booth digits
    localparam ROWS = 22;

    wire [32:0] tree_row [0:ROWS-1];
    wire [59:0] product_taps;
    wire [35:0] product_errors;
    wire [17:0] booth_negative;

    assign product_taps   = s3_row[59:0];
    assign product_errors = {error_prev3, error_prev2, error_prev1};

    genvar i;
    genvar m;
    generate
        for (i = 0; i < 3; i = i + 1) begin : product
            wire [19:0] multiplicand;
            wire [12:0] multiplier;

            assign multiplicand = product_taps[20*i +: 20];
            assign multiplier   = {product_errors[12*i +: 12], 1'b0};

            for (m = 0; m < 6; m = m + 1) begin : digit
                wire        one;
                wire        two;
                wire        negative;
                wire [20:0] magnitude;
                wire [20:0] row_bits;
                wire [32:0] placed;

                assign one       = multiplier[2*m+1] ^ multiplier[2*m];
                assign two       = (multiplier[2*m+2] & ~multiplier[2*m+1] & ~multiplier[2*m])
                                 | (~multiplier[2*m+2] & multiplier[2*m+1] & multiplier[2*m]);
                assign negative  = ~multiplier[2*m+2];
                assign magnitude = one ? {multiplicand[19], multiplicand} :
                                   two ? {multiplicand, 1'b0} :
                                         21'd0;
                assign row_bits  = magnitude ^ {21{negative}};
                assign booth_negative[6*i+m] = negative;

                // The previous digit's +1 sits in the free bits below this row
                if (m == 0) begin : first
                    assign placed = {12'd0, ~row_bits[20], row_bits[19:0]};
                end else begin : next
                    assign placed = ({12'd0, ~row_bits[20], row_bits[19:0]} << (2 * m))
                                  | ({32'd0, booth_negative[6*i+m-1]} << (2 * m - 2));
                end

                assign tree_row[6*i+m] = placed;
            end
        end
    endgenerate

    assign tree_row[18] = {3'd0, ~s3_error[11], s3_error[10:0], 7'd0, booth_negative[5], 10'd0};
    assign tree_row[19] = {5'd0, s3_row[79], ~s3_row[78:60], 8'd0};
    assign tree_row[20] = TREE_CONSTANT | {22'd0, booth_negative[11], 10'd0};
    assign tree_row[21] = {22'd0, booth_negative[17], 10'd0};

    // Wallace reduction of rows of 33 bits, three rows to two at each level
    function integer level_rows;
        input integer level;
        integer k;
        integer n;
        begin
            n = ROWS;
            for (k = 0; k < level; k = k + 1)
                n = n - n / 3;
            level_rows = n;
        end
    endfunction

    function integer level_base;
        input integer level;
        integer k;
        integer total;
        begin
            total = 0;
            for (k = 0; k < level; k = k + 1)
                total = total + level_rows(k);
            level_base = total;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer n;
        integer levels;
        begin
            n = rows;
            levels = 0;
            while (n > 2) begin
                n = n - n / 3;
                levels = levels + 1;
            end
            level_count = levels;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam NODES  = level_base(LEVELS) + 2;

    wire [32:0] node [0:NODES-1];

    genvar l;
    genvar c;
    generate
        for (c = 0; c < ROWS; c = c + 1) begin : leaf
            assign node[c] = tree_row[c];
        end

        for (l = 0; l < LEVELS; l = l + 1) begin : level
            localparam IN_BASE  = level_base(l);
            localparam OUT_BASE = level_base(l + 1);
            localparam IN_ROWS  = level_rows(l);
            localparam GROUPS   = IN_ROWS / 3;

            for (c = 0; c < GROUPS; c = c + 1) begin : adder
                wire [32:0] a;
                wire [32:0] b;
                wire [32:0] d;
                wire [31:0] majority;

                assign a = node[IN_BASE+3*c];
                assign b = node[IN_BASE+3*c+1];
                assign d = node[IN_BASE+3*c+2];
                assign majority = (a[31:0] & b[31:0]) | (a[31:0] & d[31:0]) | (b[31:0] & d[31:0]);
                assign node[OUT_BASE+2*c]   = a ^ b ^ d;
                assign node[OUT_BASE+2*c+1] = {majority, 1'b0};
            end

            for (c = 3 * GROUPS; c < IN_ROWS; c = c + 1) begin : pass
                assign node[OUT_BASE+2*GROUPS+c-3*GROUPS] = node[IN_BASE+c];
            end
        end
    endgenerate

    // The carry row's four low bits are always zero, so the sum row's four
    // low bits can never carry upward and are dropped
    reg [32:4] s4_sum;
    reg [32:4] s4_carry;
    reg [3:0]  s4_cond;
    reg [2:0]  s4_target_negative;
    reg [19:0] s4_mae;

    always @(posedge s4_clk) begin
        s4_sum             <= node[NODES-2][32:4];
        s4_carry           <= node[NODES-1][32:4];
        s4_cond            <= s3_cond;
        s4_target_negative <= s3_target_negative;
        s4_mae             <= s3_row[99:80];
    end

    // ------------------------------------------------------------------------
    // S4: carry-propagate sum
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:4] accumulator;
    /* verilator lint_on UNUSEDSIGNAL */

    assign accumulator = s4_sum + s4_carry;

    reg [12:0] s5_whitened;
    reg [3:0]  s5_cond;
    reg [2:0]  s5_target_negative;
    reg [19:0] s5_mae;

    always @(posedge s5_clk) begin
        s5_whitened        <= accumulator[32:20];
        s5_cond            <= s4_cond;
        s5_target_negative <= s4_target_negative;
        s5_mae             <= s4_mae;
    end

    // ------------------------------------------------------------------------
    // S5: whitened error and MAE difference
    // ------------------------------------------------------------------------

    wire signed [12:0] whitened_wide;
    wire        [9:0]  whitened;
    wire        [9:0]  whitened_magnitude;
    wire signed [22:0] mae_difference;
    wire        [21:0] mae_difference_magnitude;

    assign whitened_wide      = s5_whitened;
    assign whitened           = (whitened_wide > 13'sd511)  ? 10'h1FF :
                                (whitened_wide < -13'sd512) ? 10'h200 :
                                                              whitened_wide[9:0];
    assign whitened_magnitude = whitened[9] ? -whitened : whitened;

    assign mae_difference           = {1'b0, whitened_magnitude, 12'd0} - {{3{s5_mae[19]}}, s5_mae};
    assign mae_difference_magnitude = mae_difference[22] ? -mae_difference[21:0] : mae_difference[21:0];

    reg        s6_whitened_negative;
    reg        s6_difference_negative;
    reg [21:0] s6_difference;
    reg [3:0]  s6_cond;
    reg [2:0]  s6_target_negative;

    always @(posedge s6_clk) begin
        s6_whitened_negative   <= whitened[9];
        s6_difference_negative <= mae_difference[22];
        s6_difference          <= mae_difference_magnitude;
        s6_cond                <= s5_cond;
        s6_target_negative     <= s5_target_negative;
    end


    // ------------------------------------------------------------------------
    // History for the other lanes
    // ------------------------------------------------------------------------

    // The lanes above this one take its error magnitude in S6. Lane 3 has
    // none above it.
    generate
        if (LANE < 3) begin : forward
            reg [11:0] s4_magnitude;
            reg        s4_negative;
            reg [11:0] s5_magnitude;
            reg        s5_negative;
            reg [11:0] s6_magnitude;
            reg        s6_negative;

            always @(posedge s4_clk) begin
                s4_magnitude <= s3_error[11] ? -s3_error : s3_error;
                s4_negative  <= s3_error[11];
            end

            always @(posedge s5_clk) begin
                s5_magnitude <= s4_magnitude;
                s5_negative  <= s4_negative;
            end

            always @(posedge s6_clk) begin
                s6_magnitude <= s5_magnitude;
                s6_negative  <= s5_negative;
            end

            assign magnitude_now = s6_magnitude;
            assign negative_now  = s6_negative;
        end else begin : no_forward
            assign magnitude_now = 12'd0;
            assign negative_now  = 1'b0;
        end
    endgenerate

    // Lanes 1 to 3 keep the bit and the error of the last processed group,
    // which the lanes below them use across the group boundary. The history
    // is cleared by reset.
    generate
        if (LANE > 0) begin : history
            reg        s2_bit;
            reg [11:0] s3_error_last;
            reg [11:0] s4_magnitude_last;
            reg        s4_negative_last;
            reg [11:0] s5_magnitude_last;
            reg        s5_negative_last;
            reg [11:0] s6_magnitude_last;
            reg        s6_negative_last;

            always @(posedge s2_clk) begin
                if (reset)
                    s2_bit <= 1'b0;
                else
                    s2_bit <= bit_now;
            end

            always @(posedge s3_clk) begin
                if (reset)
                    s3_error_last <= 12'd0;
                else
                    s3_error_last <= s3_error;
            end

            always @(posedge s4_clk) begin
                s4_magnitude_last <= s3_error_last[11] ? -s3_error_last : s3_error_last;
                s4_negative_last  <= s3_error_last[11];
            end

            always @(posedge s5_clk) begin
                s5_magnitude_last <= s4_magnitude_last;
                s5_negative_last  <= s4_negative_last;
            end

            always @(posedge s6_clk) begin
                s6_magnitude_last <= s5_magnitude_last;
                s6_negative_last  <= s5_negative_last;
            end

            assign bit_last       = s2_bit;
            assign error_last     = s3_error_last;
            assign magnitude_last = s6_magnitude_last;
            assign negative_last  = s6_negative_last;
        end else begin : no_history
            assign bit_last       = 1'b0;
            assign error_last     = 12'd0;
            assign magnitude_last = 12'd0;
            assign negative_last  = 1'b0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // S6: LMS deltas
    // ------------------------------------------------------------------------

    // R(m, mu) = (m + 2^(mu-1)) >> mu: shifting 2m right by mu leaves the
    // rounding bit in bit 0
    wire [35:0] tap_magnitudes;
    wire [2:0]  tap_negatives;
    wire [68:0] tap_deltas;

    assign tap_magnitudes = {magnitude_prev3, magnitude_prev2, magnitude_prev1};
    assign tap_negatives  = {negative_prev3, negative_prev2, negative_prev1};

    generate
        for (i = 0; i < 3; i = i + 1) begin : tap_step
            wire [22:0] shifted;
            wire [21:0] step;

            assign shifted = {tap_magnitudes[12*i +: 12], 11'd0} >> cfg_mu_tap;
            assign step    = shifted[22:1] + {21'd0, shifted[0]};
            assign tap_deltas[23*i +: 23] = (s6_whitened_negative ^ tap_negatives[i]) ? -{1'b0, step}
                                                                                      :  {1'b0, step};
        end
    endgenerate

    // mu_mae of at least 5 keeps the step within 17 bits
    wire [22:0] mae_shifted;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] mae_step;
    /* verilator lint_on UNUSEDSIGNAL */

    assign mae_shifted = {s6_difference, 1'b0} >> cfg_mu_mae;
    assign mae_step    = mae_shifted[22:1] + {21'd0, mae_shifted[0]};

    always @(posedge s7_clk) begin
        delta_cond            <= s6_cond;
        delta_tap             <= tap_deltas;
        delta_mae             <= s6_difference_negative ? -mae_step[17:0] : mae_step[17:0];
        delta_bias_negative   <= s6_whitened_negative;
        delta_target_negative <= s6_target_negative;
    end

endmodule
