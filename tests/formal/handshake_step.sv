// ============================================================================
// handshake_step.sv
// One-bit delay by a step of the global clock
// ============================================================================

// Read with the plain Verilog reader, which knows the global clock
module handshake_step (
    input  wire d,
    output reg  q
);

    (* gclk *) wire global_clock;

    initial q = 1'b0;

    always @(posedge global_clock)
        q <= d;

endmodule

// Same, with the first value left open, as for the phase of a clock
module handshake_free_step (
    input  wire d,
    output reg  q
);

    (* gclk *) wire global_clock;

    always @(posedge global_clock)
        q <= d;

endmodule
