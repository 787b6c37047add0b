// ============================================================================
// formal_clock.v
// Free-running clock of the formal runs
// ============================================================================

// Read with the plain Verilog reader, which knows the global clock.
module formal_clock (
    output reg clk
);

    (* gclk *) wire global_clock;

    initial clk = 1'b0;

    always @(posedge global_clock)
        clk <= !clk;

endmodule
