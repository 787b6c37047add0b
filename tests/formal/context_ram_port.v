// ============================================================================
// context_ram_port.v
// Context SRAM wrapper whose read data the miter supplies
// ============================================================================

// Read with the plain Verilog reader, which knows $anyseq. The miter holds
// the one SRAM array that both designs write, and ties read_data to it.
module npml_context_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    assign read_data = $anyseq;

endmodule
