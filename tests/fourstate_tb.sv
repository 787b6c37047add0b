// ============================================================================
// fourstate_tb.sv : unknown outputs of npml after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF_NS  = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int  SLOTS        = 4;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = 32'd0;
  logic         dec_valid = 1'b0;
  logic [3:0]   dec_bits = 4'd0;

  always #(CLK_HALF_NS) clk = !clk;
  always #(PCLK_HALF_NS) pclk = !pclk;

  wire  [3:0]   upd_valid;
  wire  [15:0]  upd_cond;
  wire  [119:0] upd_tap;
  wire  [39:0]  upd_bias;
  wire  [39:0]  upd_mae;
  wire  [29:0]  upd_target;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [15:0]  scan_out;

  npml dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .dec_valid   (dec_valid),
    .dec_bits    (dec_bits),
    .upd_valid   (upd_valid),
    .upd_cond    (upd_cond),
    .upd_tap     (upd_tap),
    .upd_bias    (upd_bias),
    .upd_mae     (upd_mae),
    .upd_target  (upd_target),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Samples and decisions in every cycle after reset, with the registers
  // left at their reset values
  logic [31:0] stream = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      stream    <= xorshift(stream);
      smp_valid <= 1'b1;
      smp_data  <= stream;
      dec_valid <= 1'b1;
      dec_bits  <= stream[31:28];
    end
  end

  // ==========================================================================
  // Output groups
  // ==========================================================================

  localparam int GROUPS = 11;

  string group_name [GROUPS] = '{"upd_valid", "upd_cond", "upd_tap", "upd_bias", "upd_mae",
                                 "upd_target", "apb_pready", "apb_pslverr", "apb_prdata",
                                 "irq", "scan_out"};

  function automatic int unknown_bits(input logic [119:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  function automatic int group_unknowns(input int group);
    case (group)
      0:  return unknown_bits(upd_valid, 4);
      1:  return unknown_bits(upd_cond, 16);
      2:  return unknown_bits(upd_tap, 120);
      3:  return unknown_bits(upd_bias, 40);
      4:  return unknown_bits(upd_mae, 40);
      5:  return unknown_bits(upd_target, 30);
      6:  return unknown_bits(apb_pready, 1);
      7:  return unknown_bits(apb_pslverr, 1);
      8:  return unknown_bits(apb_prdata, 32);
      9:  return unknown_bits(irq, 1);
      default: return unknown_bits(scan_out, 16);
    endcase
  endfunction

  // Signature of every output, the same from any start state
  logic [63:0] signature = 64'd0;

  function automatic logic [63:0] fold(input logic [63:0] value, input logic [319:0] outputs);
    for (int chunk = 0; chunk < 5; chunk++)
      value = (value ^ outputs[64*chunk +: 64]) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    return value;
  endfunction

  // An invalid slot carries all zeros.
  function automatic bit slot_clear(input int slot);
    return upd_cond[4*slot +: 4] === 4'd0 && upd_tap[30*slot +: 30] === 30'd0 &&
           upd_bias[10*slot +: 10] === 10'd0 && upd_mae[10*slot +: 10] === 10'd0;
  endfunction

  // ==========================================================================
  // Sequence and checks
  // ==========================================================================

  int  cycles_in_reset = 40;
  int  cycles_after    = 300;
  int  checked         = 0;
  int  bad_cycles [GROUPS];
  int  worst_bits [GROUPS];
  int  first_bad  [GROUPS];
  int  dirty_slots     = 0;
  int  failures        = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", cycles_in_reset));
    void'($value$plusargs("cycles=%d", cycles_after));
    foreach (bad_cycles[group]) begin
      bad_cycles[group] = 0;
      worst_bits[group] = 0;
      first_bad[group]  = -1;
    end

    // Both resets are released between edges of their clocks, so every
    // synchronizer sees a clean release.
    repeat (cycles_in_reset) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // Checks start once both resets have been seen released.
    repeat (cycles_after) begin
      @(negedge clk);
      checked++;
      for (int group = 0; group < GROUPS; group++) begin
        automatic int bits = group_unknowns(group);
        if (bits > 0) begin
          bad_cycles[group]++;
          if (bits > worst_bits[group])
            worst_bits[group] = bits;
          if (first_bad[group] < 0)
            first_bad[group] = checked;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++)
        if (upd_valid[slot] !== 1'b1 && !slot_clear(slot))
          dirty_slots++;
      signature = fold(signature, {19'd0, upd_valid, upd_cond, upd_tap, upd_bias, upd_mae, upd_target,
                                   apb_pready, apb_pslverr, apb_prdata, irq, scan_out});
    end

    // Report
    $display("fourstate: %0d clk cycles checked after both resets, %0d in reset before",
             checked, cycles_in_reset);
    for (int group = 0; group < GROUPS; group++) begin
      $display("fourstate: %s unknown in %4d cycles, at most %3d bits, first in cycle %0d",
               group_name[group], bad_cycles[group], worst_bits[group], first_bad[group]);
      if (bad_cycles[group] > 0)
        failures++;
    end
    $display("fourstate: invalid update slots not all zero in %0d slot-cycles", dirty_slots);
    $display("fourstate: output signature %h", signature);
    if (dirty_slots > 0)
      failures++;

    if (checked == 0 || failures > 0) begin
      $error("FOURSTATE FAIL: %0d output groups or checks failed", failures);
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
