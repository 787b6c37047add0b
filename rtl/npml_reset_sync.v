// ============================================================================
// npml_reset_sync.v
// Reset synchronizer, asynchronous catch and synchronous output
// ============================================================================

module npml_reset_sync #(
    parameter STAGES  = 2,
    parameter STRETCH = 0
) (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset
);

    reg [STAGES-1:0] stage;
    reg [1:0]        hold;
    wire             stretching;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in)
            stage <= {STAGES{1'b0}};
        else
            stage <= {stage[STAGES-2:0], 1'b1};
    end

    // The stages clear at once, so their output may change inside a setup
    // window. Two plain flops move the assertion onto a clock edge before any
    // register or clock gate sees it, to avoid a reset that only part of the
    // logic takes in its first cycle.
    always @(posedge clk) begin
        hold <= {hold[0], !stage[STAGES-1]};
    end

    // STRETCH holds the reset for that many more cycles after the port
    // releases, however short its pulse, so that another domain that watches
    // the same port sees the pulse while this one is still in reset.
    generate
        if (STRETCH > 0) begin : g_stretch
            reg [5:0] count;

            always @(posedge clk) begin
                if (hold[1])
                    count <= 6'd0;
                else if (count != STRETCH)
                    count <= count + 6'd1;
            end

            assign stretching = (count != STRETCH);
        end else begin : g_no_stretch
            assign stretching = 1'b0;
        end
    endgenerate

    wire stage_reset;
    wire port_reset;
    wire test_mode_n;

    assign stage_reset = hold[1] | stretching;

    // Test mode takes the reset from the port. The bypass is built from kit
    // cells because synthesis maps a plain mux here with a consensus term that
    // keeps the raw reset on the reset net even when test_mode is held at 0.
    INVx1_ASAP7_75t_R u_port_invert (
        .A (reset_n_in),
        .Y (port_reset)
    );

    INVx1_ASAP7_75t_R u_test_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (port_reset),
        .B1 (test_mode_n),
        .B2 (stage_reset),
        .Y  (reset)
    );

endmodule
