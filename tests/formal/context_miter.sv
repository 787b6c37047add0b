// ============================================================================
// context_miter.sv
// Context store against its mutant from a reset state
// ============================================================================

module context_miter (
    input  wire        reset_in,
    input  wire        scan_en_in,
    input  wire        request_row_write_in,
    input  wire [2:0]  request_target_write_in,
    input  wire        request_command_in,
    input  wire [3:0]  request_row_in,
    input  wire [4:0]  request_fields_in,
    input  wire [19:0] request_value_in,
    input  wire [1:0]  request_op_in,
    input  wire [4:0]  request_context_in,
    input  wire [99:0] maint_read_data_in,
    input  wire [59:0] target_in
);

    localparam [1:0] OP_LOAD = 2'd1;

    // ------------------------------------------------------------------------
    // Clock and inputs
    // ------------------------------------------------------------------------

    wire clk;

    formal_clock u_clock (
        .clk (clk)
    );

    // Inputs change just after a rising edge
    reg        reset;
    reg        scan_en;
    reg        request_row_write;
    reg [2:0]  request_target_write;
    reg        request_command;
    reg [3:0]  request_row;
    reg [4:0]  request_fields;
    reg [19:0] request_value;
    reg [1:0]  request_op;
    reg [4:0]  request_context;
    reg [99:0] maint_read_data;
    reg [59:0] target;

    always @(posedge clk) begin
        reset                <= reset_in;
        scan_en              <= scan_en_in;
        request_row_write    <= request_row_write_in;
        request_target_write <= request_target_write_in;
        request_command      <= request_command_in;
        request_row          <= request_row_in;
        request_fields       <= request_fields_in;
        request_value        <= request_value_in;
        request_op           <= request_op_in;
        request_context      <= request_context_in;
        maint_read_data      <= maint_read_data_in;
        target               <= target_in;
    end

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    wire [3:0]  gold_maint_read_row,     gate_maint_read_row;
    wire        gold_maint_write,        gate_maint_write;
    wire [3:0]  gold_maint_write_row,    gate_maint_write_row;
    wire [4:0]  gold_maint_write_fields, gate_maint_write_fields;
    wire [99:0] gold_maint_write_data,   gate_maint_write_data;
    wire [2:0]  gold_target_write,       gate_target_write;
    wire [59:0] gold_target_write_data,  gate_target_write_data;
    wire        gold_refresh_step,       gate_refresh_step;
    wire [1:0]  gold_refresh_group,      gate_refresh_group;
    wire        gold_adapt_hold,         gate_adapt_hold;
    wire        gold_command_busy,       gate_command_busy;
    wire        gold_command_done,       gate_command_done;

    npml_context gold (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .request_row_write    (request_row_write),
        .request_target_write (request_target_write),
        .request_command      (request_command),
        .request_row          (request_row),
        .request_fields       (request_fields),
        .request_value        (request_value),
        .request_op           (request_op),
        .request_context      (request_context),
        .maint_read_row       (gold_maint_read_row),
        .maint_read_data      (maint_read_data),
        .target               (target),
        .maint_write          (gold_maint_write),
        .maint_write_row      (gold_maint_write_row),
        .maint_write_fields   (gold_maint_write_fields),
        .maint_write_data     (gold_maint_write_data),
        .target_write         (gold_target_write),
        .target_write_data    (gold_target_write_data),
        .refresh_step         (gold_refresh_step),
        .refresh_group        (gold_refresh_group),
        .adapt_hold           (gold_adapt_hold),
        .command_busy         (gold_command_busy),
        .command_done         (gold_command_done)
    );

    npml_context_mutant gate (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .request_row_write    (request_row_write),
        .request_target_write (request_target_write),
        .request_command      (request_command),
        .request_row          (request_row),
        .request_fields       (request_fields),
        .request_value        (request_value),
        .request_op           (request_op),
        .request_context      (request_context),
        .maint_read_row       (gate_maint_read_row),
        .maint_read_data      (maint_read_data),
        .target               (target),
        .maint_write          (gate_maint_write),
        .maint_write_row      (gate_maint_write_row),
        .maint_write_fields   (gate_maint_write_fields),
        .maint_write_data     (gate_maint_write_data),
        .target_write         (gate_target_write),
        .target_write_data    (gate_target_write_data),
        .refresh_step         (gate_refresh_step),
        .refresh_group        (gate_refresh_group),
        .adapt_hold           (gate_adapt_hold),
        .command_busy         (gate_command_busy),
        .command_done         (gate_command_done)
    );

    // ------------------------------------------------------------------------
    // Shared SRAMs
    // ------------------------------------------------------------------------

    // Each SRAM is one macro model that the original writes and reads. The
    // mutant reads the same array into read registers of its own, which is
    // exact while its write pins equal those of the original.
    wire [3:0]  gold_ram_clk;
    wire [3:0]  gate_ram_clk;
    wire [3:0]  same_writes;
    wire [3:0]  same_read;
    wire [3:0]  fresh_read;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : ram
            wire        gold_enable  = gold.ram_enable[m];
            wire        gold_write   = gold.saving;
            wire [7:0]  gold_address = gold.ram_address;
            wire [63:0] gold_data    = gold.ram_write_data[64*m +: 64];
            wire        gate_enable  = gate.ram_enable[m];
            wire        gate_write   = gate.saving;
            wire [7:0]  gate_address = gate.ram_address;
            wire [63:0] gate_data    = gate.ram_write_data[64*m +: 64];
            wire [63:0] gold_read;
            reg  [63:0] gate_read;

            assign gold_ram_clk[m] = gold.context_clk;
            assign gate_ram_clk[m] = gate.context_clk;

            fakeram_256x64 u_macro (
                .clk     (gold_ram_clk[m]),
                .ce_in   (gold_enable),
                .we_in   (gold_write),
                .addr_in (gold_address),
                .wd_in   (gold_data),
                .rd_out  (gold_read)
            );

            always @(posedge gate_ram_clk[m]) begin
                if (gate_enable && !gate_write)
                    gate_read <= u_macro.memory[gate_address];
            end

            always @(*) begin
                assume (gold.ram_read_data[64*m +: 64] == gold_read);
                assume (gate.ram_read_data[64*m +: 64] == gate_read);
            end

            assign same_writes[m] = (gold_enable && gold_write) == (gate_enable && gate_write)
                                 && (!(gold_enable && gold_write)
                                     || (gold_address == gate_address && gold_data == gate_data));
            assign same_read[m]   = gold_read == gate_read;
            assign fresh_read[m]  = gold_read == u_macro.memory[{gold.context_id, gold.step[3:1]}];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reset state
    // ------------------------------------------------------------------------

    // Both designs start as a reset leaves them, with the same SRAM contents
    // and read registers. Only the array and the read registers keep a value
    // that the reset does not set.
    wire reset_state = !gold.command_busy && gold.op == 2'd0 && gold.context_id == 5'd0
                    && gold.step == 5'd0 && gold.staging == 36'd0;

    wire same_sequencer = gold.command_busy == gate.command_busy
                       && gold.op == gate.op
                       && gold.context_id == gate.context_id
                       && gold.step == gate.step
                       && gold.staging == gate.staging;

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started) begin
            assume (reset_state);
            assume (same_sequencer);
            assume (&same_read);
            assume (gold.u_gate.u_icg.open == gate.u_gate.u_icg.open);
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always @(*) begin
        assert (gold_maint_read_row     == gate_maint_read_row);
        assert (gold_maint_write        == gate_maint_write);
        assert (gold_maint_write_row    == gate_maint_write_row);
        assert (gold_maint_write_fields == gate_maint_write_fields);
        assert (gold_maint_write_data   == gate_maint_write_data);
        assert (gold_target_write       == gate_target_write);
        assert (gold_target_write_data  == gate_target_write_data);
        assert (gold_refresh_step       == gate_refresh_step);
        assert (gold_refresh_group      == gate_refresh_group);
        assert (gold_adapt_hold         == gate_adapt_hold);
        assert (gold_command_busy       == gate_command_busy);
        assert (gold_command_done       == gate_command_done);
    end

    // ------------------------------------------------------------------------
    // Strengthening for the induction
    // ------------------------------------------------------------------------

    // On an odd step of a load the read registers still hold the word of the
    // step before, which is the one that the mutant reads again. An idle
    // sequencer can only hold a load one past its last step.
    wire gold_loading = gold.command_busy && gold.op == OP_LOAD;

    always @(*) begin
        assert (same_sequencer);
        assert (&same_writes);
        assert (&same_read);
        assert (!(gold_loading && gold.step[0] && gold.step < 5'd16) || &fresh_read);
        assert (gold.command_busy || gold.op != OP_LOAD || gold.step == 5'd17);
    end

    // ------------------------------------------------------------------------
    // Reach
    // ------------------------------------------------------------------------

    // A cover run shows that the assumptions leave whole loads and saves,
    // with the reads that only the mutant makes.
    always @(*) begin
        cover (gold_loading && gold.step == 5'd15 && gold_maint_write);
        cover (gold_loading && gold_command_done);
        cover (gold.saving && gold.step[0] && gold.ram_enable[3]);
    end

endmodule
