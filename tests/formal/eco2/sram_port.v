// ============================================================================
// sram_port.v
// Context SRAM macro as a free read port
// ============================================================================

// Read with the plain Verilog reader, which knows $anyseq. The miter holds
// the read registers of both designs and ties rd_out to them.
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

    assign rd_out = $anyseq;

endmodule
