// ============================================================================
// npml_regs.v
// Configuration, status and counters in the core domain
// ============================================================================

module npml_regs #(
    parameter CONDITIONS = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         apb_request,
    input  wire [9:0]   apb_address,
    input  wire         apb_write,
    input  wire [31:0]  apb_wdata,
    output reg          apb_ack,
    output reg  [31:0]  apb_rdata,
    output reg          apb_slverr,
    output reg          irq_level,
    output wire         request_ready,

    output reg          cfg_adapt_en,
    output reg          cfg_tap_en,
    output reg          cfg_bias_en,
    output reg          cfg_mae_en,
    output reg          cfg_target_en,
    output reg  [4:0]   cfg_mu_tap,
    output reg  [4:0]   cfg_mu_bias,
    output reg  [4:0]   cfg_mu_mae,
    output reg  [4:0]   cfg_mu_target,
    output wire [63:0]  cfg_map,
    output reg  [7:0]   cfg_delay,

    input  wire         event_align,
    input  wire         event_adapt,
    input  wire         event_saturate,
    input  wire [99:0]  maint_read_data,
    input  wire [59:0]  target,
    input  wire         command_busy,
    input  wire         command_done,

    output wire         request_row_write,
    output wire [2:0]   request_target_write,
    output wire         request_command,
    output wire [3:0]   request_row,
    output wire [4:0]   request_fields,
    output wire [19:0]  request_value,
    output wire [1:0]   request_op,
    output wire [4:0]   request_context
);

    // ------------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------------

    localparam [9:0] ADDR_CTRL        = 10'h001;
    localparam [9:0] ADDR_DELAY       = 10'h002;
    localparam [9:0] ADDR_STEP        = 10'h003;
    localparam [9:0] ADDR_MAP0        = 10'h004;
    localparam [9:0] ADDR_MAP1        = 10'h005;
    localparam [9:0] ADDR_TARGET1     = 10'h006;
    localparam [9:0] ADDR_TARGET2     = 10'h007;
    localparam [9:0] ADDR_TARGET3     = 10'h008;
    localparam [9:0] ADDR_STATUS      = 10'h009;
    localparam [9:0] ADDR_IRQ_EN      = 10'h00A;
    localparam [9:0] ADDR_CMD         = 10'h00B;
    localparam [9:0] ADDR_ALIGN_COUNT = 10'h00C;
    localparam [9:0] ADDR_ADAPT_COUNT = 10'h00D;

    localparam [7:0] DELAY_MIN  = 8'd4;
    localparam [7:0] DELAY_MAX  = 8'd250;
    localparam [4:0] TAP_MAX    = 5'd21;
    localparam [4:0] BIAS_MAX   = 5'd18;
    localparam [4:0] MAE_MIN    = 5'd5;
    localparam [4:0] MAE_MAX    = 5'd12;
    localparam [4:0] TARGET_MAX = 5'd18;
    localparam [4:0] ROW_COUNT  = CONDITIONS[4:0];

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------

    function [63:0] map_reset;
        input integer conditions;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                map_reset[4*i +: 4] = (conditions == 16) ? i[3:0] : i[4:1];
        end
    endfunction

    localparam [63:0] MAP_RESET = map_reset(CONDITIONS);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire request_seen;
    reg  request_low_seen;
    reg  ack_pending;
    wire access;

    // Resets high so that a request left over from before a core reset is never taken
    npml_sync #(
        .STAGES      (3),
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (apb_request),
        .q     (request_seen)
    );

    assign access = request_seen & request_low_seen & !apb_ack & !ack_pending;

    assign request_ready = request_low_seen;

    // ------------------------------------------------------------------------
    // Address decode and write checks
    // ------------------------------------------------------------------------

    wire       is_ctrl;
    wire       is_delay;
    wire       is_step;
    wire       is_map0;
    wire       is_map1;
    wire [2:0] is_target;
    wire       is_status;
    wire       is_irq_en;
    wire       is_cmd;
    wire       is_align_count;
    wire       is_adapt_count;
    wire       is_row;
    wire [2:0] row_field;
    wire       row_valid;
    wire       mapped;

    assign is_ctrl        = (apb_address == ADDR_CTRL);
    assign is_delay       = (apb_address == ADDR_DELAY);
    assign is_step        = (apb_address == ADDR_STEP);
    assign is_map0        = (apb_address == ADDR_MAP0);
    assign is_map1        = (apb_address == ADDR_MAP1);
    assign is_target[0]   = (apb_address == ADDR_TARGET1);
    assign is_target[1]   = (apb_address == ADDR_TARGET2);
    assign is_target[2]   = (apb_address == ADDR_TARGET3);
    assign is_status      = (apb_address == ADDR_STATUS);
    assign is_irq_en      = (apb_address == ADDR_IRQ_EN);
    assign is_cmd         = (apb_address == ADDR_CMD);
    assign is_align_count = (apb_address == ADDR_ALIGN_COUNT);
    assign is_adapt_count = (apb_address == ADDR_ADAPT_COUNT);

    // Rows occupy byte addresses 0x100 to 0x2FF, 32 bytes each
    assign is_row      = (apb_address[9:8] == 2'b00) & (apb_address[7] ^ apb_address[6]);
    assign request_row = {apb_address[7], apb_address[5:3]};
    assign row_field   = apb_address[2:0];
    assign row_valid   = is_row & ({1'b0, request_row} < ROW_COUNT) & (row_field <= 3'd4);

    assign mapped = is_ctrl | is_delay | is_step | is_map0 | is_map1 | (|is_target) | is_status
                  | is_irq_en | is_cmd | is_align_count | is_adapt_count | row_valid;

    wire delay_ok;
    wire step_ok;
    wire map_ok;
    wire mae_ok;
    wire write_ok;
    wire read_ok;
    wire locked;
    integer entry;
    reg  entries_ok;

    always @(*) begin
        entries_ok = 1'b1;
        for (entry = 0; entry < 8; entry = entry + 1)
            if ({1'b0, apb_wdata[4*entry +: 4]} >= ROW_COUNT)
                entries_ok = 1'b0;
    end

    assign locked   = cfg_adapt_en | command_busy;
    assign delay_ok = !cfg_adapt_en & (apb_wdata[7:0] >= DELAY_MIN) & (apb_wdata[7:0] <= DELAY_MAX);
    assign step_ok  = (apb_wdata[4:0] <= TAP_MAX) & (apb_wdata[12:8] <= BIAS_MAX)
                    & (apb_wdata[20:16] >= MAE_MIN) & (apb_wdata[20:16] <= MAE_MAX)
                    & (apb_wdata[28:24] <= TARGET_MAX);
    assign map_ok   = !cfg_adapt_en & entries_ok;
    assign mae_ok   = (row_field != 3'd4) | !apb_wdata[19];

    assign write_ok = is_ctrl | is_status | is_irq_en | is_align_count | is_adapt_count
                    | (is_delay & delay_ok)
                    | (is_step & step_ok)
                    | ((is_map0 | is_map1) & map_ok)
                    | ((|is_target) & !locked)
                    | (is_cmd & !locked)
                    | (row_valid & !locked & mae_ok);

    assign read_ok = mapped & !(row_valid & command_busy);

    // ------------------------------------------------------------------------
    // Accepted writes
    // ------------------------------------------------------------------------

    wire write_access;
    wire ctrl_write;
    wire delay_write;
    wire step_write;
    wire map0_write;
    wire map1_write;
    wire status_write;
    wire irq_en_write;
    wire align_count_write;
    wire adapt_count_write;

    // Registers that take every write skip the checks
    assign write_access      = access & apb_write & write_ok;
    assign ctrl_write        = access & apb_write & is_ctrl;
    assign delay_write       = write_access & is_delay;
    assign step_write        = write_access & is_step;
    assign map0_write        = write_access & is_map0;
    assign map1_write        = write_access & is_map1;
    assign status_write      = access & apb_write & is_status;
    assign irq_en_write      = access & apb_write & is_irq_en;
    assign align_count_write = access & apb_write & is_align_count;
    assign adapt_count_write = access & apb_write & is_adapt_count;

    assign request_row_write    = write_access & is_row;
    assign request_target_write = {3{write_access}} & is_target;
    assign request_command      = write_access & is_cmd & (apb_wdata[1:0] != 2'd0);
    assign request_fields       = 5'b00001 << row_field;
    assign request_value        = apb_wdata[19:0];
    assign request_op           = apb_wdata[1:0];
    assign request_context      = apb_wdata[12:8];

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    wire ctrl_clk;
    wire delay_clk;
    wire step_clk;
    wire map0_clk;
    wire map1_clk;
    wire irq_en_clk;
    reg  [2:0] irq_en;
    reg  [31:0] map_low;
    reg  [31:0] map_high;

    assign cfg_map = {map_high, map_low};

    npml_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (ctrl_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (reset) begin
            cfg_adapt_en  <= 1'b0;
            cfg_tap_en    <= 1'b1;
            cfg_bias_en   <= 1'b1;
            cfg_mae_en    <= 1'b1;
            cfg_target_en <= 1'b1;
        end else begin
            cfg_adapt_en  <= apb_wdata[0];
            cfg_tap_en    <= apb_wdata[1];
            cfg_bias_en   <= apb_wdata[2];
            cfg_mae_en    <= apb_wdata[3];
            cfg_target_en <= apb_wdata[4];
        end
    end

    npml_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (delay_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (delay_clk)
    );

    always @(posedge delay_clk) begin
        if (reset)
            cfg_delay <= 8'd16;
        else
            cfg_delay <= apb_wdata[7:0];
    end

    npml_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (reset) begin
            cfg_mu_tap    <= 5'd12;
            cfg_mu_bias   <= 5'd14;
            cfg_mu_mae    <= 5'd10;
            cfg_mu_target <= 5'd16;
        end else begin
            cfg_mu_tap    <= apb_wdata[4:0];
            cfg_mu_bias   <= apb_wdata[12:8];
            cfg_mu_mae    <= apb_wdata[20:16];
            cfg_mu_target <= apb_wdata[28:24];
        end
    end

    npml_clock_gate u_map0_gate (
        .clk         (clk),
        .enable      (map0_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (map0_clk)
    );

    always @(posedge map0_clk) begin
        if (reset)
            map_low <= MAP_RESET[31:0];
        else
            map_low <= apb_wdata;
    end

    npml_clock_gate u_map1_gate (
        .clk         (clk),
        .enable      (map1_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (map1_clk)
    );

    always @(posedge map1_clk) begin
        if (reset)
            map_high <= MAP_RESET[63:32];
        else
            map_high <= apb_wdata;
    end

    npml_clock_gate u_irq_en_gate (
        .clk         (clk),
        .enable      (irq_en_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (irq_en_clk)
    );

    always @(posedge irq_en_clk) begin
        if (reset)
            irq_en <= 3'd0;
        else
            irq_en <= apb_wdata[2:0];
    end

    // ------------------------------------------------------------------------
    // Status and interrupt
    // ------------------------------------------------------------------------

    reg  [2:0] status;
    wire [2:0] status_set;
    wire [2:0] status_clear;
    wire [2:0] status_next;
    wire [2:0] irq_en_next;

    assign status_set   = {command_done, event_saturate, event_align};
    assign status_clear = {3{status_write}} & apb_wdata[2:0];
    assign status_next  = (status & ~status_clear) | status_set;
    assign irq_en_next  = irq_en_write ? apb_wdata[2:0] : irq_en;

    // The level follows the next state, so a clearing write lowers it at its own edge
    always @(posedge clk) begin
        if (reset) begin
            status    <= 3'd0;
            irq_level <= 1'b0;
        end else begin
            status    <= status_next;
            irq_level <= |(status_next & irq_en_next);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [15:0] align_count;
    reg [29:0] adapt_count;

    always @(posedge clk) begin
        if (reset || align_count_write)
            align_count <= 16'd0;
        else if (event_align && align_count != 16'hFFFF)
            align_count <= align_count + 16'd1;
    end

    // Counts groups, read as samples
    always @(posedge clk) begin
        if (reset || adapt_count_write)
            adapt_count <= 30'd0;
        else if (event_adapt)
            adapt_count <= adapt_count + 30'd1;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] read_value;
    wire [19:0] row_value;
    wire [19:0] target_value;

    wire [159:0] row_padded;

    assign row_padded   = {60'd0, maint_read_data};
    assign row_value    = row_padded[20*row_field +: 20];
    assign target_value = is_target[2] ? target[59:40] : (is_target[1] ? target[39:20] : target[19:0]);

    always @(*) begin
        read_value = 32'd0;
        if (is_ctrl)
            read_value = {27'd0, cfg_target_en, cfg_mae_en, cfg_bias_en, cfg_tap_en, cfg_adapt_en};
        if (is_delay)
            read_value = {24'd0, cfg_delay};
        if (is_step)
            read_value = {3'd0, cfg_mu_target, 3'd0, cfg_mu_mae, 3'd0, cfg_mu_bias, 3'd0, cfg_mu_tap};
        if (is_map0)
            read_value = cfg_map[31:0];
        if (is_map1)
            read_value = cfg_map[63:32];
        if (|is_target)
            read_value = {{12{target_value[19]}}, target_value};
        if (is_status)
            read_value = {23'd0, command_busy, 5'd0, status};
        if (is_irq_en)
            read_value = {29'd0, irq_en};
        if (is_align_count)
            read_value = {16'd0, align_count};
        if (is_adapt_count)
            read_value = {adapt_count, 2'b00};
        if (row_valid)
            read_value = {{12{row_value[19] & (row_field != 3'd4)}}, row_value};
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // A clearing status write acknowledges one cycle late, after the level has fallen
    always @(posedge clk) begin
        if (reset) begin
            request_low_seen <= 1'b0;
            ack_pending      <= 1'b0;
            apb_ack          <= 1'b0;
            apb_rdata        <= 32'd0;
            apb_slverr       <= 1'b0;
        end else begin
            if (!request_seen)
                request_low_seen <= 1'b1;

            ack_pending <= status_write;

            if (access) begin
                apb_ack    <= !status_write;
                apb_rdata  <= apb_write ? 32'd0 : (read_ok ? read_value : 32'd0);
                apb_slverr <= apb_write ? !write_ok : !read_ok;
            end else if (ack_pending) begin
                apb_ack <= 1'b1;
            end else if (!request_seen) begin
                apb_ack <= 1'b0;
            end
        end
    end

endmodule
