// ============================================================================
// npml_reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module npml_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset
);

    reg [STAGES-1:0] stage;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in)
            stage <= {STAGES{1'b0}};
        else
            stage <= {stage[STAGES-2:0], 1'b1};
    end

    // Test mode takes the reset from the port
    assign reset = test_mode ? !reset_n_in : !stage[STAGES-1];

endmodule
