// ============================================================================
// npml_apb.v
// APB3 slave and request side of the core handshake
// ============================================================================

module npml_apb #(
    parameter CONDITIONS = 16
) (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        apb_psel,
    // Transfers start on psel, and paddr[1:0] is ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output wire        irq,

    output reg         apb_request,
    output reg  [9:0]  apb_address,
    output reg         apb_write,
    output reg  [31:0] apb_wdata,
    input  wire        apb_ack,
    input  wire [31:0] apb_rdata,
    input  wire        apb_slverr,
    input  wire        irq_level,
    input  wire        core_ready
);

    localparam [31:0] ID_VALUE = {16'h4E50, 8'h01, CONDITIONS[7:0]};

    wire preset;
    wire core_in_reset;
    wire core_ready_seen;
    reg  watch_delay;
    wire ack_seen;
    wire id_access;
    reg  [1:0] ack_delay;

    // ------------------------------------------------------------------------
    // Resets and synchronizers
    // ------------------------------------------------------------------------

    npml_reset_sync #(
        .STAGES (2)
    ) u_preset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset      (preset)
    );

    // Core reset as seen from pclk, asserted asynchronously so that a pulse of any width is caught
    npml_reset_sync #(
        .STAGES (2)
    ) u_core_reset_watch (
        .clk        (pclk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_in_reset)
    );

    // The core reports when it has seen the request low after its reset.
    // Until then a transfer waits, because the core would ignore its request.
    // The watch is also held one edge, so that the ready flag of a core that
    // is still in reset has arrived when the watch falls.
    npml_sync #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (pclk),
        .reset (preset),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    // Resets high so that no request is raised before the real acknowledge has been seen low
    always @(posedge pclk) begin
        watch_delay <= core_in_reset;
    end

    npml_sync #(
        .STAGES      (3),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (pclk),
        .reset (preset),
        .d     (apb_ack),
        .q     (ack_seen)
    );

    npml_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk   (pclk),
        .reset (preset),
        .d     (irq_level),
        .q     (irq)
    );

    // ------------------------------------------------------------------------
    // Completion delay
    // ------------------------------------------------------------------------

    // The core reset watch reports two pclk edges late, so a transfer ends two
    // edges after its acknowledge is seen. A core reset that came before the
    // acknowledge then still ends the transfer in error.
    always @(posedge pclk) begin
        if (preset)
            ack_delay <= 2'b00;
        else
            ack_delay <= {ack_delay[0], ack_seen & apb_request};
    end

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    assign id_access = (apb_paddr[11:2] == 10'd0);

    always @(posedge pclk) begin
        if (preset) begin
            apb_request <= 1'b0;
            apb_address <= 10'd0;
            apb_write   <= 1'b0;
            apb_wdata   <= 32'd0;
            apb_prdata  <= 32'd0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else if (apb_pready) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else if (apb_request) begin
            if (core_in_reset) begin
                apb_request <= 1'b0;
                apb_prdata  <= 32'd0;
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
            end else if (ack_delay[1]) begin
                apb_request <= 1'b0;
                apb_prdata  <= apb_rdata;
                apb_pready  <= 1'b1;
                apb_pslverr <= apb_slverr;
            end
        end else if (apb_psel) begin
            if (id_access) begin
                apb_prdata  <= apb_pwrite ? 32'd0 : ID_VALUE;
                apb_pready  <= 1'b1;
                apb_pslverr <= apb_pwrite;
            end else if (core_in_reset) begin
                apb_prdata  <= 32'd0;
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
            end else if (!ack_seen && core_ready_seen && !watch_delay) begin
                apb_request <= 1'b1;
                apb_address <= apb_paddr[11:2];
                apb_write   <= apb_pwrite;
                apb_wdata   <= apb_pwdata;
            end
        end
    end

endmodule
