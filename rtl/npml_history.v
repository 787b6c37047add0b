// ============================================================================
// npml_history.v
// Sample history buffer, pairs decisions with samples
// ============================================================================

module npml_history (
    input  wire        clk,
    input  wire        reset,

    input  wire        smp_valid,
    input  wire [31:0] smp_data,
    input  wire        dec_valid,
    input  wire [3:0]  dec_bits,
    input  wire [7:0]  cfg_delay,

    output reg         group_valid,
    output reg  [3:0]  group_bits,
    output reg  [31:0] group_samples,
    output reg         event_align
);

    // Valid bit k holds smp_valid of k + 1 edges back, as far as the pairing looks
    localparam DELAY_MAX  = 250;
    localparam VALID_BITS = DELAY_MAX - 2;

    reg  [7:0]            slot;
    reg  [7:0]            age;
    reg  [VALID_BITS-1:0] valid_line;
    reg                   sample_valid;
    reg  [31:0]           sample_data;
    wire [255:0]          valid_padded;
    reg  [7:0]            read_slot;
    reg                   read_enable;
    reg                   read_primed;
    reg                   pair_valid;
    reg                   pair_primed;
    reg                   read_half;
    wire [63:0]           read_data;

    // ------------------------------------------------------------------------
    // Slot count and sample valid line
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            slot         <= 8'd0;
            age          <= 8'd0;
            valid_line   <= {VALID_BITS{1'b0}};
            sample_valid <= 1'b0;
            sample_data  <= 32'd0;
        end else begin
            slot         <= slot + 8'd1;
            age          <= (age == 8'hFF) ? age : age + 8'd1;
            valid_line   <= {valid_line[VALID_BITS-2:0], smp_valid};
            sample_valid <= smp_valid;
            sample_data  <= smp_data;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------

    // The group taken at edge n is written at edge n+1 into slot n+1. For a
    // decision at edge t, slot t-D+1 is looked up at edge t-2 and read at t-1.
    assign valid_padded = {{(256 - VALID_BITS){1'b0}}, valid_line};

    always @(posedge clk) begin
        if (reset) begin
            read_slot   <= 8'd0;
            read_enable <= 1'b0;
            read_primed <= 1'b0;
        end else begin
            read_slot   <= slot + 8'd3 - cfg_delay;
            read_enable <= valid_padded[cfg_delay - 8'd3];
            read_primed <= (age >= cfg_delay - 8'd2);
        end
    end

    npml_history_ram u_ram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_slot[7:1]),
        .read_data     (read_data),
        .write_enable  (sample_valid),
        .write_address (slot[7:1]),
        .write_data    ({sample_data, sample_data}),
        .write_mask    ({{32{slot[0]}}, {32{!slot[0]}}})
    );

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------

    // Drops in the first D edges after reset are not alignment errors
    always @(posedge clk) begin
        if (reset) begin
            pair_valid  <= 1'b0;
            pair_primed <= 1'b0;
            read_half   <= 1'b0;
        end else begin
            pair_valid  <= read_enable;
            pair_primed <= read_primed;
            read_half   <= read_slot[0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            group_valid   <= 1'b0;
            group_bits    <= 4'd0;
            group_samples <= 32'd0;
            event_align   <= 1'b0;
        end else begin
            group_valid   <= dec_valid & pair_valid;
            group_bits    <= dec_bits;
            group_samples <= pair_valid ? (read_half ? read_data[63:32] : read_data[31:0]) : 32'd0;
            event_align   <= dec_valid & !pair_valid & pair_primed;
        end
    end

endmodule
