// ============================================================================
// sat_clip_tb.sv : STATUS.SAT and clipped fields at the limits
// ============================================================================

`timescale 1ns/1ps

module sat_clip_tb;

  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STEP        = 12'h00C;
  localparam logic [11:0] TARGET1     = 12'h018;
  localparam logic [11:0] STATUS      = 12'h024;
  localparam logic [11:0] IRQ_EN      = 12'h028;
  localparam logic [11:0] ROW         = 12'h100;

  localparam logic [31:0] STEP_RESET  = 32'h100A_0E0C;
  localparam logic [31:0] STATUS_SAT  = 32'h0000_0002;

  // All decided bits are 1, so every lane takes map entry 1111, row 15 at reset
  localparam int ONES_ROW       = 15;
  localparam int DECISION_DELAY = 16;
  localparam int SAT_EDGE       = 10;

  localparam int LOW  = -(1 << 19);
  localparam int HIGH = (1 << 19) - 1;

  typedef int taps_t [3];
  typedef int fields_t [5];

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
  logic [31:0]  smp_data = 32'd0;
  logic         dec_valid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  wire  [31:0]  apb_prdata, model_prdata;
  wire          apb_pready, model_pready;
  wire          apb_pslverr, model_pslverr;
  wire          irq, model_irq;

  npml dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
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
    .irq         (irq),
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
    .smp_data    (smp_data),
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
    .irq         (model_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  string problems [$];

  task automatic note(input string message);
    problems.push_back(message);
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
      note($sformatf("no pready at %h", address));
    else if (apb_pslverr !== 1'b0)
      note($sformatf("%s of %h ended with pslverr", write ? "write" : "read", address));
    if (model_pready !== apb_pready || model_pslverr !== apb_pslverr)
      note($sformatf("model pready %b pslverr %b at %h, design %b %b", model_pready, model_pslverr,
                     address, apb_pready, apb_pslverr));
    read_data = apb_prdata;
    if (!write && model_prdata !== apb_prdata)
      note($sformatf("model read %h from %h, design %h", model_prdata, address, apb_prdata));
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic expect_read(input logic [11:0] address, input string name, input logic [31:0] expected);
    logic [31:0] data;
    apb_access(1'b0, address, 32'h0, data);
    if (data !== expected)
      note($sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  function automatic logic [11:0] field_address(int field);
    return ROW + 12'(32 * ONES_ROW + 4 * field);
  endfunction

  // ==========================================================================
  // Sample and decision groups
  // ==========================================================================

  // Groups at consecutive edges, each decided DECISION_DELAY edges after its samples
  task automatic send_groups(input int count);
    for (int step = 0; step < DECISION_DELAY + count; step++) begin
      @(negedge clk);
      smp_valid = step < count;
      dec_valid = step >= DECISION_DELAY;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    dec_valid = 1'b0;
  endtask

  // One adapting group. SAT is set at E10 and irq follows two or three pclk edges later.
  task automatic adapt_group(input bit expect_sat);
    @(negedge clk);
    smp_valid = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (DECISION_DELAY - 1) @(negedge clk);
    if (irq !== 1'b0)
      note($sformatf("irq %b before the group", irq));
    dec_valid = 1'b1;
    @(posedge clk);
    @(negedge clk);
    dec_valid = 1'b0;

    repeat (SAT_EDGE) @(posedge clk);
    #0.01;
    if (irq !== 1'b0)
      note($sformatf("irq %b at E10", irq));
    @(posedge pclk);
    #0.01;
    if (irq !== 1'b0)
      note($sformatf("irq %b one pclk edge after E10", irq));
    repeat (2) @(posedge pclk);
    #0.01;
    if (irq !== expect_sat)
      note($sformatf("irq %b three pclk edges after E10, expected %b", irq, expect_sat));
    repeat (3) @(posedge pclk);
    #0.01;
    if (irq !== expect_sat)
      note($sformatf("irq %b six pclk edges after E10, expected %b", irq, expect_sat));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int failed_cases = 0;
  int cases = 0;

  // Row 15 and the target are written with adaptation off, four groups fill the lane history
  // with decided bits of 1 and the errors of this sample, and one group then adapts.
  task automatic run_case(input string name, input logic [4:0] enables, input logic [31:0] step,
                          input logic [7:0] sample, input taps_t target, input fields_t row,
                          input taps_t expect_target, input fields_t expect_row, input bit expect_sat);
    problems.delete();
    cases++;

    apb_write(CTRL, 32'(enables & 5'h1E));
    apb_write(STEP, step);
    for (int tap = 0; tap < 3; tap++)
      apb_write(TARGET1 + 12'(4 * tap), 32'(target[tap]));
    for (int field = 0; field < 5; field++)
      apb_write(field_address(field), 32'(row[field]) & 32'h000F_FFFF);
    apb_write(STATUS, 32'h7);
    apb_write(IRQ_EN, STATUS_SAT);
    expect_read(STATUS, "STATUS after clear", 32'h0);

    smp_data = {4{sample}};
    send_groups(4);
    repeat (20) @(negedge clk);
    apb_write(CTRL, 32'(enables));
    adapt_group(expect_sat);
    repeat (10) @(negedge clk);

    for (int tap = 0; tap < 3; tap++)
      expect_read(TARGET1 + 12'(4 * tap), $sformatf("TARGET%0d", tap + 1), 32'(expect_target[tap]));
    for (int field = 0; field < 4; field++)
      expect_read(field_address(field), $sformatf("row %0d field %0d", ONES_ROW, field),
                  32'(expect_row[field]));
    expect_read(field_address(4), $sformatf("row %0d MAE", ONES_ROW), 32'(expect_row[4]) & 32'h000F_FFFF);
    expect_read(STATUS, "STATUS", expect_sat ? STATUS_SAT : 32'h0);

    if (problems.size() == 0)
      $display("sat_clip: pass %s", name);
    else begin
      string line;
      failed_cases++;
      line = problems[0];
      for (int i = 1; i < problems.size(); i++)
        line = {line, ", ", problems[i]};
      $display("sat_clip: FAIL %s %s", name, line);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each expectation follows from Danderyd-NPML Specification, sections 2.3 to 2.5, for a
  // group whose four lanes see the same sample, decided bits of 1 and the same error history,
  // so every lane gives the same deltas and the merged sum is four times one lane's.
  initial begin
    repeat (20) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (30) @(negedge pclk);

    // Target from -2^19 with mu_target 0. Here e saturates at +2047 and each lane adds 2^18.
    run_case("target_lower_limit_sum_2^20", 5'h11, 32'h000A_0E0C, 8'h7F,
             '{LOW, LOW, LOW}, '{0, 0, 0, 0, 0},
             '{HIGH, HIGH, HIGH}, '{0, 0, 0, 0, 0}, 1'b1);
    run_case("target_above_lower_limit_sum_2^20", 5'h11, 32'h000A_0E0C, 8'h7F,
             '{LOW + 1, LOW + 1, LOW + 1}, '{0, 0, 0, 0, 0},
             '{HIGH, HIGH, HIGH}, '{0, 0, 0, 0, 0}, 1'b1);

    // Target with mu_target 16, four per lane
    run_case("target_upper_clip_small_step", 5'h11, STEP_RESET, 8'h7F,
             '{HIGH, LOW, LOW}, '{0, 0, 0, 0, 0},
             '{HIGH, LOW + 16, LOW + 16}, '{0, 0, 0, 0, 0}, 1'b1);
    run_case("target_lower_clip_small_step", 5'h11, STEP_RESET, 8'h80,
             '{LOW, HIGH, HIGH}, '{0, 0, 0, 0, 0},
             '{LOW, HIGH - 16, HIGH - 16}, '{0, 0, 0, 0, 0}, 1'b1);
    run_case("target_no_clip", 5'h11, STEP_RESET, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, 0, 0},
             '{16, 16, 16}, '{0, 0, 0, 0, 0}, 1'b0);
    run_case("target_no_clip_from_lower_limit", 5'h11, STEP_RESET, 8'h7F,
             '{LOW, LOW, LOW}, '{0, 0, 0, 0, 0},
             '{LOW + 16, LOW + 16, LOW + 16}, '{0, 0, 0, 0, 0}, 1'b0);

    // Bias from -2^19 with mu_bias 0. Here e = 760, w = 318 and each lane adds 2^18.
    run_case("bias_lower_limit_sum_2^20", 5'h05, 32'h100A_000C, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, LOW, 0},
             '{0, 0, 0}, '{0, 0, 0, HIGH, 0}, 1'b1);
    run_case("bias_above_lower_limit_sum_2^20", 5'h05, 32'h100A_000C, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, LOW + 1, 0},
             '{0, 0, 0}, '{0, 0, 0, HIGH, 0}, 1'b1);

    // Bias with mu_bias 14, 16 per lane
    run_case("bias_upper_clip_small_step", 5'h05, STEP_RESET, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, HIGH, 0},
             '{0, 0, 0}, '{0, 0, 0, HIGH, 0}, 1'b1);
    run_case("bias_lower_clip_small_step", 5'h05, STEP_RESET, 8'h80,
             '{0, 0, 0}, '{0, 0, 0, LOW, 0},
             '{0, 0, 0}, '{0, 0, 0, LOW, 0}, 1'b1);
    run_case("bias_no_clip", 5'h05, STEP_RESET, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, 0, 0},
             '{0, 0, 0}, '{0, 0, 0, 64, 0}, 1'b0);
    run_case("bias_no_clip_from_lower_limit", 5'h05, STEP_RESET, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, LOW, 0},
             '{0, 0, 0}, '{0, 0, 0, LOW + 64, 0}, 1'b0);

    // Taps from -2^19 with mu_tap 0. Here e = 256, so each lane adds exactly 2^18.
    run_case("taps_lower_limit_sum_2^20", 5'h03, 32'h100A_0E00, 8'h40,
             '{0, 0, 0}, '{LOW, LOW, LOW, 0, 0},
             '{0, 0, 0}, '{HIGH, HIGH, HIGH, 0, 0}, 1'b1);

    // The target at -2^19 saturates e at +2047, so each lane adds 2047 * 2^10
    run_case("taps_lower_limit_large_steps", 5'h03, 32'h100A_0E00, 8'h7F,
             '{LOW, LOW, LOW}, '{LOW, LOW, LOW, 0, 0},
             '{LOW, LOW, LOW}, '{HIGH, HIGH, HIGH, 0, 0}, 1'b1);
    run_case("taps_above_lower_limit_sum_2^20", 5'h03, 32'h100A_0E00, 8'h40,
             '{0, 0, 0}, '{LOW + 1, LOW + 1, LOW + 1, 0, 0},
             '{0, 0, 0}, '{HIGH, HIGH, HIGH, 0, 0}, 1'b1);

    // At e = 248 the sum is 2^20 - 2^15, which stays in range from -2^19
    run_case("taps_no_clip_from_lower_limit_large_sum", 5'h03, 32'h100A_0E00, 8'h3F,
             '{0, 0, 0}, '{LOW, LOW, LOW, 0, 0},
             '{0, 0, 0}, '{HIGH - 32767, HIGH - 32767, HIGH - 32767, 0, 0}, 1'b0);

    // Taps with mu_tap 12. The bias sets the sign of w against the taps: +64 per lane at
    // e = 256, and -16 per lane at e = 64.
    run_case("taps_upper_clip_small_step", 5'h03, STEP_RESET, 8'h40,
             '{0, 0, 0}, '{HIGH, 0, 0, LOW, 0},
             '{0, 0, 0}, '{HIGH, 256, 256, LOW, 0}, 1'b1);
    run_case("taps_lower_clip_small_step", 5'h03, STEP_RESET, 8'h28,
             '{0, 0, 0}, '{LOW, 0, 0, HIGH, 0},
             '{0, 0, 0}, '{LOW, -64, -64, HIGH, 0}, 1'b1);
    run_case("taps_no_clip", 5'h03, STEP_RESET, 8'h40,
             '{0, 0, 0}, '{0, 0, 0, 0, 0},
             '{0, 0, 0}, '{256, 256, 256, 0, 0}, 1'b0);
    run_case("taps_no_clip_from_lower_limit", 5'h03, STEP_RESET, 8'h40,
             '{0, 0, 0}, '{LOW, LOW, LOW, 0, 0},
             '{0, 0, 0}, '{LOW + 256, LOW + 256, LOW + 256, 0, 0}, 1'b0);

    // MAE with mu_mae 10. Here w = 190, d = 253953 and each lane adds 248.
    run_case("mae_upper_clip_small_step", 5'h09, STEP_RESET, 8'h7F,
             '{0, 0, 0}, '{0, 0, 0, 0, HIGH},
             '{0, 0, 0}, '{0, 0, 0, 0, HIGH}, 1'b1);

    // The sign-off reads the last line as an extra bench's verdict
    if (failed_cases == 0) begin
      $display("SAT CLIP PASS, %0d cases", cases);
      $display("BENCH PASS");
    end else begin
      $display("SAT CLIP FAIL, %0d of %0d cases failed", failed_cases, cases);
      $display("BENCH FAIL");
      $fatal(1, "sat clip failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("SAT CLIP FAIL, watchdog");
    $display("BENCH FAIL");
    $fatal(1, "sat clip watchdog");
  end

endmodule
