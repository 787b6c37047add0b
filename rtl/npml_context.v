// ============================================================================
// npml_context.v
// Context store and coefficient maintenance sequencer
// ============================================================================

module npml_context #(
    parameter CONDITIONS = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         request_row_write,
    input  wire [2:0]   request_target_write,
    input  wire         request_command,
    input  wire [3:0]   request_row,
    input  wire [4:0]   request_fields,
    input  wire [19:0]  request_value,
    input  wire [1:0]   request_op,
    input  wire [4:0]   request_context,

    output wire [3:0]   maint_read_row,
    input  wire [99:0]  maint_read_data,
    input  wire [59:0]  target,

    output wire         maint_write,
    output wire [3:0]   maint_write_row,
    output wire [4:0]   maint_write_fields,
    output wire [99:0]  maint_write_data,
    output wire [2:0]   target_write,
    output wire [59:0]  target_write_data,
    output wire         refresh_step,
    output wire [1:0]   refresh_group,
    output wire         adapt_hold,
    output reg          command_busy,
    output wire         command_done
);

    localparam [1:0] OP_LOAD    = 2'd1;
    localparam [1:0] OP_SAVE    = 2'd2;
    localparam [1:0] OP_REFRESH = 2'd3;

    // Rows, words of two rows, and refresh groups of four rows
    localparam [4:0] ROWS   = CONDITIONS[4:0];
    localparam [4:0] WORDS  = (ROWS + 5'd1) >> 1;
    localparam [4:0] GROUPS = (ROWS + 5'd3) >> 2;

    localparam [4:0] LOAD_LAST    = ROWS;
    localparam [4:0] SAVE_LAST    = 2 * WORDS - 5'd1;
    localparam [4:0] REFRESH_LAST = GROUPS - 5'd1;

    wire         context_clk;
    reg  [1:0]   op;
    reg  [4:0]   context_id;
    reg  [4:0]   step;
    reg  [35:0]  staging;
    wire         loading;
    wire         saving;
    wire         refreshing;
    wire         last_step;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    npml_clock_gate u_gate (
        .clk         (clk),
        .enable      (command_busy | request_command),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (context_clk)
    );

    assign loading    = command_busy & (op == OP_LOAD);
    assign saving     = command_busy & (op == OP_SAVE);
    assign refreshing = command_busy & (op == OP_REFRESH);

    assign last_step = (loading & (step == LOAD_LAST))
                     | (saving & (step == SAVE_LAST))
                     | (refreshing & (step == REFRESH_LAST));

    assign command_done = last_step;

    always @(posedge context_clk) begin
        if (reset) begin
            command_busy <= 1'b0;
            op           <= 2'd0;
            context_id   <= 5'd0;
            step         <= 5'd0;
        end else if (request_command) begin
            command_busy <= 1'b1;
            op           <= request_op;
            context_id   <= request_context;
            step         <= 5'd0;
        end else begin
            command_busy <= !last_step;
            step         <= step + 5'd1;
        end
    end

    // Holds bits 99:64 of the row read in the previous cycle, which share
    // SRAM 1 with the next row
    always @(posedge context_clk) begin
        if (reset)
            staging <= 36'd0;
        else
            staging <= maint_read_data[99:64];
    end

    // ------------------------------------------------------------------------
    // Context SRAMs
    // ------------------------------------------------------------------------

    wire [3:0]   ram_enable;
    wire [7:0]   ram_address;
    wire [255:0] ram_write_data;
    // The spare bits of a word are not loaded
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] ram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         load_read;
    wire [99:0]  odd_row;
    wire [39:0]  word_target;

    // A load reads word w in step 2w. A save writes SRAM 0 in step 2w and the others in step 2w+1.
    assign load_read   = loading & !step[0] & (step < 2 * WORDS);
    assign ram_enable  = {{3{load_read | (saving & step[0])}}, load_read | (saving & !step[0])};
    assign ram_address = {context_id, step[3:1]};

    assign odd_row     = (step < ROWS) ? maint_read_data : 100'd0;
    assign word_target = (step[4:1] == 4'd0) ? target[39:0] : ((step[4:1] == 4'd1) ? {20'd0, target[59:40]} : 40'd0);

    assign ram_write_data = {16'd0, word_target, odd_row, staging, maint_read_data[63:0]};

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_ram
            npml_context_ram u_ram (
                .clk        (context_clk),
                .enable     (ram_enable[m]),
                .write      (saving),
                .address    (ram_address),
                .write_data (ram_write_data[64*m +: 64]),
                .read_data  (ram_read_data[64*m +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Maintenance port
    // ------------------------------------------------------------------------

    wire        load_write;
    wire [3:0]  load_row;
    wire [99:0] load_data;
    wire [19:0] load_target;
    wire [2:0]  load_target_write;

    // Row r of a load is on the SRAM outputs in step r+1
    assign load_write        = loading & (step != 5'd0);
    assign load_row          = step[3:0] - 4'd1;
    assign load_data         = load_row[0] ? ram_read_data[199:100] : ram_read_data[99:0];
    assign load_target       = load_row[0] ? ram_read_data[239:220] : ram_read_data[219:200];
    assign load_target_write = {3{load_write}} & {load_row == 4'd2, load_row == 4'd1, load_row == 4'd0};

    assign maint_read_row     = saving ? step[3:0] : request_row;
    assign maint_write        = request_row_write | load_write;
    assign maint_write_row    = loading ? load_row : request_row;
    assign maint_write_fields = loading ? 5'h1F : request_fields;
    assign maint_write_data   = loading ? load_data : {5{request_value}};
    assign target_write       = request_target_write | load_target_write;
    assign target_write_data  = {3{loading ? load_target : request_value}};
    assign refresh_step       = refreshing;
    assign refresh_group      = step[1:0];
    assign adapt_hold         = command_busy | request_row_write | (|request_target_write);

endmodule
