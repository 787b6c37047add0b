// ============================================================================
// power_modes_tb.sv : npml held in one operating mode for power
// ============================================================================

`timescale 1ns/1ps

module power_modes_tb;

  localparam real CLK_NS  = 1.0;
  localparam real PCLK_NS = 10.0;

  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] DELAY    = 12'h008;
  localparam logic [11:0] MAP0     = 12'h010;
  localparam logic [11:0] MAP1     = 12'h014;
  localparam logic [11:0] TARGET1  = 12'h018;
  localparam logic [11:0] IRQ_EN   = 12'h028;

  localparam logic [31:0] ID_VALUE   = 32'h4E50_0110;
  localparam logic [31:0] CTRL_RESET = 32'h0000_001E;
  localparam logic [31:0] CTRL_ADAPT = 32'h0000_001F;

  localparam int DECISION_DELAY = 16;
  localparam int EAST_STAGE     = 9;
  localparam int WARM_UP_CYCLES = DECISION_DELAY + 4 * EAST_STAGE;
  localparam int DRAIN_CYCLES   = 300;

  // Target of the channel in 2^-18, as the workload programs it
  localparam int TARGET [3] = '{196608, 91750, 26214};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit   clk_run = 1'b1;
  bit   pclk_run = 1'b1;

  // A stopped clock finishes its high phase and then stays low
  always begin
    #(CLK_NS / 2.0);
    clk = clk_run ? !clk : 1'b0;
  end

  // pclk edges fall at 0.3 and 0.8 ns within the ns, clear of every clk edge
  initial begin
    #0.3;
    forever begin
      #(PCLK_NS / 2.0);
      pclk = pclk_run ? !pclk : 1'b0;
    end
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = 32'd0;
  logic         dec_valid = 1'b0;
  logic [3:0]   dec_bits = 4'd0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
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
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("power_modes: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Sample and decision streams
  // ==========================================================================

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int noise_1024();
    int sum = 0;
    for (int i = 0; i < 4; i++)
      sum += int'(draw() % 161) - 80;
    return sum;
  endfunction

  // Channel with the programmed target and white noise, in 1/1024 of a symbol
  int symbol_history [3] = '{1, 1, 1};

  function automatic logic [7:0] channel_sample(logic bit_now);
    int symbol;
    int value;
    int level;
    symbol = bit_now ? 1 : -1;
    value = 1024 * symbol + noise_1024();
    for (int i = 0; i < 3; i++)
      value += (TARGET[i] >>> 8) * symbol_history[i];
    symbol_history[2] = symbol_history[1];
    symbol_history[1] = symbol_history[0];
    symbol_history[0] = symbol;
    level = (value + 16) >>> 5;
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return 8'(level);
  endfunction

  longint unsigned clk_edges = 0;
  bit              sending = 1'b0;
  logic            sent_valid [256];
  logic [3:0]      sent_bits [256];
  real             last_valid_ns = -1.0;
  int              lms_slots = 0;

  initial
    foreach (sent_valid[slot])
      sent_valid[slot] = 1'b0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  // Inputs change on the falling edge. The decision group of edge e carries
  // the bits of the sample group of edge e - DECISION_DELAY, and follows the
  // sample stream when it starts and stops.
  always @(negedge clk) begin
    longint unsigned next_edge;
    int              paired;
    logic [3:0]      bits;
    logic [31:0]     data;
    next_edge = clk_edges + 1;
    bits = 4'(draw());
    for (int lane = 0; lane < 4; lane++)
      data[8 * lane +: 8] = channel_sample(bits[lane]);
    smp_valid <= sending;
    smp_data  <= sending ? data : 32'd0;
    sent_valid[next_edge % 256] = sending;
    sent_bits[next_edge % 256]  = bits;
    if (sending)
      last_valid_ns = $realtime;

    paired = int'((next_edge + 256 - DECISION_DELAY) % 256);
    dec_valid <= sent_valid[paired];
    dec_bits  <= sent_valid[paired] ? sent_bits[paired] : 4'd0;
    if (sent_valid[paired])
      last_valid_ns = $realtime;
  end

  always @(negedge clk)
    if (upd_valid != 4'd0)
      lms_slots++;

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Setup at a falling edge, access from the next one, and the bus released
  // at the falling edge after the edge that ends the transfer
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no apb_pready for address %h", address));
      error = 1'b1;
    end
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= 12'd0;
    apb_pwdata  <= 32'd0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, value, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h refused", value, address));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0 || value !== expected)
      fail($sformatf("read of %h gave %h, error %b, expected %h", address, value, error, expected));
  endtask

  // ==========================================================================
  // Window monitors
  // ==========================================================================

  string   mode;
  real     window_start_ns;
  real     window_ns;
  int      burst_cycles;
  bit      in_window = 1'b0;
  longint  window_clk_edges = 0;
  longint  window_pclk_edges = 0;
  longint  window_full_rate = 0;
  longint  window_lms_slots = 0;
  longint  window_irq = 0;
  longint  window_apb = 0;
  longint  window_output_changes = 0;
  longint  window_bus_errors = 0;
  logic [29:0] expected_target;

  always @(posedge clk)
    if (in_window) begin
      window_clk_edges++;
      if (smp_valid === 1'b1 && dec_valid === 1'b1)
        window_full_rate++;
      if (apb_psel !== 1'b0 || apb_penable !== 1'b0)
        window_apb++;
    end

  always @(posedge pclk)
    if (in_window)
      window_pclk_edges++;

  always @(negedge clk)
    if (in_window) begin
      if (upd_valid !== 4'd0)
        window_lms_slots++;
      if (irq !== 1'b0)
        window_irq++;
      if (mode == "tracking" && ({upd_cond, upd_tap, upd_bias, upd_mae} !== '0 || upd_target !== expected_target))
        window_bus_errors++;
    end

  // Every output but the scan chains, which follow their last flip-flops
  wire [332:0] outputs = {upd_valid, upd_cond, upd_tap, upd_bias, upd_mae, upd_target,
                          apb_prdata, apb_pready, apb_pslverr, irq};

  always @(outputs)
    if (in_window)
      window_output_changes++;

  // ==========================================================================
  // Modes
  // ==========================================================================

  function automatic logic [29:0] bus_target();
    logic [29:0] fields;
    for (int i = 0; i < 3; i++)
      fields[10 * i +: 10] = 10'((TARGET[i] + 512) >>> 10);
    return fields;
  endfunction

  task automatic power_up();
    #200.0;
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
  endtask

  // The configuration of the workload: reset delay and map, cleared rows and
  // the channel's target. ALIGN_ERR raises irq, so a misaligned stream shows.
  task automatic configure(logic [31:0] control);
    apb_check(ID, ID_VALUE);
    apb_check(CTRL, CTRL_RESET);
    apb_write(DELAY, 32'(DECISION_DELAY));
    apb_write(MAP0, 32'h7654_3210);
    apb_write(MAP1, 32'hFEDC_BA98);
    for (int i = 0; i < 3; i++)
      apb_write(TARGET1 + 12'(4 * i), 32'(TARGET[i]));
    apb_write(IRQ_EN, 32'h1);
    apb_write(CTRL, control);
    apb_check(CTRL, control);
    apb_check(TARGET1, 32'(TARGET[0]));
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("POWER MODES PASS");
    end else begin
      $error("POWER MODES FAIL: %0d failures", failures);
      $display("POWER MODES FAIL");
    end
    $finish;
  endtask

  task automatic wait_until(real time_ns, string step);
    if ($realtime > time_ns) begin
      fail($sformatf("%s is due at %0.3f ns, which has passed", step, time_ns));
      finish_run();
    end
    #(time_ns - $realtime);
  endtask

  initial begin
    longint window_cycles;

    if (!$value$plusargs("mode=%s", mode))
      mode = "";
    if (!$value$plusargs("window_start_ns=%f", window_start_ns))
      window_start_ns = -1.0;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = -1.0;
    if (!$value$plusargs("burst_cycles=%d", burst_cycles))
      burst_cycles = 1000;
    $display("power_modes: mode %s, window from %0.3f ns for %0.3f ns", mode, window_start_ns, window_ns);
    if (!(mode inside {"tracking", "idle", "stopped"}))
      fail($sformatf("mode '%s' is not tracking, idle or stopped", mode));
    if (window_start_ns <= 0.0 || window_ns <= 0.0)
      fail("+window_start_ns and +window_ns must be given and positive");
    if (failures > 0)
      finish_run();

    power_up();
    configure(mode == "tracking" ? CTRL_RESET : CTRL_ADAPT);
    $display("power_modes: configured at %0.3f ns", $realtime);

    // Streams up to the window
    if (mode == "tracking") begin
      wait_until(window_start_ns - WARM_UP_CYCLES * CLK_NS, "the stream");
      sending = 1'b1;
    end else begin
      if ($realtime > window_start_ns - (burst_cycles + DECISION_DELAY + 2 + DRAIN_CYCLES) * CLK_NS - PCLK_NS) begin
        fail("the burst and the drain do not fit before the window");
        finish_run();
      end
      sending = 1'b1;
      repeat (burst_cycles) @(negedge clk);
      sending = 1'b0;
      repeat (DECISION_DELAY + 2) @(negedge clk);
      $display("power_modes: last valid at %0.3f ns, %0d update slots in the burst", last_valid_ns, lms_slots);
      if (lms_slots == 0)
        fail("the burst adapted no row");
      repeat (DRAIN_CYCLES) @(negedge clk);
      if (mode == "stopped") begin
        clk_run = 1'b0;
        pclk_run = 1'b0;
        #(PCLK_NS);
        $display("power_modes: clocks stopped at %0.3f ns", $realtime);
      end
      if (window_start_ns - last_valid_ns < DRAIN_CYCLES * CLK_NS)
        fail($sformatf("the window starts %0.3f ns after the last valid", window_start_ns - last_valid_ns));
    end

    // Window
    expected_target = bus_target();
    wait_until(window_start_ns, "the window");
    in_window = 1'b1;
    $display("FIGURE window_start_ns %0.3f", $realtime);
    #(window_ns);
    in_window = 1'b0;
    $display("FIGURE window_end_ns %0.3f", $realtime);

    window_cycles = longint'(window_ns / CLK_NS);
    $display("power_modes: %0d clk and %0d pclk edges, %0d at full rate, %0d update slots, %0d output changes",
             window_clk_edges, window_pclk_edges, window_full_rate, window_lms_slots, window_output_changes);
    if (window_apb != 0)
      fail("APB transfer in the window");
    if (window_irq != 0)
      fail("irq high in the window");
    case (mode)
      "tracking": begin
        if (window_clk_edges < window_cycles - 1 || window_full_rate != window_clk_edges)
          fail($sformatf("%0d of %0d edges at full rate", window_full_rate, window_clk_edges));
        if (window_lms_slots != 0)
          fail("update bus slot valid with ADAPT_EN clear");
        if (window_bus_errors != 0)
          fail($sformatf("%0d edges with slot fields not zero or upd_target not %h", window_bus_errors,
                         expected_target));
      end
      "idle": begin
        if (window_clk_edges < window_cycles - 1 || window_pclk_edges < longint'(window_ns / PCLK_NS) - 1)
          fail("clocks not running in the window");
        if (window_output_changes != 0)
          fail($sformatf("%0d output changes in the window", window_output_changes));
      end
      "stopped": begin
        if (window_clk_edges != 0 || window_pclk_edges != 0)
          fail("clock edge in the window");
        if (clk !== 1'b0 || pclk !== 1'b0)
          fail("clocks not held low");
        if (window_output_changes != 0)
          fail($sformatf("%0d output changes in the window", window_output_changes));
      end
    endcase
    finish_run();
  end

endmodule
