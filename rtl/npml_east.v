// ============================================================================
// npml_east.v
// Update bus slots and output registers
// ============================================================================

module npml_east #(
    parameter CONDITIONS = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         row_update,
    input  wire [3:0]   write_slots,
    input  wire [15:0]  write_cond,
    input  wire         maint_write,
    input  wire [3:0]   maint_write_row,
    input  wire         refresh_step,
    input  wire [1:0]   refresh_group,

    output wire [15:0]  east_read_row,
    input  wire [219:0] east_read_data,
    input  wire [32:0]  target_high,

    output reg  [3:0]   upd_valid,
    output wire [15:0]  upd_cond,
    output wire [119:0] upd_tap,
    output wire [39:0]  upd_bias,
    output wire [39:0]  upd_mae,
    output reg  [29:0]  upd_target
);

    // Stage of the east reads and the update bus registers
    /* verilator lint_off UNUSEDPARAM */
    localparam EAST_STAGE = 9;
    /* verilator lint_on UNUSEDPARAM */

    // sat10((v + 2^9) >>> 10) of a 20-bit v, given v[19:9]. Only the top of
    // the positive range saturates. The east read ports and the target carry
    // just these eleven bits of each field.
    function [9:0] round10;
        input [10:0] value;
        reg   [10:0] sum;
        begin
            sum = {value[10], value[10:1]} + {10'd0, value[0]};
            if (sum[10:9] == 2'b01)
                round10 = 10'h1FF;
            else
                round10 = sum[9:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    // LMS writes, maintenance writes and refresh steps never meet at one edge
    reg  [3:0]  slot_valid;
    reg  [15:0] slot_cond;
    wire [3:0]  slot_valid_next;
    wire [15:0] slot_cond_next;
    wire        slot_clk;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : source
            wire [3:0] refresh_row;

            assign refresh_row = {refresh_group, s[1:0]};

            if (s == 0) begin : maintenance
                assign slot_valid_next[s] = (row_update & write_slots[s])
                                          | maint_write
                                          | (refresh_step & ({28'd0, refresh_row} < CONDITIONS));
                assign slot_cond_next[4*s +: 4] = refresh_step ? refresh_row :
                                                  maint_write  ? maint_write_row :
                                                                 write_cond[4*s +: 4];
            end else begin : update
                assign slot_valid_next[s] = (row_update & write_slots[s])
                                          | (refresh_step & ({28'd0, refresh_row} < CONDITIONS));
                assign slot_cond_next[4*s +: 4] = refresh_step ? refresh_row : write_cond[4*s +: 4];
            end
        end
    endgenerate

    npml_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (row_update | maint_write | refresh_step),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clk)
    );

    always @(posedge clk) begin
        if (reset)
            slot_valid <= 4'd0;
        else
            slot_valid <= slot_valid_next;
    end

    always @(posedge slot_clk) begin
        if (reset)
            slot_cond <= 16'd0;
        else
            slot_cond <= slot_cond_next;
    end

    assign east_read_row = slot_cond;

    // ------------------------------------------------------------------------
    // Update bus registers
    // ------------------------------------------------------------------------

    // A slot's registers load a valid row and clear once after it, so an
    // invalid slot always shows zero
    always @(posedge clk) begin
        if (reset)
            upd_valid <= 4'd0;
        else
            upd_valid <= slot_valid;
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            wire [54:0] row;
            wire        gated_clk;
            reg  [3:0]  cond;
            reg  [29:0] taps;
            reg  [9:0]  bias;
            reg  [9:0]  mae;

            assign row = east_read_data[55*s +: 55];

            npml_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_valid[s] | upd_valid[s]),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (reset || !slot_valid[s]) begin
                    cond <= 4'd0;
                    taps <= 30'd0;
                    bias <= 10'd0;
                    mae  <= 10'd0;
                end else begin
                    cond <= slot_cond[4*s +: 4];
                    taps <= {round10(row[32:22]), round10(row[21:11]), round10(row[10:0])};
                    bias <= round10(row[43:33]);
                    mae  <= round10(row[54:44]);
                end
            end

            assign upd_cond[4*s +: 4]   = cond;
            assign upd_tap[30*s +: 30]  = taps;
            assign upd_bias[10*s +: 10] = bias;
            assign upd_mae[10*s +: 10]  = mae;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            upd_target <= 30'd0;
        else
            upd_target <= {round10(target_high[32:22]), round10(target_high[21:11]), round10(target_high[10:0])};
    end

endmodule
