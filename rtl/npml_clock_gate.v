// ============================================================================
// npml_clock_gate.v
// Integrated clock gate, held open during reset
// ============================================================================

module npml_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    input  wire reset,
    output wire gated_clk
);

    wire gate_enable;

    // Open while reset is asserted so that every register takes its reset value
    assign gate_enable = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
