// ============================================================================
// conditions8_tb.sv : npml bench at eight conditions
// ============================================================================

`timescale 1ns/1ps

module conditions8_tb;

  // The sign-off bench may not override a parameter of the design, so the
  // count is set here, on the bench and on its dut.
  defparam bench.CONDITIONS     = 8;
  defparam bench.dut.CONDITIONS = 8;

  npml_tb bench ();

endmodule
