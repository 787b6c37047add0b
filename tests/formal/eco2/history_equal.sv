// ============================================================================
// history_equal.sv
// History buffer of release 1.2 against that of 1.1.1
// ============================================================================

module history_equal (
    input  wire        reset_in,
    input  wire        scan_en_in,
    input  wire        smp_valid_in,
    input  wire [31:0] smp_data_in,
    input  wire        dec_valid_in,
    input  wire [3:0]  dec_bits_in,
    input  wire [7:0]  cfg_delay_in
);

    // ------------------------------------------------------------------------
    // Clock and inputs
    // ------------------------------------------------------------------------

    wire clk;

    formal_clock u_clock (
        .clk (clk)
    );

    // Inputs change just after a rising edge. The delay register only takes
    // legal values.
    reg        reset;
    reg        scan_en;
    reg        smp_valid;
    reg [31:0] smp_data;
    reg        dec_valid;
    reg [3:0]  dec_bits;
    reg [7:0]  cfg_delay;

    always @(posedge clk) begin
        reset     <= reset_in;
        scan_en   <= scan_en_in;
        smp_valid <= smp_valid_in;
        smp_data  <= smp_data_in;
        dec_valid <= dec_valid_in;
        dec_bits  <= dec_bits_in;
        cfg_delay <= cfg_delay_in;
    end

    always @(*) begin
        assume (cfg_delay >= 8'd4 && cfg_delay <= 8'd250);
    end

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    wire        gold_group_valid,   gate_group_valid;
    wire [3:0]  gold_group_bits,    gate_group_bits;
    wire [31:0] gold_group_samples, gate_group_samples;
    wire        gold_event_align,   gate_event_align;

    npml_history_old gold (
        .clk           (clk),
        .reset         (reset),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .dec_valid     (dec_valid),
        .dec_bits      (dec_bits),
        .cfg_delay     (cfg_delay),
        .group_valid   (gold_group_valid),
        .group_bits    (gold_group_bits),
        .group_samples (gold_group_samples),
        .event_align   (gold_event_align)
    );

    npml_history gate (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .dec_valid     (dec_valid),
        .dec_bits      (dec_bits),
        .cfg_delay     (cfg_delay),
        .group_valid   (gate_group_valid),
        .group_bits    (gate_group_bits),
        .group_samples (gate_group_samples),
        .event_align   (gate_event_align)
    );

    // ------------------------------------------------------------------------
    // Corresponding state
    // ------------------------------------------------------------------------

    // The gated registers match wherever they are used: the samples with
    // their valid, the read slot with its read, the half with its pair.
    wire [127:0] same_word;

    genvar w;
    generate
        for (w = 0; w < 128; w = w + 1) begin : word
            assign same_word[w] = gold.u_ram.u_macro.memory[w] == gate.u_ram.u_macro.memory[w];
        end
    endgenerate

    wire same_state = gold.slot == gate.slot
                   && gold.age == gate.age
                   && gold.valid_line == gate.valid_line
                   && gold.sample_valid == gate.sample_valid
                   && (!gold.sample_valid || gold.sample_data == gate.sample_data)
                   && gold.read_enable == gate.read_enable
                   && gold.read_primed == gate.read_primed
                   && (!gold.read_enable || gold.read_slot == gate.read_slot)
                   && gold.pair_valid == gate.pair_valid
                   && gold.pair_primed == gate.pair_primed
                   && (!gold.pair_valid || gold.read_half == gate.read_half)
                   && gold.read_data == gate.read_data
                   && gold.group_valid == gate.group_valid
                   && gold.group_bits == gate.group_bits
                   && gold.group_samples == gate.group_samples
                   && gold.event_align == gate.event_align
                   && (&same_word);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Any common start, reset or not
    always @(*) begin
        if (!started)
            assume (same_state);
    end

    // ------------------------------------------------------------------------
    // Ports and strengthening
    // ------------------------------------------------------------------------

    always @(*) begin
        assert (gold_group_valid   == gate_group_valid);
        assert (gold_group_bits    == gate_group_bits);
        assert (gold_group_samples == gate_group_samples);
        assert (gold_event_align   == gate_event_align);
        assert (same_state);
    end

endmodule
