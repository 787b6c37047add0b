// ============================================================================
// context_equal.sv
// Context store of release 1.2 against that of 1.1.1
// ============================================================================

module context_equal (
    input  wire         clk_toggle,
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
    input  wire [99:0]  maint_read_data,
    input  wire [59:0]  target,
    input  wire [255:0] fetched
);

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    // Inputs are free at every step and the clock toggles at will
    wire clk;

    handshake_free_step u_clock (
        .d (clk ^ clk_toggle),
        .q (clk)
    );

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    localparam OUT = 4 + 1 + 4 + 5 + 100 + 3 + 60 + 1 + 2 + 1 + 1 + 1;

    wire [OUT-1:0] gold_out;
    wire [OUT-1:0] gate_out;

    npml_context_old gold (
        .clk (clk), .reset (reset), .scan_en (scan_en),
        .request_row_write (request_row_write), .request_target_write (request_target_write),
        .request_command (request_command), .request_row (request_row), .request_fields (request_fields),
        .request_value (request_value), .request_op (request_op), .request_context (request_context),
        .maint_read_row (gold_out[3:0]), .maint_read_data (maint_read_data), .target (target),
        .maint_write (gold_out[4]), .maint_write_row (gold_out[8:5]), .maint_write_fields (gold_out[13:9]),
        .maint_write_data (gold_out[113:14]), .target_write (gold_out[116:114]),
        .target_write_data (gold_out[176:117]), .refresh_step (gold_out[177]),
        .refresh_group (gold_out[179:178]), .adapt_hold (gold_out[180]),
        .command_busy (gold_out[181]), .command_done (gold_out[182])
    );

    npml_context gate (
        .clk (clk), .reset (reset), .scan_en (scan_en),
        .request_row_write (request_row_write), .request_target_write (request_target_write),
        .request_command (request_command), .request_row (request_row), .request_fields (request_fields),
        .request_value (request_value), .request_op (request_op), .request_context (request_context),
        .maint_read_row (gate_out[3:0]), .maint_read_data (maint_read_data), .target (target),
        .maint_write (gate_out[4]), .maint_write_row (gate_out[8:5]), .maint_write_fields (gate_out[13:9]),
        .maint_write_data (gate_out[113:14]), .target_write (gate_out[116:114]),
        .target_write_data (gate_out[176:117]), .refresh_step (gate_out[177]),
        .refresh_group (gate_out[179:178]), .adapt_hold (gate_out[180]),
        .command_busy (gate_out[181]), .command_done (gate_out[182])
    );

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------

    // Each macro pin is taken at its own clock, the wrapper clock in 1.1.1
    // and the gated one in 1.2. Both read registers load the same fetched
    // word, which is what one array gives while both designs make the same
    // accesses. An access flips a bit of its side and leaves its pins, so the
    // accesses are compared edge by edge.
    wire [3:0] same_port;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : port
            wire        gold_clk     = gold.g_ram[m].u_ram.clk;
            wire        gold_enable  = gold.g_ram[m].u_ram.enable;
            wire        gold_write   = gold.g_ram[m].u_ram.write;
            wire [7:0]  gold_address = gold.g_ram[m].u_ram.address;
            wire [63:0] gold_data    = gold.g_ram[m].u_ram.write_data;
            wire        gate_clk     = gate.g_ram[m].u_ram.ram_clk;
            wire        gate_enable  = gate.g_ram[m].u_ram.enable;
            wire        gate_write   = gate.g_ram[m].u_ram.write;
            wire [7:0]  gate_address = gate.g_ram[m].u_ram.address;
            wire [63:0] gate_data    = gate.g_ram[m].u_ram.write_data;

            reg        gold_accessed,       gate_accessed;
            reg        gold_access_write,   gate_access_write;
            reg [7:0]  gold_access_address, gate_access_address;
            reg [63:0] gold_access_data,    gate_access_data;
            reg [63:0] gold_read,           gate_read;

            always @(posedge gold_clk) begin
                if (gold_enable && !gold_write)
                    gold_read <= fetched[64*m +: 64];
                if (gold_enable) begin
                    gold_accessed       <= !gold_accessed;
                    gold_access_write   <= gold_write;
                    gold_access_address <= gold_address;
                    gold_access_data    <= gold_data;
                end
            end

            always @(posedge gate_clk) begin
                if (gate_enable && !gate_write)
                    gate_read <= fetched[64*m +: 64];
                if (gate_enable) begin
                    gate_accessed       <= !gate_accessed;
                    gate_access_write   <= gate_write;
                    gate_access_address <= gate_address;
                    gate_access_data    <= gate_data;
                end
            end

            always @(*) begin
                assume (gold.g_ram[m].u_ram.read_data == gold_read);
                assume (gate.g_ram[m].u_ram.read_data == gate_read);
            end

            assign same_port[m] = gold_accessed == gate_accessed
                               && gold_access_write == gate_access_write
                               && gold_access_address == gate_access_address
                               && (!gold_access_write || gold_access_data == gate_access_data)
                               && gold_read == gate_read;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Corresponding state
    // ------------------------------------------------------------------------

    wire same_state = gold.command_busy == gate.command_busy
                   && gold.op == gate.op
                   && gold.context_id == gate.context_id
                   && gold.step == gate.step
                   && gold.staging == gate.staging
                   && (&same_port);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Any common start, reset or not
    always @(*) begin
        if (!started)
            assume (same_state);
        assert (same_state);
        assert (gold_out == gate_out);
    end

endmodule
