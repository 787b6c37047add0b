// ============================================================================
// counter_wrap_tb.sv : ADAPT_COUNT wraps from 0xFFFFFFFC to 0
// ============================================================================

`timescale 1ns/1ps

module counter_wrap_tb;

  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] ADAPT_COUNT = 12'h034;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = !clk;
  initial begin
    #0.31;
    forever #5.0 pclk = !pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic         dec_valid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  wire  [31:0]  apb_prdata, model_prdata;
  wire          apb_pready, model_pready;
  wire          apb_pslverr, model_pslverr;

  npml dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_data    (32'h2020_2020),
    .dec_valid   (dec_valid),
    .dec_bits    (4'hF),
    .upd_valid   (),
    .upd_cond    (),
    .upd_tap     (),
    .upd_bias    (),
    .upd_mae     (),
    .upd_target  (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  npml_model model (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_data    (32'h2020_2020),
    .dec_valid   (dec_valid),
    .dec_bits    (4'hF),
    .upd_valid   (),
    .upd_cond    (),
    .upd_tap     (),
    .upd_bias    (),
    .upd_mae     (),
    .upd_target  (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (model_prdata),
    .apb_pready  (model_pready),
    .apb_pslverr (model_pslverr),
    .irq         (),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // ==========================================================================
  // APB master and checks
  // ==========================================================================

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("counter_wrap: FAIL %s", message);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("no pready for %h", address));
    if (model_pready !== 1'b1)
      fail($sformatf("model gave no pready with the design for %h", address));
    if (apb_pslverr !== 1'b0 || model_pslverr !== 1'b0)
      fail($sformatf("access to %h ended with pslverr %b, model %b", address, apb_pslverr, model_pslverr));
    if (!write && model_prdata !== apb_prdata)
      fail($sformatf("read of %h gave %h, model %h", address, apb_prdata, model_prdata));
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic expect_count(input logic [31:0] expected);
    logic [31:0] count;
    apb_access(1'b0, ADAPT_COUNT, 32'h0, count);
    $display("counter_wrap: ADAPT_COUNT %h, expected %h", count, expected);
    if (count !== expected)
      fail($sformatf("ADAPT_COUNT read %h, expected %h", count, expected));
  endtask

  // One decision group that pairs with a valid slot and adapts, so the count grows by 4
  task automatic adapt_one_group();
    @(negedge clk);
    dec_valid = 1'b1;
    @(negedge clk);
    dec_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] unused;

  initial begin
    repeat (20) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (30) @(negedge pclk);

    smp_valid = 1'b1;
    apb_access(1'b1, CTRL, 32'h1F, unused);
    repeat (300) @(negedge clk);
    expect_count(32'h0000_0000);
    adapt_one_group();
    expect_count(32'h0000_0004);

    // The design has no path that loads the counter, and 2^30 groups are far too many to
    // simulate, so both counters are set by hierarchical reference while no group is in
    // flight. The sign-off bench may not reach into the design, so this runs on its own.
    @(negedge clk);
    dut.u_regs.adapt_count = 30'h3FFF_FFFD;
    model.adapt_count      = 32'hFFFF_FFF4;
    expect_count(32'hFFFF_FFF4);
    expect_count(32'hFFFF_FFF4);

    adapt_one_group();
    expect_count(32'hFFFF_FFF8);
    adapt_one_group();
    expect_count(32'hFFFF_FFFC);
    adapt_one_group();
    expect_count(32'h0000_0000);
    adapt_one_group();
    expect_count(32'h0000_0004);

    // the clearing write still acts after a wrap
    apb_access(1'b1, ADAPT_COUNT, 32'h0, unused);
    expect_count(32'h0000_0000);

    if (failures == 0)
      $display("COUNTER WRAP PASS");
    else begin
      $display("COUNTER WRAP FAIL, %0d failures", failures);
      $error("counter wrap failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("COUNTER WRAP FAIL, watchdog");
    $error("counter wrap watchdog");
    $finish;
  end

endmodule
