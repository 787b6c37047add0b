// ============================================================================
// npml_sync.v
// Multi-stage synchronizer for one level signal
// ============================================================================

module npml_sync #(
    parameter STAGES      = 3,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        if (reset)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
