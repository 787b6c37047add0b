// ============================================================================
// rows_equal.sv
// One coefficient row of release 1.2 against that of 1.1.1
// ============================================================================

`ifndef ROW
`define ROW 0
`endif

// A row and its saturation flag take only the row itself, the write ports
// and the maintenance port, so each row is proved on its own and back_equal
// assumes them all
module rows_equal (
    input  wire         reset_in,
    input  wire         adapt_en_in,
    input  wire         tap_en_in,
    input  wire         bias_en_in,
    input  wire         mae_en_in,
    input  wire         target_en_in,
    input  wire         adapt_hold_in,
    input  wire         write_valid_in,
    input  wire [562:0] write_ports_in,
    input  wire [562:0] write_other_in,
    input  wire [1:0]   target_saturate_in,
    input  wire [15:0]  lane_read_row_in,
    input  wire [31:0]  east_read_row_in,
    input  wire [3:0]   maint_read_row_in,
    input  wire         maint_write_in,
    input  wire [3:0]   maint_write_row_in,
    input  wire [4:0]   maint_write_fields_in,
    input  wire [99:0]  maint_write_data_in
);

    localparam ROW = `ROW;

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
    reg [1:0]   target_saturate;
    reg [15:0]  lane_read_row;
    reg [31:0]  east_read_row;
    reg [3:0]   maint_read_row;
    reg         maint_write;
    reg [3:0]   maint_write_row;
    reg [4:0]   maint_write_fields;
    reg [99:0]  maint_write_data;

    always @(posedge clk) begin
        reset              <= reset_in;
        adapt_en           <= adapt_en_in;
        tap_en             <= tap_en_in;
        bias_en            <= bias_en_in;
        mae_en             <= mae_en_in;
        target_en          <= target_en_in;
        adapt_hold         <= adapt_hold_in;
        write_valid        <= write_valid_in;
        write_ports        <= write_ports_in;
        write_other        <= write_other_in;
        target_saturate    <= target_saturate_in;
        lane_read_row      <= lane_read_row_in;
        east_read_row      <= east_read_row_in;
        maint_read_row     <= maint_read_row_in;
        maint_write        <= maint_write_in;
        maint_write_row    <= maint_write_row_in;
        maint_write_fields <= maint_write_fields_in;
        maint_write_data   <= maint_write_data_in;
    end

    // Write ports as in back_equal. The target flag and the east rows come
    // from each design's own target and update bus, so they are free apart.
    wire         write_used = write_valid && adapt_en;
    wire [562:0] gate_ports = write_used ? write_ports : write_other;

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : copy
            wire [562:0] ports = side ? gate_ports : write_ports;
            wire         row_update;
            wire         target_update;
            wire         event_adapt;
            wire         event_saturate;
            wire [399:0] lane_read_data;
            wire [219:0] east_read_data;
            wire [99:0]  maint_read_data;
        end
    endgenerate

    npml_coef_file_old gold (
        .clk (clk), .reset (reset), .scan_en (1'b0), .cfg_adapt_en (adapt_en), .cfg_tap_en (tap_en),
        .cfg_bias_en (bias_en), .cfg_mae_en (mae_en), .cfg_target_en (target_en), .adapt_hold (adapt_hold),
        .write_valid (write_valid), .write_rows (copy[0].ports[83:20]), .write_tap (copy[0].ports[335:84]),
        .write_bias (copy[0].ports[419:336]), .write_mae (copy[0].ports[499:420]),
        .target_saturate (target_saturate[0]), .row_update (copy[0].row_update),
        .target_update (copy[0].target_update), .event_adapt (copy[0].event_adapt),
        .event_saturate (copy[0].event_saturate), .lane_read_row (lane_read_row),
        .lane_read_data (copy[0].lane_read_data), .east_read_row (east_read_row[15:0]),
        .east_read_data (copy[0].east_read_data), .maint_read_row (maint_read_row),
        .maint_read_data (copy[0].maint_read_data), .maint_write (maint_write),
        .maint_write_row (maint_write_row), .maint_write_fields (maint_write_fields),
        .maint_write_data (maint_write_data)
    );

    npml_coef_file gate (
        .clk (clk), .reset (reset), .scan_en (1'b0), .cfg_adapt_en (adapt_en), .cfg_tap_en (tap_en),
        .cfg_bias_en (bias_en), .cfg_mae_en (mae_en), .cfg_target_en (target_en), .adapt_hold (adapt_hold),
        .write_valid (write_valid), .write_rows (copy[1].ports[83:20]), .write_tap (copy[1].ports[335:84]),
        .write_bias (copy[1].ports[419:336]), .write_mae (copy[1].ports[499:420]),
        .target_saturate (target_saturate[1]), .row_update (copy[1].row_update),
        .target_update (copy[1].target_update), .event_adapt (copy[1].event_adapt),
        .event_saturate (copy[1].event_saturate), .lane_read_row (lane_read_row),
        .lane_read_data (copy[1].lane_read_data), .east_read_row (east_read_row[31:16]),
        .east_read_data (copy[1].east_read_data), .maint_read_row (maint_read_row),
        .maint_read_data (copy[1].maint_read_data), .maint_write (maint_write),
        .maint_write_row (maint_write_row), .maint_write_fields (maint_write_fields),
        .maint_write_data (maint_write_data)
    );

    // ------------------------------------------------------------------------
    // Row
    // ------------------------------------------------------------------------

    // The saturation flag of the row is gated in 1.2, and is only ever set
    // at the edge after a write
    wire same_row = gold.row[ROW].field[0].value == gate.row[ROW].field[0].value
                 && gold.row[ROW].field[1].value == gate.row[ROW].field[1].value
                 && gold.row[ROW].field[2].value == gate.row[ROW].field[2].value
                 && gold.row[ROW].field[3].value == gate.row[ROW].field[3].value
                 && gold.row[ROW].mae_value == gate.row[ROW].mae_value
                 && gold.row_saturated[ROW] == gate.row_saturated[ROW]
                 && gold.update_written == gate.update_written
                 && (gold.update_written || !gold.row_saturated[ROW]);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Any common start
    always @(*) begin
        if (!started)
            assume (same_row);
        assert (same_row);
    end

endmodule
