// ============================================================================
// scan_tb.sv : shift through every scan chain of the npml netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 64;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // The two shift clocks differ in period, so a flop on the wrong clock
  // moves its chain's data out of step.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk = !clk;
  initial begin
    #2.0;
    forever #7.0 pclk = !pclk;
  end

  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  npml dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (32'd0),
    .dec_valid   (1'b0),
    .dec_bits    (4'd0),
    .upd_valid   (),
    .upd_cond    (),
    .upd_tap     (),
    .upd_bias    (),
    .upd_mae     (),
    .upd_target  (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Lengths and clocks as the stitching recorded them: +length3=335 +pclk15=1
  int          length   [CHAINS];
  logic [15:0] on_pclk  = 16'd0;
  int          flops    = -1;
  int          recorded = 0;
  int          faults   = 0;
  int          finished = 0;
  int          failed   = 0;
  bit          ready    = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int flag = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: chain %0d has no recorded length", chain);
        length[chain] = 0;
        faults++;
      end
      if ($value$plusargs($sformatf("pclk%0d=%%d", chain), flag))
        on_pclk[chain] = flag != 0;
      recorded += length[chain];
    end

    // Every scan flop of the netlist is on a recorded chain.
    void'($value$plusargs("flops=%d", flops));
    $display("scan: %0d scan flops in the netlist, %0d on the recorded chains", flops, recorded);
    if (flops != recorded)
      faults++;
    ready = 1'b1;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Each chain takes random bits for twice its length and more. Once the
  // chain is full, the bit that entered at step n must leave at step n + L,
  // inverted when L is odd, because every scan flop drives QN.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire shift_clk = on_pclk[chain] ? pclk : clk;

    initial begin
      automatic int          steps      = 0;
      automatic int          checked    = 0;
      automatic int          mismatches = 0;
      automatic int          unknowns   = 0;
      automatic int          delay      = -1;
      automatic int          inverted   = -1;
      automatic logic [31:0] state      = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      automatic logic        sent [$];
      automatic logic        seen [$];

      wait (ready);
      steps = 2 * length[chain] + EXTRA;
      if (length[chain] > 0) begin
        for (int step = 0; step < steps; step++) begin
          logic bit_in;
          @(negedge shift_clk);
          seen.push_back(scan_out[chain]);
          state  = xorshift(state);
          bit_in = state[31];
          sent.push_back(bit_in);
          scan_in[chain] = bit_in;
        end

        // Against the recorded length and the inversion of its flops
        for (int step = length[chain]; step < steps; step++) begin
          checked++;
          if ($isunknown(seen[step]))
            unknowns++;
          else if (seen[step] !== (sent[step - length[chain]] ^ length[chain][0]))
            mismatches++;
        end

        // Delay and inversion that the chain shows, for the report
        for (int trial = 1; trial < steps - EXTRA && delay < 0; trial++) begin
          for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
            automatic bit same = 1'b1;
            for (int step = trial > length[chain] ? trial : length[chain]; step < steps && same; step++)
              same = seen[step] === (sent[step - trial] ^ polarity[0]);
            if (same) begin
              delay    = trial;
              inverted = polarity;
            end
          end
        end
      end

      $display("scan: chain %2d on %s, %3d flops recorded, %3d measured, inverting %s, %0d bits checked, %0d wrong, %0d unknown",
               chain, on_pclk[chain] ? "pclk" : "clk", length[chain], delay,
               inverted < 0 ? "?" : (inverted ? "yes" : "no"), checked, mismatches, unknowns);
      if (length[chain] == 0 || checked == 0 || mismatches > 0 || unknowns > 0)
        failed++;
      finished++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (ready);
    wait (finished == CHAINS);
    $display("scan: %0d of %0d chains shift as recorded", CHAINS - failed, CHAINS);
    if (failed > 0 || faults > 0) begin
      $error("SCAN FAIL: %0d chains, %0d faults in the record", failed, faults);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("SCAN FAIL: watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
