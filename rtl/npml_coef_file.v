// ============================================================================
// npml_coef_file.v
// Condition-indexed coefficient rows with saturating updates
// ============================================================================

module npml_coef_file #(
    parameter CONDITIONS = 16
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_en,

    input  wire                    cfg_adapt_en,
    input  wire                    cfg_tap_en,
    input  wire                    cfg_bias_en,
    input  wire                    cfg_mae_en,
    input  wire                    cfg_target_en,
    input  wire                    adapt_hold,

    input  wire                    write_valid,
    input  wire [4*CONDITIONS-1:0] write_rows,
    input  wire [4*63-1:0]         write_tap,
    input  wire [4*21-1:0]         write_bias,
    input  wire [4*20-1:0]         write_mae,
    input  wire                    target_saturate,
    output wire                    row_update,
    output wire                    target_update,
    output reg                     event_adapt,
    output reg                     event_saturate,

    input  wire [15:0]             lane_read_row,
    output wire [399:0]            lane_read_data,
    input  wire [15:0]             east_read_row,
    output wire [219:0]            east_read_data,

    input  wire [3:0]              maint_read_row,
    output wire [99:0]             maint_read_data,
    input  wire                    maint_write,
    input  wire [3:0]              maint_write_row,
    input  wire [4:0]              maint_write_fields,
    input  wire [99:0]             maint_write_data
);

    // Stage numbers of the row reads and writes
    /* verilator lint_off UNUSEDPARAM */
    localparam READ_ROW_STAGE = 2;
    localparam WRITE_STAGE    = 8;
    localparam EAST_STAGE     = 9;
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------
    // Write qualification
    // ------------------------------------------------------------------------

    wire       adapt_allowed;
    wire [4:0] field_update;

    assign adapt_allowed = write_valid & cfg_adapt_en & ~adapt_hold;
    assign row_update    = adapt_allowed & (cfg_tap_en | cfg_bias_en | cfg_mae_en);
    assign target_update = adapt_allowed & cfg_target_en;
    assign field_update  = {cfg_mae_en, cfg_bias_en, {3{cfg_tap_en}}} & {5{adapt_allowed}};

    // ------------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------------

    wire [99:0]            row_value [0:15];
    wire [54:0]            row_high [0:15];
    wire [CONDITIONS-1:0]  row_saturate;

    genvar r;
    genvar f;
    genvar s;
    generate
        for (r = 0; r < CONDITIONS; r = r + 1) begin : row
            wire [3:0] port_hit;
            wire       maint_hit;
            wire [4:0] field_saturate;

            for (s = 0; s < 4; s = s + 1) begin : port
                assign port_hit[s] = write_rows[s*CONDITIONS+r];
            end

            assign maint_hit = maint_write & (maint_write_row == r);

            // Taps and bias
            for (f = 0; f < 4; f = f + 1) begin : field
                wire [20:0] delta;
                wire [21:0] sum;
                wire        over_high;
                wire        over_low;
                wire [19:0] clipped;
                wire        enable;
                wire        gated_clk;
                reg  [19:0] value;

                if (f < 3) begin : tap_delta
                    assign delta = (write_tap[21*f +: 21]       & {21{port_hit[0]}})
                                 | (write_tap[63+21*f +: 21]    & {21{port_hit[1]}})
                                 | (write_tap[126+21*f +: 21]   & {21{port_hit[2]}})
                                 | (write_tap[189+21*f +: 21]   & {21{port_hit[3]}});
                end else begin : bias_delta
                    assign delta = (write_bias[20:0]  & {21{port_hit[0]}})
                                 | (write_bias[41:21] & {21{port_hit[1]}})
                                 | (write_bias[62:42] & {21{port_hit[2]}})
                                 | (write_bias[83:63] & {21{port_hit[3]}});
                end

                assign sum       = {{2{value[19]}}, value} + {delta[20], delta};
                assign over_high = ~sum[21] & (sum[20] | sum[19]);
                assign over_low  =  sum[21] & ~(sum[20] & sum[19]);
                assign clipped   = over_high ? 20'h7FFFF :
                                   over_low  ? 20'h80000 :
                                               sum[19:0];

                assign enable = (field_update[f] & (|port_hit))
                              | (maint_hit & maint_write_fields[f]);
                assign field_saturate[f] = field_update[f] & (|port_hit) & (over_high | over_low);

                npml_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (enable),
                    .test_enable (scan_en),
                    .reset       (reset),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    if (reset)
                        value <= 20'd0;
                    else if (maint_hit)
                        value <= maint_write_data[20*f +: 20];
                    else
                        value <= clipped;
                end
            end

            // Mean absolute error, clipped to 0 .. 2^19-1
            wire [19:0] mae_delta;
            wire [20:0] mae_sum;
            wire        mae_over_high;
            wire        mae_over_low;
            wire [19:0] mae_clipped;
            wire        mae_enable;
            wire        mae_gated_clk;
            reg  [19:0] mae_value;

            assign mae_delta = (write_mae[19:0]  & {20{port_hit[0]}})
                             | (write_mae[39:20] & {20{port_hit[1]}})
                             | (write_mae[59:40] & {20{port_hit[2]}})
                             | (write_mae[79:60] & {20{port_hit[3]}});

            assign mae_sum       = {mae_value[19], mae_value} + {mae_delta[19], mae_delta};
            assign mae_over_low  = mae_sum[20];
            assign mae_over_high = ~mae_sum[20] & mae_sum[19];
            assign mae_clipped   = mae_over_high ? 20'h7FFFF :
                                   mae_over_low  ? 20'h00000 :
                                                   mae_sum[19:0];

            assign mae_enable = (field_update[4] & (|port_hit))
                              | (maint_hit & maint_write_fields[4]);
            assign field_saturate[4] = field_update[4] & (|port_hit) & (mae_over_high | mae_over_low);

            npml_clock_gate u_mae_gate (
                .clk         (clk),
                .enable      (mae_enable),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (mae_gated_clk)
            );

            always @(posedge mae_gated_clk) begin
                if (reset)
                    mae_value <= 20'd0;
                else if (maint_hit)
                    mae_value <= maint_write_data[99:80];
                else
                    mae_value <= mae_clipped;
            end

            assign row_value[r] = {mae_value, field[3].value, field[2].value, field[1].value, field[0].value};

            // The update bus rounds to 10 bits, so the east ports read bits 19:9
            assign row_high[r] = {mae_value[19:9], field[3].value[19:9], field[2].value[19:9],
                                  field[1].value[19:9], field[0].value[19:9]};
            assign row_saturate[r] = |field_saturate;
        end

        // Missing rows read as zero
        for (r = CONDITIONS; r < 16; r = r + 1) begin : absent
            assign row_value[r] = 100'd0;
            assign row_high[r]  = 55'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    generate
        for (s = 0; s < 4; s = s + 1) begin : read
            assign lane_read_data[100*s +: 100] = row_value[lane_read_row[4*s +: 4]];
            assign east_read_data[55*s +: 55] = row_high[east_read_row[4*s +: 4]];
        end
    endgenerate

    assign maint_read_data = row_value[maint_read_row];

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------

    // The saturation flags are registered per row before they are combined, to
    // keep the wide OR off the row update path. Both events follow the write by
    // one further edge.
    reg                  update_written;
    reg [CONDITIONS-1:0] row_saturated;
    reg                  target_saturated;

    always @(posedge clk) begin
        if (reset) begin
            update_written   <= 1'b0;
            row_saturated    <= {CONDITIONS{1'b0}};
            target_saturated <= 1'b0;
            event_adapt      <= 1'b0;
            event_saturate   <= 1'b0;
        end else begin
            update_written   <= row_update | target_update;
            row_saturated    <= row_saturate;
            target_saturated <= target_update & target_saturate;
            event_adapt      <= update_written;
            event_saturate   <= (|row_saturated) | target_saturated;
        end
    end

endmodule
