// ============================================================================
// back_equal.sv
// Coefficient file, target and update bus of 1.2 against 1.1.1
// ============================================================================

module back_equal (
    input  wire         reset_in,
    input  wire         adapt_en_in,
    input  wire         tap_en_in,
    input  wire         bias_en_in,
    input  wire         mae_en_in,
    input  wire         target_en_in,
    input  wire         adapt_hold_in,
    input  wire         write_valid_in,
    input  wire [3:0]   write_slots_in,
    input  wire [15:0]  write_cond_in,
    input  wire [63:0]  write_rows_in,
    input  wire [251:0] write_tap_in,
    input  wire [83:0]  write_bias_in,
    input  wire [79:0]  write_mae_in,
    input  wire [62:0]  target_delta_in,
    input  wire [562:0] write_other_in,
    input  wire [15:0]  lane_read_row_in,
    input  wire [3:0]   maint_read_row_in,
    input  wire         maint_write_in,
    input  wire [3:0]   maint_write_row_in,
    input  wire [4:0]   maint_write_fields_in,
    input  wire [99:0]  maint_write_data_in,
    input  wire [2:0]   target_write_in,
    input  wire [59:0]  target_write_data_in,
    input  wire         refresh_step_in,
    input  wire [1:0]   refresh_group_in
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
    reg         adapt_en;
    reg         tap_en;
    reg         bias_en;
    reg         mae_en;
    reg         target_en;
    reg         adapt_hold;
    reg         write_valid;
    reg [562:0] write_ports;
    reg [562:0] write_other;
    reg [15:0]  lane_read_row;
    reg [3:0]   maint_read_row;
    reg         maint_write;
    reg [3:0]   maint_write_row;
    reg [4:0]   maint_write_fields;
    reg [99:0]  maint_write_data;
    reg [2:0]   target_write;
    reg [59:0]  target_write_data;
    reg         refresh_step;
    reg [1:0]   refresh_group;

    always @(posedge clk) begin
        reset              <= reset_in;
        adapt_en           <= adapt_en_in;
        tap_en             <= tap_en_in;
        bias_en            <= bias_en_in;
        mae_en             <= mae_en_in;
        target_en          <= target_en_in;
        adapt_hold         <= adapt_hold_in;
        write_valid        <= write_valid_in;
        write_ports        <= {target_delta_in, write_mae_in, write_bias_in, write_tap_in,
                               write_rows_in, write_cond_in, write_slots_in};
        write_other        <= write_other_in;
        lane_read_row      <= lane_read_row_in;
        maint_read_row     <= maint_read_row_in;
        maint_write        <= maint_write_in;
        maint_write_row    <= maint_write_row_in;
        maint_write_fields <= maint_write_fields_in;
        maint_write_data   <= maint_write_data_in;
        target_write       <= target_write_in;
        target_write_data  <= target_write_data_in;
        refresh_step       <= refresh_step_in;
        refresh_group      <= refresh_group_in;
    end

    // The merge write ports of 1.2 match those of 1.1.1 only for a group
    // that is used, as merge_equal proves, and take any value otherwise
    wire         write_used = write_valid && adapt_en;
    wire [562:0] gate_ports = write_used ? write_ports : write_other;

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : copy
            wire [562:0] ports = side ? gate_ports : write_ports;
            wire [3:0]   write_slots  = ports[3:0];
            wire [15:0]  write_cond   = ports[19:4];
            wire [63:0]  write_rows   = ports[83:20];
            wire [251:0] write_tap    = ports[335:84];
            wire [83:0]  write_bias   = ports[419:336];
            wire [79:0]  write_mae    = ports[499:420];
            wire [62:0]  target_delta = ports[562:500];
            wire         target_saturate;
            wire         row_update;
            wire         target_update;
            wire         event_adapt;
            wire         event_saturate;
            wire [399:0] lane_read_data;
            wire [15:0]  east_read_row;
            wire [219:0] east_read_data;
            wire [99:0]  maint_read_data;
            wire [59:0]  target;
            wire [3:0]   upd_valid;
            wire [15:0]  upd_cond;
            wire [119:0] upd_tap;
            wire [39:0]  upd_bias;
            wire [39:0]  upd_mae;
            wire [29:0]  upd_target;
        end
    endgenerate

    // Scan shift is left out, because in shift the flops form scan chains
    // and take none of these values. Every gate is then open in both.
    npml_coef_file_old gold_coef (
        .clk (clk), .reset (reset), .scan_en (1'b0), .cfg_adapt_en (adapt_en), .cfg_tap_en (tap_en),
        .cfg_bias_en (bias_en), .cfg_mae_en (mae_en), .cfg_target_en (target_en), .adapt_hold (adapt_hold),
        .write_valid (write_valid), .write_rows (copy[0].write_rows), .write_tap (copy[0].write_tap),
        .write_bias (copy[0].write_bias), .write_mae (copy[0].write_mae),
        .target_saturate (copy[0].target_saturate), .row_update (copy[0].row_update),
        .target_update (copy[0].target_update), .event_adapt (copy[0].event_adapt),
        .event_saturate (copy[0].event_saturate), .lane_read_row (lane_read_row),
        .lane_read_data (copy[0].lane_read_data), .east_read_row (copy[0].east_read_row),
        .east_read_data (copy[0].east_read_data), .maint_read_row (maint_read_row),
        .maint_read_data (copy[0].maint_read_data), .maint_write (maint_write),
        .maint_write_row (maint_write_row), .maint_write_fields (maint_write_fields),
        .maint_write_data (maint_write_data)
    );

    npml_coef_file gate_coef (
        .clk (clk), .reset (reset), .scan_en (1'b0), .cfg_adapt_en (adapt_en), .cfg_tap_en (tap_en),
        .cfg_bias_en (bias_en), .cfg_mae_en (mae_en), .cfg_target_en (target_en), .adapt_hold (adapt_hold),
        .write_valid (write_valid), .write_rows (copy[1].write_rows), .write_tap (copy[1].write_tap),
        .write_bias (copy[1].write_bias), .write_mae (copy[1].write_mae),
        .target_saturate (copy[1].target_saturate), .row_update (copy[1].row_update),
        .target_update (copy[1].target_update), .event_adapt (copy[1].event_adapt),
        .event_saturate (copy[1].event_saturate), .lane_read_row (lane_read_row),
        .lane_read_data (copy[1].lane_read_data), .east_read_row (copy[1].east_read_row),
        .east_read_data (copy[1].east_read_data), .maint_read_row (maint_read_row),
        .maint_read_data (copy[1].maint_read_data), .maint_write (maint_write),
        .maint_write_row (maint_write_row), .maint_write_fields (maint_write_fields),
        .maint_write_data (maint_write_data)
    );

    npml_target_old gold_target (
        .clk (clk), .reset (reset), .scan_en (1'b0), .target_update (copy[0].target_update),
        .target_delta (copy[0].target_delta), .target_write (target_write),
        .target_write_data (target_write_data), .target (copy[0].target),
        .target_saturate (copy[0].target_saturate)
    );

    npml_target gate_target (
        .clk (clk), .reset (reset), .scan_en (1'b0), .target_update (copy[1].target_update),
        .target_delta (copy[1].target_delta), .target_write (target_write),
        .target_write_data (target_write_data), .target (copy[1].target),
        .target_saturate (copy[1].target_saturate)
    );

    npml_east_old gold_east (
        .clk (clk), .reset (reset), .scan_en (1'b0), .row_update (copy[0].row_update),
        .write_slots (copy[0].write_slots), .write_cond (copy[0].write_cond), .maint_write (maint_write),
        .maint_write_row (maint_write_row), .refresh_step (refresh_step), .refresh_group (refresh_group),
        .east_read_row (copy[0].east_read_row), .east_read_data (copy[0].east_read_data),
        .target_high ({copy[0].target[59:49], copy[0].target[39:29], copy[0].target[19:9]}),
        .upd_valid (copy[0].upd_valid), .upd_cond (copy[0].upd_cond), .upd_tap (copy[0].upd_tap),
        .upd_bias (copy[0].upd_bias), .upd_mae (copy[0].upd_mae), .upd_target (copy[0].upd_target)
    );

    npml_east gate_east (
        .clk (clk), .reset (reset), .scan_en (1'b0), .row_update (copy[1].row_update),
        .write_slots (copy[1].write_slots), .write_cond (copy[1].write_cond), .maint_write (maint_write),
        .maint_write_row (maint_write_row), .refresh_step (refresh_step), .refresh_group (refresh_group),
        .east_read_row (copy[1].east_read_row), .east_read_data (copy[1].east_read_data),
        .target_high ({copy[1].target[59:49], copy[1].target[39:29], copy[1].target[19:9]}),
        .upd_valid (copy[1].upd_valid), .upd_cond (copy[1].upd_cond), .upd_tap (copy[1].upd_tap),
        .upd_bias (copy[1].upd_bias), .upd_mae (copy[1].upd_mae), .upd_target (copy[1].upd_target)
    );

    // ------------------------------------------------------------------------
    // Corresponding state
    // ------------------------------------------------------------------------

    // The rows and their saturation flags match as rows_equal proves, one
    // proof for each row. The target matches always, and a slot's condition
    // while the slot is valid. The target saturation flag is only ever set
    // at the edge after a write, which its gate relies on to clear it.
    wire [15:0] same_row;
    wire [3:0]  same_slot;

    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : row
            assign same_row[r] = gold_coef.row[r].field[0].value == gate_coef.row[r].field[0].value
                              && gold_coef.row[r].field[1].value == gate_coef.row[r].field[1].value
                              && gold_coef.row[r].field[2].value == gate_coef.row[r].field[2].value
                              && gold_coef.row[r].field[3].value == gate_coef.row[r].field[3].value
                              && gold_coef.row[r].mae_value == gate_coef.row[r].mae_value;
        end
        for (r = 0; r < 4; r = r + 1) begin : slot
            assign same_slot[r] = !gold_east.slot_valid[r]
                               || gold_east.slot_cond[4*r +: 4] == gate_east.slot_cond[4*r +: 4];
        end
    endgenerate

    wire same_rows = (&same_row)
                  && gold_coef.row_saturated == gate_coef.row_saturated
                  && gold_coef.update_written == gate_coef.update_written;

    wire same_state = gold_coef.target_saturated == gate_coef.target_saturated
                   && (gold_coef.update_written || !gold_coef.target_saturated)
                   && copy[0].event_adapt == copy[1].event_adapt
                   && copy[0].event_saturate == copy[1].event_saturate
                   && copy[0].target == copy[1].target
                   && gold_east.slot_valid == gate_east.slot_valid
                   && (&same_slot)
                   && copy[0].upd_valid == copy[1].upd_valid
                   && copy[0].upd_cond == copy[1].upd_cond
                   && copy[0].upd_tap == copy[1].upd_tap
                   && copy[0].upd_bias == copy[1].upd_bias
                   && copy[0].upd_mae == copy[1].upd_mae
                   && copy[0].upd_target == copy[1].upd_target;

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Any common start that keeps the relation above, reset or not
    always @(*) begin
        assume (same_rows);
        if (!started)
            assume (same_state);
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always @(*) begin
        assert (copy[0].lane_read_data  == copy[1].lane_read_data);
        assert (copy[0].maint_read_data == copy[1].maint_read_data);
        assert (copy[0].target          == copy[1].target);
        assert (copy[0].event_adapt     == copy[1].event_adapt);
        assert (copy[0].event_saturate  == copy[1].event_saturate);
        assert (copy[0].upd_valid       == copy[1].upd_valid);
        assert (copy[0].upd_cond        == copy[1].upd_cond);
        assert (copy[0].upd_tap         == copy[1].upd_tap);
        assert (copy[0].upd_bias        == copy[1].upd_bias);
        assert (copy[0].upd_mae         == copy[1].upd_mae);
        assert (copy[0].upd_target      == copy[1].upd_target);
        assert (same_state);
    end

endmodule
