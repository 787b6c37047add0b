// ============================================================================
// npml_tb.sv : self-checking top-level testbench of npml
// ============================================================================

`timescale 1ns/1ps

module npml_tb #(
  parameter int CONDITIONS = 16
);

  localparam int READ_TARGET_STAGE = 1;
  localparam int READ_ROW_STAGE    = 2;
  localparam int WRITE_STAGE       = 8;
  localparam int EAST_STAGE        = 9;
  localparam int UPDATE_LATENCY    = EAST_STAGE + 1;

  // register map
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] DELAY       = 12'h008;
  localparam logic [11:0] STEP        = 12'h00C;
  localparam logic [11:0] MAP0        = 12'h010;
  localparam logic [11:0] MAP1        = 12'h014;
  localparam logic [11:0] TARGET1     = 12'h018;
  localparam logic [11:0] STATUS      = 12'h024;
  localparam logic [11:0] IRQ_EN      = 12'h028;
  localparam logic [11:0] CMD         = 12'h02C;
  localparam logic [11:0] ALIGN_COUNT = 12'h030;
  localparam logic [11:0] ADAPT_COUNT = 12'h034;
  localparam logic [11:0] ROW         = 12'h100;

  localparam logic [31:0] STEP_RESET  = 32'h100A_0E0C;
  localparam logic [31:0] CTRL_ALL    = 32'h1F;

  // condition map after reset
  function automatic logic [3:0] map_reset_entry(int index);
    return (CONDITIONS == 16) ? 4'(index) : 4'(index >> 1);
  endfunction

  function automatic logic [31:0] map_reset_word(int word);
    logic [31:0] value;
    for (int i = 0; i < 8; i++)
      value[4*i +: 4] = map_reset_entry(8 * word + i);
    return value;
  endfunction

  localparam logic [31:0] MAP0_RESET  = map_reset_word(0);
  localparam logic [31:0] MAP1_RESET  = map_reset_word(1);

  // Below 16 conditions an entry of 8 or more may be refused, so random map words keep
  // every entry at 7 or less.
  localparam logic [31:0] MAP_ENTRIES = (CONDITIONS == 16) ? 32'hFFFF_FFFF : 32'h7777_7777;

  // row that the all-ones bit pattern selects through the reset map
  localparam int ONES_ROW             = (CONDITIONS == 16) ? 15 : 7;

  // sample and decision generators
  localparam int SMP_OFF     = 0;
  localparam int SMP_CHANNEL = 1;
  localparam int SMP_WHITE   = 2;
  localparam int SMP_FIXED   = 3;
  localparam int SMP_EXACT   = 4;
  localparam int SMP_RANDOM  = 5;
  localparam int SMP_OFFSET  = 6;

  localparam int DEC_OFF     = 0;
  localparam int DEC_ALIGNED = 1;
  localparam int DEC_RANDOM  = 2;
  localparam int DEC_ALWAYS  = 3;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real period_ns;
  real pclk_half_ns;

  // Both clocks start at 0 in their declaration. A four-state simulator would otherwise see a
  // falling edge at time 0 that a two-state one does not, and the random streams would part.
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         smp_valid;
  logic [31:0]  smp_data;
  logic         dec_valid;
  logic [3:0]   dec_bits;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;

  wire  [3:0]   upd_valid,  mdl_upd_valid;
  wire  [15:0]  upd_cond,   mdl_upd_cond;
  wire  [119:0] upd_tap,    mdl_upd_tap;
  wire  [39:0]  upd_bias,   mdl_upd_bias;
  wire  [39:0]  upd_mae,    mdl_upd_mae;
  wire  [29:0]  upd_target, mdl_upd_target;
  wire  [31:0]  apb_prdata, mdl_apb_prdata;
  wire          apb_pready, mdl_apb_pready;
  wire          apb_pslverr, mdl_apb_pslverr;
  wire          irq,        mdl_irq;
  wire  [15:0]  scan_out,   mdl_scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  npml_model #(.CONDITIONS(CONDITIONS)) model (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .dec_valid   (dec_valid),
    .dec_bits    (dec_bits),
    .upd_valid   (mdl_upd_valid),
    .upd_cond    (mdl_upd_cond),
    .upd_tap     (mdl_upd_tap),
    .upd_bias    (mdl_upd_bias),
    .upd_mae     (mdl_upd_mae),
    .upd_target  (mdl_upd_target),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (mdl_apb_prdata),
    .apb_pready  (mdl_apb_pready),
    .apb_pslverr (mdl_apb_pslverr),
    .irq         (mdl_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (mdl_scan_out)
  );

  // clk posedges fall at (k + 1/2) periods, so inputs change on the falling edge
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk drifts slowly against clk, and every rising edge is kept clear of both clk edges
  initial begin
    real next_edge;
    real phase;
    real quarter;
    pclk = 1'b0;
    next_edge = 0.3 * period_ns;
    forever begin
      #(next_edge - $realtime);
      pclk = ~pclk;
      next_edge = next_edge + pclk_half_ns + 0.0137;
      if (!pclk) begin
        quarter = period_ns / 2.0;
        phase = next_edge - quarter * $floor(next_edge / quarter);
        if (phase < 0.15 * quarter)
          next_edge = next_edge + 0.15 * quarter;
        else if (phase > 0.85 * quarter)
          next_edge = next_edge + 0.3 * quarter;
      end
    end
  end

  longint unsigned cycle;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, one stream per process so that runs repeat in any simulator
  longint unsigned rng_core;
  longint unsigned rng_apb;
  longint unsigned rng_main;

  function automatic int unsigned next_random(inout longint unsigned state);
    longint unsigned product;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(rng_main) % (high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return int'(next_random(rng_main) % 100) < percent;
  endfunction

  // ==========================================================================
  // Checker
  // ==========================================================================

  int  errors;
  int  reported;
  int  reported_checks;
  bit  check_core;
  bit  check_apb;
  bit  apb_read_pending;
  string case_list;

  task automatic report_mismatch(string signal, logic [127:0] expected, logic [127:0] actual);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("MISMATCH cycle %0d time %0.3f ns %s expected %h actual %h", cycle, $realtime, signal,
               expected, actual);
    end
  endtask

  // Checks keep their own count of lines, so a flood of output mismatches cannot hide them
  task automatic report_failure(string message);
    errors++;
    if (reported_checks < 40) begin
      reported_checks++;
      $display("CHECK FAILED cycle %0d time %0.3f ns %s", cycle, $realtime, message);
    end
  endtask

  // Coefficients loaded from a context without saved data are not compared, nor in the two
  // cycles after a load has replaced them.
  logic [2:0] undefined_seen;

  always @(negedge clk) begin
    undefined_seen = {undefined_seen[1:0], model.coefficients_undefined};
    if (check_core) begin
      if (upd_valid !== mdl_upd_valid)
        report_mismatch("upd_valid", 128'(mdl_upd_valid), 128'(upd_valid));
      if (upd_cond !== mdl_upd_cond)
        report_mismatch("upd_cond", 128'(mdl_upd_cond), 128'(upd_cond));
      if (undefined_seen == 3'b000) begin
        if (upd_tap !== mdl_upd_tap)
          report_mismatch("upd_tap", 128'(mdl_upd_tap), 128'(upd_tap));
        if (upd_bias !== mdl_upd_bias)
          report_mismatch("upd_bias", 128'(mdl_upd_bias), 128'(upd_bias));
        if (upd_mae !== mdl_upd_mae)
          report_mismatch("upd_mae", 128'(mdl_upd_mae), 128'(upd_mae));
        if (upd_target !== mdl_upd_target)
          report_mismatch("upd_target", 128'(mdl_upd_target), 128'(upd_target));
      end
    end
  end

  always @(negedge pclk)
    if (check_apb) begin
      if (apb_pready !== mdl_apb_pready)
        report_mismatch("apb_pready", 128'(mdl_apb_pready), 128'(apb_pready));
      if (apb_pslverr !== mdl_apb_pslverr)
        report_mismatch("apb_pslverr", 128'(mdl_apb_pslverr), 128'(apb_pslverr));
      if (irq !== mdl_irq)
        report_mismatch("irq", 128'(mdl_irq), 128'(irq));
      if (mdl_apb_pready && !model.prdata_undefined && apb_prdata !== mdl_apb_prdata)
        report_mismatch("apb_prdata", 128'(mdl_apb_prdata), 128'(apb_prdata));
    end

  // ==========================================================================
  // Sample and decision stream
  // ==========================================================================

  int          smp_mode;
  int          smp_rate;
  int          dec_mode;
  int          dec_rate;
  int          dec_credit;
  int          bits_mode;
  logic [3:0]  bits_const;
  int          bench_delay;
  int          noise_scale;
  int          sample_offset;

  logic        sent_valid [256];
  logic [3:0]  sent_bits  [256];
  int          channel_symbol [4];
  int          channel_noise_last;
  int          bench_drops;

  // workload measurement
  bit          measure;
  bit          track;
  int          latency_queue [$];
  int          latency_max;
  longint      adapted_samples;
  longint      measure_cycles;

  // monic channel taps in 1/1024
  localparam int CHANNEL_G1 = 768;
  localparam int CHANNEL_G2 = 358;
  localparam int CHANNEL_G3 = 102;

  function automatic int gaussian(int spread);
    int sum;
    sum = 0;
    for (int i = 0; i < 4; i++)
      sum += int'(next_random(rng_core) % 129) - 64;
    return sum * spread / 100;
  endfunction

  function automatic logic [7:0] quantize(int value_1024);
    int level;
    level = (value_1024 + 16) >>> 5;
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return 8'(level);
  endfunction

  function automatic logic [7:0] make_sample(logic bit_now);
    int symbol;
    int ideal;
    int noise;
    int white;
    symbol = bit_now ? 1 : -1;
    case (smp_mode)
      SMP_CHANNEL: begin
        ideal = 1024 * symbol + CHANNEL_G1 * channel_symbol[0] + CHANNEL_G2 * channel_symbol[1] +
                CHANNEL_G3 * channel_symbol[2];
        white = gaussian(noise_scale);
        noise = white + (channel_noise_last * 6) / 10;
        if (symbol != channel_symbol[0])
          noise = noise * 3 / 2;
        channel_noise_last = white;
        return quantize(ideal + noise);
      end
      SMP_WHITE:  return quantize(1024 * symbol + gaussian(noise_scale));
      SMP_FIXED:  return 8'(32 * symbol + ((next_random(rng_core) & 1) ? 8 : -8));
      SMP_EXACT:  return 8'(32 * symbol);
      SMP_OFFSET: return 8'(32 * symbol + sample_offset);
      default:    return 8'(next_random(rng_core));
    endcase
  endfunction

  always @(negedge clk) begin
    longint unsigned edge_index;
    longint unsigned paired;
    logic [3:0]  bits;
    logic [31:0] data;
    logic        send;
    #0.01;
    edge_index = cycle + 1;
    case (bits_mode)
      1:       bits = bits_const;
      default: bits = 4'(next_random(rng_core));
    endcase
    for (int j = 0; j < 4; j++) begin
      data[8*j +: 8] = make_sample(bits[j]);
      channel_symbol[2] = channel_symbol[1];
      channel_symbol[1] = channel_symbol[0];
      channel_symbol[0] = bits[j] ? 1 : -1;
    end
    send = (smp_mode != SMP_OFF) && (int'(next_random(rng_core) % 100) < smp_rate);
    smp_valid <= send;
    smp_data  <= send ? data : 32'(next_random(rng_core));
    sent_valid[edge_index % 256] = send;
    sent_bits[edge_index % 256]  = bits;

    paired = (edge_index - longint'(bench_delay)) % 256;
    send = 1'b0;
    bits = 4'(next_random(rng_core));
    if (dec_mode == DEC_ALIGNED) begin
      send = sent_valid[paired] && (int'(next_random(rng_core) % 100) < dec_rate);
      bits = sent_bits[paired];
    end else if (dec_mode == DEC_ALWAYS) begin
      send = int'(next_random(rng_core) % 100) < dec_rate;
      bits = sent_bits[paired];
    end else if (dec_mode == DEC_RANDOM) begin
      send = int'(next_random(rng_core) % 100) < dec_rate;
    end
    if (dec_credit >= 0) begin
      if (dec_credit == 0)
        send = 1'b0;
      else if (send)
        dec_credit--;
    end
    dec_valid <= send;
    dec_bits  <= bits;
    if (send && !sent_valid[paired] && rst_n)
      bench_drops++;
    if (track && send)
      latency_queue.push_back(int'(edge_index));
  end

  // workload figures: each written group shows on the bus in exactly one cycle
  always @(negedge clk)
    if (track) begin
      if (measure)
        measure_cycles++;
      if (upd_valid != 4'h0) begin
        int started;
        if (latency_queue.size() == 0) begin
          report_failure("update bus row with no decision group in flight");
        end else begin
          started = latency_queue.pop_front();
          if (measure) begin
            adapted_samples += 4;
            if (int'(cycle + 1) - started > latency_max)
              latency_max = int'(cycle + 1) - started;
          end
        end
      end
    end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_busy;
  bit          apb_abort;
  logic        last_error;
  logic [31:0] last_rdata;
  int          apb_idle_noise;

  // address, data and direction wander while the bus is idle
  always @(negedge pclk)
    if (!apb_busy && apb_idle_noise != 0) begin
      apb_paddr  <= 12'(next_random(rng_apb));
      apb_pwdata <= next_random(rng_apb);
      apb_pwrite <= 1'(next_random(rng_apb));
    end

  // One transfer; it ends on the falling edge at which pready is seen, with the bus still driven
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit immediate = 1'b0);
    int waited;
    apb_busy = 1'b1;
    if (!immediate)
      @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    #0.001;
    while (apb_pready !== 1'b1 && !apb_abort) begin
      @(negedge pclk);
      #0.001;
      waited++;
      if (waited > 400) begin
        report_failure($sformatf("APB transfer to %h got no pready", addr));
        finish_bench();
      end
    end
    last_error = apb_pslverr;
    last_rdata = apb_prdata;
    if (apb_abort) begin
      last_error = 1'bx;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task automatic apb_release();
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy     = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_transfer(1'b1, addr, data);
    apb_release();
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, 32'h0);
    data = last_rdata;
    apb_release();
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic error);
    apb_write(addr, data);
    if (last_error !== error)
      report_failure($sformatf("write %h to %h ended with pslverr %b, expected %b", data, addr,
                               last_error, error));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic error);
    logic [31:0] data;
    apb_read(addr, data);
    if (last_error !== error || data !== expected)
      report_failure($sformatf("read of %h gave %h pslverr %b, expected %h pslverr %b", addr, data,
                               last_error, expected, error));
  endtask

  function automatic logic [11:0] row_address(int row, int field);
    return 12'(int'(ROW) + 32 * row + 4 * field);
  endfunction

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the APB side sees the end of a core reset four pclk edges later
  task automatic core_reset(int cycles);
    pulse_core_reset(cycles);
    wait_pclk(5);
    bench_delay = 16;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_all();
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_pclk(3);
    // a slow clk takes its reset only after the fourth pclk edge
    wait (model.core_reset === 1'b1);
    repeat (2) @(negedge clk);
    check_core = 1'b1;
    check_apb  = 1'b1;
    wait_pclk(1);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(3);
  endtask

  // Quiet the stream and let every group in flight reach the bus
  task automatic drain();
    smp_mode   = SMP_OFF;
    dec_mode   = DEC_OFF;
    dec_credit = -1;
    wait_cycles(EAST_STAGE + 4);
  endtask

  task automatic stream(int samples, int decisions, int bits);
    smp_mode   = samples;
    smp_rate   = 100;
    dec_mode   = decisions;
    dec_rate   = 100;
    dec_credit = -1;
    bits_mode  = bits;
  endtask

  task automatic set_delay(int delay);
    write_expect(DELAY, 32'(delay), 1'b0);
    bench_delay = delay;
  endtask

  task automatic set_target(int g1, int g2, int g3);
    write_expect(TARGET1, 32'(g1), 1'b0);
    write_expect(TARGET1 + 4, 32'(g2), 1'b0);
    write_expect(TARGET1 + 8, 32'(g3), 1'b0);
  endtask

  task automatic set_map_all(int condition);
    logic [31:0] word;
    for (int i = 0; i < 8; i++)
      word[4*i +: 4] = 4'(condition);
    write_expect(MAP0, word, 1'b0);
    write_expect(MAP1, word, 1'b0);
  endtask

  task automatic set_row(int row, int p1, int p2, int p3, int bias, int mae);
    write_expect(row_address(row, 0), 32'(p1), 1'b0);
    write_expect(row_address(row, 1), 32'(p2), 1'b0);
    write_expect(row_address(row, 2), 32'(p3), 1'b0);
    write_expect(row_address(row, 3), 32'(bias), 1'b0);
    write_expect(row_address(row, 4), 32'(mae), 1'b0);
  endtask

  // Read every row and the target back; the checker compares each read with the model
  task automatic read_back_coefficients();
    logic [31:0] data;
    for (int row = 0; row < CONDITIONS; row++)
      for (int field = 0; field < 5; field++)
        apb_read(row_address(row, field), data);
    for (int i = 0; i < 3; i++)
      apb_read(TARGET1 + 12'(4 * i), data);
  endtask

  task automatic start_case(string name);
    $display("CASE %s (cycle %0d)", name, cycle);
    case_list = {case_list, " ", name};
  endtask

  function automatic longint model_row_field(int row, int field);
    if (field < 3)
      return model.row_tap[row][field];
    if (field == 3)
      return model.row_bias[row];
    return model.row_mae[row];
  endfunction

  task automatic dump_rows();
    if (!$test$plusargs("dump"))
      return;
    for (int row = 0; row < CONDITIONS; row++)
      $display("row %2d taps %8.4f %8.4f %8.4f bias %8.4f mae %8.4f", row,
               real'(model.row_tap[row][0]) / 262144.0, real'(model.row_tap[row][1]) / 262144.0,
               real'(model.row_tap[row][2]) / 262144.0, real'(model.row_bias[row]) / 262144.0,
               real'(model.row_mae[row]) / 262144.0);
    $display("target %8.4f %8.4f %8.4f", real'(model.target[0]) / 262144.0,
             real'(model.target[1]) / 262144.0, real'(model.target[2]) / 262144.0);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int steady;
    real gsps;
    start_case("workload");
    if (!$value$plusargs("cycles=%d", steady))
      steady = 20000;
    set_target(196608, 91750, 26214);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    noise_scale = 100;
    track = 1'b1;
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);

    // warm-up: the pairing delay and the adaptation loop
    wait_cycles(bench_delay + 4 * EAST_STAGE);
    measure = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(steady);
    measure = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain();
    track = 1'b0;

    gsps = real'(adapted_samples) / (real'(measure_cycles) * period_ns);
    $display("FIGURE adapt_gsps %0.3f", gsps);
    $display("FIGURE update_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (latency_max != UPDATE_LATENCY)
      report_failure($sformatf("update latency %0d cycles, expected %0d", latency_max, UPDATE_LATENCY));
    if (adapted_samples != 4 * measure_cycles)
      report_failure($sformatf("%0d samples adapted in %0d cycles", adapted_samples, measure_cycles));
    write_expect(CTRL, 32'h1E, 1'b0);
    dump_rows();
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  // outputs must be known from the first clock after reset on
  task automatic check_outputs_known(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if ($isunknown({upd_valid, upd_cond, upd_tap, upd_bias, upd_mae, upd_target}))
        report_failure("update bus unknown after reset");
      if ($isunknown({apb_pready, apb_pslverr, irq}))
        report_failure("APB outputs unknown after reset");
    end
  endtask

  task automatic wait_handshake_idle();
    int waited;
    waited = 0;
    while (model.request || model.acknowledge || model.acknowledge_sync != 3'h0) begin
      @(negedge pclk);
      waited++;
      if (waited > 100) begin
        report_failure("handshake did not return to idle");
        return;
      end
    end
  endtask

  task automatic wait_command_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
    end while (!data[2] && polls < 20);
    if (!data[2])
      report_failure("command did not finish");
    write_expect(STATUS, 32'h4, 1'b0);
  endtask

  task automatic command(int op, int context_index);
    write_expect(CMD, 32'(op) | (32'(context_index) << 8), 1'b0);
    if (op != 0)
      wait_command_done();
  endtask

  task automatic random_row(int row, output int values [5]);
    for (int field = 0; field < 4; field++)
      values[field] = pick(-524288, 524287);
    values[4] = pick(0, 524287);
    set_row(row, values[0], values[1], values[2], values[3], values[4]);
  endtask

  function automatic logic [31:0] sext(int value);
    return 32'(value);
  endfunction

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] data;
    int count;

    start_case("R1_outputs_known_after_reset");
    check_outputs_known(60);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(3);
    check_outputs_known(20);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_outputs_known(60);

    start_case("pairing_at_delay_ends");
    for (int k = 0; k < 2; k++) begin
      set_delay(k == 0 ? 4 : 250);
      write_expect(CTRL, CTRL_ALL, 1'b0);
      stream(SMP_CHANNEL, DEC_ALIGNED, 0);
      wait_cycles(bench_delay + 200);
      drain();
      write_expect(CTRL, 32'h1E, 1'b0);
      read_expect(ALIGN_COUNT, 32'h0, 1'b0);
    end
    set_delay(16);

    start_case("core_reset_alone_mid_traffic");
    write_expect(CTRL, CTRL_ALL, 1'b0);
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    wait_cycles(120);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(60);
        rst_n = 1'b1;
      end
      begin
        // an access during the reset, then one in the first pclk cycle after it
        wait_cycles(2);
        apb_read(ADAPT_COUNT, data);
        if (last_error !== 1'b1)
          report_failure("access during a core reset did not end with an error");
        @(posedge rst_n);
        apb_transfer(1'b0, CTRL, 32'h0);
        apb_release();
      end
    join
    wait_handshake_idle();
    wait_cycles(bench_delay + 40);
    read_expect(ALIGN_COUNT, 32'h0, 1'b0);
    read_expect(CTRL, 32'h1E, 1'b0);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    wait_cycles(200);

    start_case("core_reset_release_with_transfers");
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          wait_cycles(k + 2);
          rst_n = 1'b1;
        end
        begin
          @(posedge rst_n);
          apb_transfer(1'b1, IRQ_EN, 32'h1, 1'b1);
          apb_release();
        end
      join
      wait_handshake_idle();
      wait_cycles(60);
      apb_read(IRQ_EN, data);
    end
    write_expect(CTRL, CTRL_ALL, 1'b0);
    wait_cycles(100);

    start_case("apb_reset_alone_mid_traffic");
    for (int k = 0; k < 4; k++) begin
      fork
        begin
          apb_transfer(1'b0, ADAPT_COUNT, 32'h0);
          if (!apb_abort)
            apb_release();
        end
        begin
          wait_pclk(1 + k);
          @(negedge pclk);
          apb_abort = 1'b1;
          presetn = 1'b0;
          wait_pclk(1 + k % 2);
          presetn = 1'b1;
        end
      join
      apb_abort = 1'b0;
      apb_busy  = 1'b0;
      // a transfer in the first pclk cycle after the reset ends
      apb_transfer(1'b0, ADAPT_COUNT, 32'h0, 1'b1);
      apb_release();
      wait_handshake_idle();
      read_expect(CTRL, CTRL_ALL, 1'b0);
    end

    start_case("R2_core_reset_keeps_pairing");
    core_reset(4);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    wait_cycles(300);
    read_expect(ALIGN_COUNT, 32'h0, 1'b0);
    read_expect(STATUS, 32'h0, 1'b0);

    start_case("R2_equalizer_stopped_alone");
    bench_drops = 0;
    dec_mode = DEC_ALWAYS;
    smp_mode = SMP_OFF;
    wait_cycles(50);
    smp_mode = SMP_CHANNEL;
    wait_cycles(bench_delay + 60);
    dec_mode = DEC_ALIGNED;
    wait_cycles(100);
    $display("  decisions sent to empty slots: %0d", bench_drops);
    read_expect(ALIGN_COUNT, 32'(bench_drops), 1'b0);
    if (bench_drops < 40)
      report_failure("too few decisions met empty slots");
    read_expect(STATUS, 32'h1, 1'b0);
    write_expect(STATUS, 32'h1, 1'b0);
    write_expect(ALIGN_COUNT, 32'h0, 1'b0);

    start_case("R2_detector_stopped_alone");
    dec_mode = DEC_OFF;
    wait_cycles(300);
    dec_mode = DEC_ALIGNED;
    wait_cycles(300);
    read_expect(ALIGN_COUNT, 32'h0, 1'b0);

    start_case("test_mode_resets");
    drain();
    write_expect(CTRL, 32'h1E, 1'b0);
    @(negedge clk);
    test_mode = 1'b1;
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    for (int k = 0; k < 4; k++)
      fork
        pulse_core_reset(2 + 5 * k);
        begin
          @(posedge rst_n);
          apb_transfer(1'b0, CTRL, 32'h0, k % 2 == 1);
          apb_release();
        end
      join
    // an access while rst_n is held low: the watch is bypassed too
    fork
      pulse_core_reset(60);
      begin
        wait_cycles(5);
        apb_read(CTRL, data);
        if (last_error !== 1'b1)
          report_failure("access during a core reset in test mode did not end with an error");
        read_expect(ID, {16'h4E50, 8'h01, 8'(CONDITIONS)}, 1'b0);
      end
    join
    wait_handshake_idle();
    bench_delay = 16;
    wait_cycles(30);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    wait_cycles(200);
    pulse_apb_reset(2);
    read_expect(CTRL, CTRL_ALL, 1'b0);
    drain();
    write_expect(CTRL, 32'h1E, 1'b0);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(20);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: handshake
  // ==========================================================================

  // Handshake phases, found from the model's own crossing registers
  task automatic wait_phase(int phase);
    case (phase)
      0: @(posedge model.request);
      1: wait (model.request_sync[1] === 1'b1);
      2: @(posedge model.acknowledge);
      3: wait (model.acknowledge_sync[1] === 1'b1);
      4: @(negedge model.request);
      default: @(negedge model.acknowledge);
    endcase
  endtask

  task automatic start_access(int kind);
    case (kind)
      0: apb_transfer(1'b1, row_address(3, 1), 32'(pick(-524288, 524287)));
      1: apb_transfer(1'b1, CMD, 32'h3);
      2: apb_transfer(1'b1, CMD, 32'h0502);
      3: apb_transfer(1'b1, STATUS, 32'h7);
      4: apb_transfer(1'b1, ALIGN_COUNT, 32'h0);
      default: apb_transfer(1'b0, TARGET1, 32'h0);
    endcase
  endtask

  task automatic run_handshake();
    int widths [3] = '{1, 3, 12};
    logic [31:0] data;

    stream(SMP_CHANNEL, DEC_ALIGNED, 0);

    // rst_n falls within a pclk cycle of the slave seeing the acknowledge, after the write
    // has taken effect. The watch reports it two edges later, no later than completion.
    start_case("core_reset_before_completion");
    for (int k = 0; k < 4; k++) begin
      fork
        begin
          apb_transfer(1'b1, IRQ_EN, 32'(k + 1));
          if (last_error !== 1'b1)
            report_failure("IRQ_EN write with a core reset before completion ended without an error");
          apb_release();
        end
        begin
          @(posedge model.request);
          wait (model.acknowledge_sync[1] === 1'b1);
          @(negedge pclk);
          #(2.2 * k);
          rst_n = 1'b0;
          wait_cycles(1 + 3 * k);
          rst_n = 1'b1;
        end
      join
      wait_handshake_idle();
      wait_pclk(5);
      read_expect(IRQ_EN, 32'h0, 1'b0);
    end

    // A one-cycle rst_n pulse meets a CTRL write that sets ADAPT_EN. At 1 ns after the
    // request rises the clk side has not yet taken it, and the request is still up when
    // that reset ends. At 4 ns the write has been taken and the reset undoes it. In the
    // last pass the pulse comes first and the request rises as the clk side leaves its
    // reset. Each time adaptation stays off and the next accesses are accepted.
    start_case("core_reset_before_the_request_is_taken");
    command(2, 6);
    for (int k = 0; k < 3; k++) begin
      wait_handshake_idle();
      fork
        begin
          if (k == 2)
            @(negedge pclk);
          apb_transfer(1'b1, CTRL, CTRL_ALL, k == 2);
          if (last_error !== 1'b1)
            report_failure("CTRL write met by a core reset ended without an error");
          apb_release();
        end
        begin
          if (k == 2) begin
            @(negedge pclk);
            #0.4;
          end else begin
            @(posedge model.request);
            #(k == 0 ? 1.0 : 4.0);
          end
          rst_n = 1'b0;
          #(period_ns);
          rst_n = 1'b1;
        end
      join
      wait_handshake_idle();
      wait_pclk(5);
      read_expect(CTRL, 32'h1E, 1'b0);
      write_expect(MAP0, 32'h0123_4567, 1'b0);
      command(1, 6);
      write_expect(MAP0, MAP0_RESET, 1'b0);
    end

    start_case("R3_core_reset_pulses_at_each_handshake_phase");
    for (int phase = 0; phase < 6; phase++)
      for (int w = 0; w < 3; w++) begin
        fork
          begin
            start_access((phase * 3 + w) % 6);
            apb_release();
          end
          begin
            fork
              begin
                wait_phase(phase);
                @(negedge clk);
                rst_n = 1'b0;
                wait_cycles(widths[w]);
                rst_n = 1'b1;
              end
              wait_pclk(40);
            join_any
            disable fork;
            rst_n = 1'b1;
          end
        join
        wait_handshake_idle();
        wait_cycles(30);
        read_expect(CTRL, 32'h1E, 1'b0);
        if (phase == 2 && w == 0) begin
          write_expect(IRQ_EN, 32'h7, 1'b0);
          write_expect(CTRL, CTRL_ALL, 1'b0);
          wait_cycles(150);
          write_expect(CTRL, 32'h1E, 1'b0);
        end
      end

    start_case("R3_apb_reset_at_each_handshake_phase");
    for (int phase = 0; phase < 6; phase++)
      for (int w = 1; w <= 2; w++) begin
        fork
          begin
            start_access(phase);
            if (!apb_abort)
              apb_release();
          end
          begin
            fork
              begin
                wait_phase(phase);
                @(negedge pclk);
                apb_abort = 1'b1;
                presetn = 1'b0;
                wait_pclk(w);
                presetn = 1'b1;
              end
              wait_pclk(40);
            join_any
            disable fork;
            presetn = 1'b1;
          end
        join
        apb_abort = 1'b0;
        apb_busy  = 1'b0;
        apb_transfer(1'b0, CTRL, 32'h0, 1'b1);
        apb_release();
        wait_handshake_idle();
        read_expect(CTRL, 32'h1E, 1'b0);
      end

    start_case("back_to_back_transfers");
    for (int k = 0; k < 6; k++) begin
      apb_transfer(1'b1, IRQ_EN, 32'(k));
      apb_transfer(1'b0, IRQ_EN, 32'h0);
      if (last_rdata !== 32'(k % 8))
        report_failure("back-to-back read after write returned stale data");
      apb_transfer(1'b0, ID, 32'h0);
      apb_transfer(1'b1, row_address(k, 0), 32'(k * 1000));
      apb_release();
    end
    write_expect(IRQ_EN, 32'h0, 1'b0);

    start_case("R12_irq_low_after_clearing_access");
    for (int bit_index = 0; bit_index < 3; bit_index += 2) begin
      write_expect(IRQ_EN, 32'h1 << bit_index, 1'b0);
      if (bit_index == 0) begin
        dec_mode = DEC_ALWAYS;
        smp_mode = SMP_OFF;
        wait_cycles(30);
        dec_mode = DEC_OFF;
        wait_cycles(bench_delay + 10);
        smp_mode = SMP_CHANNEL;
      end else begin
        write_expect(CMD, 32'h3, 1'b0);
      end
      wait_pclk(6);
      if (irq !== 1'b1)
        report_failure("irq did not rise for its status bit");
      apb_transfer(1'b1, STATUS, 32'h1 << bit_index);
      if (irq !== 1'b0)
        report_failure("irq still high in the cycle in which the clearing write completes");
      apb_release();
      #0.001;
      if (irq !== 1'b0)
        report_failure("irq still high in the cycle after the clearing write completed");
      dec_mode = DEC_ALIGNED;
      wait_cycles(bench_delay + 20);
    end
    write_expect(IRQ_EN, 32'h0, 1'b0);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic check_step_field(int offset, int low, int high);
    logic [31:0] base;
    logic [31:0] value;
    apb_read(STEP, base);
    for (int v = low - 1; v <= high + 1; v++) begin
      if (v < 0)
        continue;
      if (v > low && v < high)
        continue;
      value = base;
      value[offset +: 5] = 5'(v);
      write_expect(STEP, value, (v < low || v > high));
      if (v >= low && v <= high)
        base = value;
      read_expect(STEP, base, 1'b0);
    end
    value = base;
    value[offset +: 5] = 5'h1F;
    write_expect(STEP, value, 1'b1);
    read_expect(STEP, base, 1'b0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    int          values [5];

    start_case("reset_values");
    read_expect(ID, {16'h4E50, 8'h01, 8'(CONDITIONS)}, 1'b0);
    read_expect(CTRL, 32'h1E, 1'b0);
    read_expect(DELAY, 32'd16, 1'b0);
    read_expect(STEP, STEP_RESET, 1'b0);
    read_expect(MAP0, MAP0_RESET, 1'b0);
    read_expect(MAP1, MAP1_RESET, 1'b0);
    for (int i = 0; i < 3; i++)
      read_expect(TARGET1 + 12'(4 * i), 32'h0, 1'b0);
    read_expect(STATUS, 32'h0, 1'b0);
    read_expect(IRQ_EN, 32'h0, 1'b0);
    read_expect(CMD, 32'h0, 1'b0);
    read_expect(ALIGN_COUNT, 32'h0, 1'b0);
    read_expect(ADAPT_COUNT, 32'h0, 1'b0);
    for (int row = 0; row < CONDITIONS; row++)
      for (int field = 0; field < 5; field++)
        read_expect(row_address(row, field), 32'h0, 1'b0);

    start_case("register_read_write");
    for (int k = 0; k < 6; k++) begin
      value = next_random(rng_main) & 32'hFFFF_FFFE;
      write_expect(CTRL, value, 1'b0);
      read_expect(CTRL, value & 32'h1F, 1'b0);
      value = next_random(rng_main);
      write_expect(IRQ_EN, value, 1'b0);
      read_expect(IRQ_EN, value & 32'h7, 1'b0);
      value = 32'(pick(4, 250));
      write_expect(DELAY, value, 1'b0);
      read_expect(DELAY, value, 1'b0);
      value = {8'(pick(0, 18)), 8'(pick(5, 12)), 8'(pick(0, 18)), 8'(pick(0, 21))};
      write_expect(STEP, value, 1'b0);
      read_expect(STEP, value, 1'b0);
      value = next_random(rng_main) & MAP_ENTRIES;
      write_expect(MAP0, value, 1'b0);
      read_expect(MAP0, value, 1'b0);
      value = next_random(rng_main) & MAP_ENTRIES;
      write_expect(MAP1, value, 1'b0);
      read_expect(MAP1, value, 1'b0);
      for (int i = 0; i < 3; i++) begin
        value = next_random(rng_main);
        write_expect(TARGET1 + 12'(4 * i), value, 1'b0);
        read_expect(TARGET1 + 12'(4 * i), {{12{value[19]}}, value[19:0]}, 1'b0);
      end
    end
    write_expect(CTRL, 32'h1E, 1'b0);
    write_expect(DELAY, 32'd16, 1'b0);
    write_expect(STEP, STEP_RESET, 1'b0);
    write_expect(MAP0, MAP0_RESET, 1'b0);
    write_expect(MAP1, MAP1_RESET, 1'b0);

    start_case("row_fields");
    for (int row = 0; row < CONDITIONS; row++) begin
      random_row(row, values);
      for (int field = 0; field < 5; field++)
        read_expect(row_address(row, field), sext(values[field]), 1'b0);
    end
    write_expect(row_address(2, 0), 32'hFFF8_0000, 1'b0);
    read_expect(row_address(2, 0), 32'hFFF8_0000, 1'b0);
    write_expect(row_address(2, 4), 32'h0007_FFFF, 1'b0);
    read_expect(row_address(2, 4), 32'h0007_FFFF, 1'b0);

    start_case("id_write_refused");
    write_expect(ID, 32'h1234_5678, 1'b1);
    write_expect(ID | 12'h2, 32'h0, 1'b1);
    read_expect(ID, {16'h4E50, 8'h01, 8'(CONDITIONS)}, 1'b0);

    start_case("paddr_low_bits_ignored");
    write_expect(CTRL | 12'h1, 32'h0C, 1'b0);
    read_expect(CTRL | 12'h2, 32'h0C, 1'b0);
    read_expect(CTRL | 12'h3, 32'h0C, 1'b0);
    write_expect(CTRL | 12'h3, 32'h1E, 1'b0);

    start_case("R9_exponent_range_ends");
    check_step_field(0, 0, 21);
    check_step_field(8, 0, 18);
    check_step_field(16, 5, 12);
    check_step_field(24, 0, 18);
    write_expect(STEP, STEP_RESET, 1'b0);

    start_case("R4_mae_exponent_4_refused");
    write_expect(STEP, (STEP_RESET & 32'hFFE0_FFFF) | (32'd4 << 16), 1'b1);
    read_expect(STEP, STEP_RESET, 1'b0);

    start_case("delay_range_ends");
    write_expect(DELAY, 32'd3, 1'b1);
    write_expect(DELAY, 32'd0, 1'b1);
    read_expect(DELAY, 32'd16, 1'b0);
    write_expect(DELAY, 32'd4, 1'b0);
    write_expect(DELAY, 32'd250, 1'b0);
    write_expect(DELAY, 32'd251, 1'b1);
    write_expect(DELAY, 32'd255, 1'b1);
    read_expect(DELAY, 32'd250, 1'b0);
    write_expect(DELAY, 32'd16, 1'b0);

    start_case("R11_map_write_with_adaptation_enabled");
    write_expect(CTRL, CTRL_ALL, 1'b0);
    write_expect(MAP0, 32'h0, 1'b1);
    write_expect(MAP1, 32'h0, 1'b1);
    read_expect(MAP0, MAP0_RESET, 1'b0);
    read_expect(MAP1, MAP1_RESET, 1'b0);

    start_case("writes_refused_with_adaptation_enabled");
    write_expect(DELAY, 32'd20, 1'b1);
    write_expect(TARGET1, 32'h100, 1'b1);
    write_expect(TARGET1 + 8, 32'h100, 1'b1);
    write_expect(row_address(1, 0), 32'h100, 1'b1);
    write_expect(row_address(1, 4), 32'h100, 1'b1);
    write_expect(CMD, 32'h3, 1'b1);
    write_expect(STEP, STEP_RESET, 1'b0);
    write_expect(IRQ_EN, 32'h0, 1'b0);
    read_expect(DELAY, 32'd16, 1'b0);
    write_expect(CTRL, 32'h1E, 1'b0);
    read_expect(STATUS, 32'h0, 1'b0);

    start_case("R10_map_entries_below_conditions");
    if (CONDITIONS == 16) begin
      $display("  CONDITIONS = 16: every 4-bit map entry is below it, so no entry can be refused");
      write_expect(MAP0, 32'hFFFF_FFFF, 1'b0);
      write_expect(MAP1, 32'hFFFF_FFFF, 1'b0);
      read_expect(MAP1, 32'hFFFF_FFFF, 1'b0);
    end else begin
      $display("  CONDITIONS = %0d: an entry of %0d or 15 in any position is refused", CONDITIONS,
               CONDITIONS);
      for (int word = 0; word < 2; word++)
        for (int entry = 0; entry < 8; entry++) begin
          logic [11:0] addr;
          logic [31:0] base;
          logic [31:0] value;
          addr  = (word == 0) ? MAP0 : MAP1;
          base  = (word == 0) ? MAP0_RESET : MAP1_RESET;
          value = base;
          value[4*entry +: 4] = 4'(CONDITIONS);
          write_expect(addr, value, 1'b1);
          value[4*entry +: 4] = 4'hF;
          write_expect(addr, value, 1'b1);
          read_expect(addr, base, 1'b0);
          value[4*entry +: 4] = 4'(CONDITIONS - 1);
          write_expect(addr, value, 1'b0);
          read_expect(addr, value, 1'b0);
          write_expect(addr, base, 1'b0);
        end
    end
    write_expect(MAP0, MAP0_RESET, 1'b0);
    write_expect(MAP1, MAP1_RESET, 1'b0);

    start_case("row_mae_bit_19_refused");
    write_expect(row_address(5, 4), 32'h0008_0000, 1'b1);
    write_expect(row_address(5, 4), 32'h000F_FFFF, 1'b1);

    start_case("row_address_errors");
    for (int field = 5; field < 8; field++) begin
      read_expect(row_address(0, field), 32'h0, 1'b1);
      write_expect(row_address(CONDITIONS - 1, field), 32'h5, 1'b1);
    end
    read_expect(row_address(CONDITIONS, 0), 32'h0, 1'b1);
    write_expect(row_address(CONDITIONS, 0), 32'h5, 1'b1);
    read_expect(12'hFFC, 32'h0, 1'b1);
    write_expect(12'hFFC, 32'h5, 1'b1);

    start_case("unmapped_addresses");
    for (int k = 0; k < 6; k++) begin
      logic [11:0] addr;
      addr = (k < 3) ? 12'(12'h038 + 4 * k) : 12'(pick(16'h040, 16'h0FF));
      read_expect(addr, 32'h0, 1'b1);
      write_expect(addr, next_random(rng_main), 1'b1);
    end
    read_expect(CTRL, 32'h1E, 1'b0);

    start_case("counters");
    stream(SMP_OFF, DEC_OFF, 0);
    wait_cycles(bench_delay + 4);
    dec_mode = DEC_ALWAYS;
    dec_credit = 37;
    wait_cycles(60);
    smp_mode = SMP_CHANNEL;
    dec_mode = DEC_OFF;
    wait_cycles(bench_delay + 10);
    read_expect(ALIGN_COUNT, 32'd37, 1'b0);
    read_expect(ALIGN_COUNT, 32'd37, 1'b0);
    write_expect(ALIGN_COUNT, 32'h1234, 1'b0);
    read_expect(ALIGN_COUNT, 32'd0, 1'b0);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    dec_mode = DEC_ALIGNED;
    dec_credit = 25;
    wait_cycles(60);
    read_expect(ADAPT_COUNT, 32'd100, 1'b0);
    read_expect(ADAPT_COUNT, 32'd100, 1'b0);
    write_expect(ADAPT_COUNT, 32'h0, 1'b0);
    read_expect(ADAPT_COUNT, 32'd0, 1'b0);
    dec_credit = -1;
    wait_cycles(100);
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    write_expect(STATUS, 32'h7, 1'b0);

    start_case("align_count_stops_at_ffff");
    stream(SMP_OFF, DEC_OFF, 0);
    wait_cycles(bench_delay + 4);
    write_expect(ALIGN_COUNT, 32'h0, 1'b0);
    dec_mode = DEC_ALWAYS;
    wait_cycles(65535 + 40);
    dec_mode = DEC_OFF;
    wait_cycles(10);
    read_expect(ALIGN_COUNT, 32'h0000_FFFF, 1'b0);
    write_expect(ALIGN_COUNT, 32'h0, 1'b0);
    read_expect(ALIGN_COUNT, 32'h0, 1'b0);
    write_expect(STATUS, 32'h1, 1'b0);

    start_case("status_bits_and_irq_enables");
    // SAT from a target held at its rail with full steps
    set_target(524287, -524288, 524287);
    write_expect(STEP, 32'h000A_0E0C, 1'b0);
    write_expect(CTRL, 32'h11, 1'b0);
    stream(SMP_RANDOM, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 40);
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    write_expect(CMD, 32'h3, 1'b0);
    stream(SMP_OFF, DEC_ALWAYS, 0);
    wait_cycles(bench_delay + 8);
    dec_mode = DEC_OFF;
    wait_cycles(10);
    read_expect(STATUS, 32'h7, 1'b0);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_expect(IRQ_EN, 32'h1 << bit_index, 1'b0);
      wait_pclk(2);
      if (irq !== 1'b1)
        report_failure($sformatf("irq low with status bit %0d set and enabled", bit_index));
    end
    write_expect(IRQ_EN, 32'h0, 1'b0);
    wait_pclk(2);
    if (irq !== 1'b0)
      report_failure("irq high with every enable off");
    write_expect(IRQ_EN, 32'h7, 1'b0);
    write_expect(STATUS, 32'h0, 1'b0);
    read_expect(STATUS, 32'h7, 1'b0);
    write_expect(STATUS, 32'h2, 1'b0);
    read_expect(STATUS, 32'h5, 1'b0);
    write_expect(STATUS, 32'h1, 1'b0);
    read_expect(STATUS, 32'h4, 1'b0);
    write_expect(STATUS, 32'hFFFF_FFFF, 1'b0);
    read_expect(STATUS, 32'h0, 1'b0);
    wait_pclk(2);
    if (irq !== 1'b0)
      report_failure("irq high after every status bit was cleared");
    write_expect(IRQ_EN, 32'h0, 1'b0);

    start_case("command_register");
    read_expect(CMD, 32'h0, 1'b0);
    write_expect(CMD, 32'h0000_1F00, 1'b0);
    wait_cycles(30);
    read_expect(STATUS, 32'h0, 1'b0);
    set_target(0, 0, 0);
    write_expect(STEP, STEP_RESET, 1'b0);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: context
  // ==========================================================================

  int saved_rows [32][CONDITIONS][5];
  int saved_target [32][3];

  task automatic fill_coefficients(int context_index);
    int values [5];
    for (int row = 0; row < CONDITIONS; row++) begin
      random_row(row, values);
      for (int field = 0; field < 5; field++)
        saved_rows[context_index][row][field] = values[field];
    end
    for (int i = 0; i < 3; i++)
      saved_target[context_index][i] = pick(-524288, 524287);
    set_target(saved_target[context_index][0], saved_target[context_index][1],
               saved_target[context_index][2]);
  endtask

  task automatic expect_context(int context_index);
    for (int row = 0; row < CONDITIONS; row++)
      for (int field = 0; field < 5; field++)
        read_expect(row_address(row, field), sext(saved_rows[context_index][row][field]), 1'b0);
    for (int i = 0; i < 3; i++)
      read_expect(TARGET1 + 12'(4 * i), sext(saved_target[context_index][i]), 1'b0);
  endtask

  int bus_rows;
  always @(negedge clk)
    for (int s = 0; s < 4; s++)
      if (upd_valid[s])
        bus_rows++;

  // slot 0 of each row as a load sent it, and the target after the load
  logic [49:0] load_view   [2][16];
  logic [29:0] target_view [2];
  int          load_pass;

  always @(negedge clk)
    if (load_pass >= 0 && upd_valid[0])
      load_view[load_pass][upd_cond[3:0]] = {upd_tap[29:0], upd_bias[9:0], upd_mae[9:0]};

  // A context without saved data holds whatever its SRAM words hold. Its load must run and end
  // like any other, and two loads of it must give the same rows and target.
  task automatic load_unsaved_context(int context_index);
    logic [31:0] data;
    for (int pass = 0; pass < 2; pass++) begin
      bus_rows  = 0;
      load_pass = pass;
      command(1, context_index);
      load_pass = -1;
      target_view[pass] = upd_target;
      if (bus_rows != CONDITIONS)
        report_failure($sformatf("load of unsaved context %0d sent %0d rows on the update bus", context_index,
                                 bus_rows));
      if (!model.coefficients_undefined)
        report_failure($sformatf("model took context %0d as saved", context_index));
    end
    for (int row = 0; row < CONDITIONS; row++)
      if (load_view[0][row] !== load_view[1][row])
        report_failure($sformatf("two loads of unsaved context %0d sent row %0d as %h and %h", context_index,
                                 row, load_view[0][row], load_view[1][row]));
    if (target_view[0] !== target_view[1])
      report_failure($sformatf("two loads of unsaved context %0d gave the target %h and %h", context_index,
                               target_view[0], target_view[1]));
    apb_read(row_address(CONDITIONS - 1, 4), data);
    if (last_error !== 1'b0)
      report_failure("row read after the load of an unsaved context ended with an error");
    apb_read(TARGET1 + 8, data);
    if (last_error !== 1'b0)
      report_failure("target read after the load of an unsaved context ended with an error");
  endtask

  task automatic run_context();
    int values [5];

    start_case("save_and_load");
    fill_coefficients(0);
    command(2, 0);
    fill_coefficients(31);
    command(2, 31);
    fill_coefficients(17);
    command(2, 17);
    bus_rows = 0;
    command(1, 0);
    if (bus_rows != CONDITIONS)
      report_failure($sformatf("load sent %0d rows on the update bus", bus_rows));
    expect_context(0);
    command(1, 31);
    expect_context(31);
    command(1, 17);
    expect_context(17);

    // the next load sends every row on the bus, where the model checks it again
    start_case("load_of_a_context_never_saved");
    load_unsaved_context(5);
    command(1, 17);

    start_case("refresh");
    bus_rows = 0;
    command(3, 0);
    if (bus_rows != CONDITIONS)
      report_failure($sformatf("refresh sent %0d rows on the update bus", bus_rows));

    start_case("command_refused_with_adaptation_enabled");
    write_expect(CTRL, CTRL_ALL, 1'b0);
    write_expect(CMD, 32'h1, 1'b1);
    write_expect(CMD, 32'h2, 1'b1);
    write_expect(CMD, 32'h3, 1'b1);
    write_expect(CTRL, 32'h1E, 1'b0);
    wait_cycles(30);
    read_expect(STATUS, 32'h0, 1'b0);

    start_case("command_no_op");
    write_expect(CMD, 32'h0000_0500, 1'b0);
    wait_cycles(30);
    read_expect(STATUS, 32'h0, 1'b0);

    start_case("every_context_address");
    for (int c = 0; c < 32; c++) begin
      write_expect(row_address(c % CONDITIONS, 0), 32'(c * 4099 - 60000), 1'b0);
      write_expect(row_address(CONDITIONS - 1, 4), 32'(c * 977), 1'b0);
      write_expect(TARGET1 + 8, 32'(c * 313 - 5000), 1'b0);
      command(2, c);
    end
    for (int k = 0; k < 32; k++) begin
      int c;
      c = (k * 13 + 5) % 32;
      command(1, c);
      read_expect(row_address(c % CONDITIONS, 0), 32'(c * 4099 - 60000), 1'b0);
      read_expect(row_address(CONDITIONS - 1, 4), 32'(c * 977), 1'b0);
      read_expect(TARGET1 + 8, 32'(c * 313 - 5000), 1'b0);
    end

    start_case("interrupted_save");
    fill_coefficients(9);
    fork
      apb_write(CMD, 32'h0902);
      begin
        wait (model.busy === 1'b1);
        wait_cycles(2);
        pulse_core_reset(2);
      end
    join
    wait_handshake_idle();
    wait_cycles(30);
    if (model.context_defined[9])
      report_failure("model kept an interrupted save as defined");
    load_unsaved_context(9);
    command(1, 0);
    fill_coefficients(9);
    command(2, 9);
    fill_coefficients(10);
    command(1, 9);
    for (int field = 0; field < 5; field++)
      for (int row = 0; row < CONDITIONS; row++)
        saved_rows[10][row][field] = saved_rows[9][row][field];
    expect_context(9);

    start_case("load_with_traffic");
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    wait_cycles(50);
    command(1, 17);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    wait_cycles(300);
    write_expect(CTRL, 32'h1E, 1'b0);
    command(2, 3);
    command(3, 0);
    wait_cycles(50);
    command(1, 3);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    wait_cycles(200);
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();

    start_case("command_done_irq");
    write_expect(IRQ_EN, 32'h4, 1'b0);
    write_expect(CMD, 32'h3, 1'b0);
    wait_pclk(5);
    if (irq !== 1'b1)
      report_failure("irq did not rise when the command ended");
    write_expect(STATUS, 32'h4, 1'b0);
    if (irq !== 1'b0)
      report_failure("irq high after CMD_DONE was cleared");
    write_expect(IRQ_EN, 32'h0, 1'b0);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: saturation
  // ==========================================================================

  int bus_low  [5];
  int bus_high [5];

  task automatic clear_bus_range();
    for (int f = 0; f < 5; f++) begin
      bus_low[f]  = 1000;
      bus_high[f] = -1000;
    end
  endtask

  // field 0 taps, 1 bias, 2 MAE, 3 target, 4 unused
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++)
      if (upd_valid[s]) begin
        for (int i = 0; i < 3; i++) begin
          bus_low[0]  = ($signed(upd_tap[30*s + 10*i +: 10]) < bus_low[0]) ? $signed(upd_tap[30*s + 10*i +: 10]) : bus_low[0];
          bus_high[0] = ($signed(upd_tap[30*s + 10*i +: 10]) > bus_high[0]) ? $signed(upd_tap[30*s + 10*i +: 10]) : bus_high[0];
        end
        bus_low[1]  = ($signed(upd_bias[10*s +: 10]) < bus_low[1]) ? $signed(upd_bias[10*s +: 10]) : bus_low[1];
        bus_high[1] = ($signed(upd_bias[10*s +: 10]) > bus_high[1]) ? $signed(upd_bias[10*s +: 10]) : bus_high[1];
        bus_low[2]  = ($signed(upd_mae[10*s +: 10]) < bus_low[2]) ? $signed(upd_mae[10*s +: 10]) : bus_low[2];
        bus_high[2] = ($signed(upd_mae[10*s +: 10]) > bus_high[2]) ? $signed(upd_mae[10*s +: 10]) : bus_high[2];
      end
    for (int i = 0; i < 3; i++) begin
      bus_low[3]  = ($signed(upd_target[10*i +: 10]) < bus_low[3]) ? $signed(upd_target[10*i +: 10]) : bus_low[3];
      bus_high[3] = ($signed(upd_target[10*i +: 10]) > bus_high[3]) ? $signed(upd_target[10*i +: 10]) : bus_high[3];
    end
  end

  task automatic expect_range(int field, int low, int high, string name);
    if (bus_low[field] != low || bus_high[field] != high)
      report_failure($sformatf("%s reached %0d to %0d on the bus, expected %0d to %0d", name,
                               bus_low[field], bus_high[field], low, high));
  endtask

  // One row at a time sits at a rail and is written through one port, with SAT cleared in between,
  // so the SAT interrupt shows the saturation of every row and port on its own. The decision
  // pattern 0001 puts lanes 0 to 3 on map entries 8, 4, 2 and 1, and the map routes them.
  // Every bias sits at its lower rail, which holds w near +2: the taps then move with the sign
  // of their error alone, and with errors of +0.25 the MAE is pushed up at every hit.
  task automatic saturate_each_row_and_port(bit mae_field);
    logic [63:0] routing;
    int entries [4] = '{8, 4, 2, 1};
    int tried;
    int saturated_rows;
    tried = 0;
    saturated_rows = 0;
    for (int row = 0; row < CONDITIONS; row++)
      for (int port = 0; port < 4; port++) begin
        for (int i = 0; i < 16; i++)
          routing[4*i +: 4] = 4'(i % CONDITIONS);
        for (int lane = 0; lane < 4; lane++)
          routing[4*entries[lane] +: 4] = 4'((lane == port) ? row : (row + 1 + lane) % CONDITIONS);
        write_expect(MAP0, routing[31:0], 1'b0);
        write_expect(MAP1, routing[63:32], 1'b0);
        dec_credit = 1;
        if (mae_field) begin
          write_expect(row_address(row, 4), 32'h0007_FFFF, 1'b0);
        end else begin
          write_expect(row_address(row, 0), 32'h0007_FFFF, 1'b0);
          write_expect(row_address(row, 1), 32'hFFF8_0000, 1'b0);
        end
        write_expect(CTRL, CTRL_ALL & ~32'h10, 1'b0);
        // a tap that first steps inward returns only to its rail, so more groups may be needed
        for (int attempt = 0; attempt < 4 && !model.saturated; attempt++) begin
          dec_credit = 3;
          wait_cycles(EAST_STAGE + 8);
        end
        write_expect(CTRL, 32'h1E, 1'b0);
        tried++;
        if (model.saturated)
          saturated_rows++;
        write_expect(STATUS, 32'h2, 1'b0);
        if (mae_field) begin
          write_expect(row_address(row, 4), 32'h0, 1'b0);
        end else begin
          write_expect(row_address(row, 0), 32'h0, 1'b0);
          write_expect(row_address(row, 1), 32'h0, 1'b0);
        end
      end
    $display("  %0d of %0d row and port pairs saturated the %s", saturated_rows, tried, mae_field ? "MAE" : "taps");
    if (saturated_rows < tried * 9 / 10)
      report_failure("too few row and port pairs saturated");
  endtask

  task automatic saturate_rows_one_by_one();
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    for (int row = 0; row < CONDITIONS; row++)
      set_row(row, 0, 0, 0, -524288, 0);
    set_target(0, 0, 0);
    write_expect(STEP, STEP_RESET, 1'b0);
    write_expect(STATUS, 32'h7, 1'b0);
    write_expect(IRQ_EN, 32'h2, 1'b0);
    bits_const = 4'b0001;
    stream(SMP_FIXED, DEC_ALIGNED, 1);
    dec_credit = 0;
    wait_cycles(bench_delay + 2);
    saturate_each_row_and_port(1'b0);
    smp_mode = SMP_OFFSET;
    wait_cycles(bench_delay + 2);
    saturate_each_row_and_port(1'b1);
    dec_credit = -1;
    write_expect(IRQ_EN, 32'h0, 1'b0);
    write_expect(MAP0, MAP0_RESET, 1'b0);
    write_expect(MAP1, MAP1_RESET, 1'b0);
    drain();
  endtask

  task automatic run_saturation();
    logic [31:0] data;

    start_case("taps_and_bias_at_both_rails");
    write_expect(STEP, 32'h0005_0000, 1'b0);
    write_expect(CTRL, 32'h07, 1'b0);
    clear_bus_range();
    stream(SMP_RANDOM, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 400);
    expect_range(0, -512, 511, "taps");
    expect_range(1, -512, 511, "bias");
    write_expect(CTRL, 32'h1E, 1'b0);
    read_expect(STATUS, 32'h2, 1'b0);

    start_case("mae_at_top_rail");
    clear_bus_range();
    write_expect(CTRL, 32'h09, 1'b0);
    wait_cycles(400);
    if (bus_high[2] != 511)
      report_failure($sformatf("MAE reached %0d on the bus, expected 511", bus_high[2]));
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();

    start_case("mae_at_zero");
    write_expect(STATUS, 32'h2, 1'b0);
    set_map_all(6);
    set_row(6, 0, 0, 0, 0, 48);
    write_expect(STEP, 32'h0005_0000, 1'b0);
    write_expect(CTRL, 32'h09, 1'b0);
    stream(SMP_EXACT, DEC_ALIGNED, 0);
    clear_bus_range();
    wait_cycles(bench_delay + 60);
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    read_expect(row_address(6, 4), 32'h0, 1'b0);
    read_expect(STATUS, 32'h2, 1'b0);
    if (bus_low[2] != 0)
      report_failure("MAE did not reach zero on the bus");
    write_expect(MAP0, MAP0_RESET, 1'b0);
    write_expect(MAP1, MAP1_RESET, 1'b0);

    start_case("target_at_both_rails");
    write_expect(STATUS, 32'h2, 1'b0);
    write_expect(IRQ_EN, 32'h2, 1'b0);
    write_expect(STEP, 32'h0005_0000, 1'b0);
    write_expect(CTRL, 32'h11, 1'b0);
    clear_bus_range();
    stream(SMP_RANDOM, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 300);
    expect_range(3, -512, 511, "target");
    if (irq !== 1'b1)
      report_failure("irq low with SAT set and enabled");
    write_expect(CTRL, 32'h1E, 1'b0);
    write_expect(STATUS, 32'h2, 1'b0);
    if (irq !== 1'b0)
      report_failure("irq high after SAT was cleared");
    write_expect(IRQ_EN, 32'h0, 1'b0);

    start_case("saturation_of_each_row_through_each_port");
    saturate_rows_one_by_one();

    start_case("fields_at_rails_from_written_rows");
    drain();
    for (int row = 0; row < CONDITIONS; row++)
      set_row(row, (row % 2) ? 524287 : -524288, (row % 2) ? -524288 : 524287, 524280, -524280,
              (row % 3 == 0) ? 524287 : 3);
    set_target(-524288, 524287, 0);
    write_expect(STEP, 32'h0005_0000 | 32'h0303_0003, 1'b0);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    stream(SMP_RANDOM, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 200);
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    write_expect(STEP, STEP_RESET, 1'b0);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  int     watch_condition;
  int     watch_mae [$];
  longint watch_tap_sum [3];
  int     watch_tap_peak [3];
  int     watch_tap_low [3];
  int     watch_tap_high [3];
  int     watch_hits;
  bit     watch_on;

  always @(negedge clk)
    if (watch_on)
      for (int s = 0; s < 4; s++)
        if (upd_valid[s] && int'(upd_cond[4*s +: 4]) == watch_condition) begin
          watch_mae.push_back(int'(upd_mae[10*s +: 10]));
          watch_hits++;
          for (int i = 0; i < 3; i++) begin
            int tap;
            tap = $signed(upd_tap[30*s + 10*i +: 10]);
            watch_tap_sum[i] += tap;
            if ((tap < 0 ? -tap : tap) > watch_tap_peak[i])
              watch_tap_peak[i] = (tap < 0 ? -tap : tap);
            if (tap < watch_tap_low[i])
              watch_tap_low[i] = tap;
            if (tap > watch_tap_high[i])
              watch_tap_high[i] = tap;
          end
        end

  task automatic start_watch(int condition);
    watch_condition = condition;
    watch_mae.delete();
    watch_hits = 0;
    for (int i = 0; i < 3; i++) begin
      watch_tap_sum[i]  = 0;
      watch_tap_peak[i] = 0;
      watch_tap_low[i]  = 512;
      watch_tap_high[i] = -513;
    end
    watch_on = 1'b1;
  endtask

  // R5 criterion, in bus LSB: the fixed point of each tap, and at 10^5 and 10^6 hits the
  // expected run mean from a cleared row and the bounds on the mean and peak offsets
  localparam real R5_FIXED [3]        = '{-0.94, 0.56, 0.00};
  localparam real R5_MEAN_100000 [3]  = '{-0.30, 0.20, 0.01};
  localparam real R5_MEAN_1000000 [3] = '{-0.82, 0.50, 0.01};
  localparam real R5_MEAN_BOUND [2]   = '{2.75, 2.25};
  localparam real R5_PEAK_BOUND [2]   = '{5.0, 7.0};

  function automatic int r5_column(int hits);
    case (hits)
      100000:  return 0;
      1000000: return 1;
      default: return -1;
    endcase
  endfunction

  // The peak bound of 3 LSB on |tap| that the criterion replaced is still reported, and
  // fails nothing.
  task automatic judge_r5();
    int  hits;
    int  column;
    real expected [3];
    real mean_bound;
    real peak_bound;
    real mean;
    real peak;
    bit  previous_met;
    bit  criterion_met;
    string previous_text;
    string criterion_text;

    hits = 4 * watch_hits;
    previous_met = 1'b1;
    for (int i = 0; i < 3; i++)
      if (watch_tap_peak[i] > 3) begin
        previous_met = 1'b0;
        $display("  R5 previous bound: tap %0d reached %0d LSB, over 3 (information)", i + 1, watch_tap_peak[i]);
      end

    column = r5_column(hits);
    criterion_met = column >= 0;
    if (criterion_met) begin
      mean_bound = R5_MEAN_BOUND[column];
      peak_bound = R5_PEAK_BOUND[column];
      for (int i = 0; i < 3; i++)
        expected[i] = (column == 0) ? R5_MEAN_100000[i] : R5_MEAN_1000000[i];
    end else begin
      report_failure($sformatf("R5 criterion has no bounds for %0d hits", hits));
    end
    for (int i = 0; i < 3 && watch_hits > 0; i++) begin
      mean = real'(watch_tap_sum[i]) / real'(watch_hits);
      peak = R5_FIXED[i] - real'(watch_tap_low[i]);
      if (real'(watch_tap_high[i]) - R5_FIXED[i] > peak)
        peak = real'(watch_tap_high[i]) - R5_FIXED[i];
      $display("  R5 tap %0d: mean %0.3f, offset %0.3f from %0.3f (bound %0.2f); values %0d to %0d, peak offset %0.2f from %0.2f (bound %0.2f)",
               i + 1, mean, mean - expected[i], expected[i], mean_bound, watch_tap_low[i], watch_tap_high[i], peak,
               R5_FIXED[i], peak_bound);
      // a value on a bound meets it, within the rounding of reals
      if (mean - expected[i] > mean_bound + 1.0e-6 || expected[i] - mean > mean_bound + 1.0e-6) begin
        criterion_met = 1'b0;
        report_failure($sformatf("R5 criterion: tap %0d mean offset %0.3f exceeds %0.2f LSB", i + 1,
                                 mean - expected[i], mean_bound));
      end
      if (peak > peak_bound + 1.0e-6) begin
        criterion_met = 1'b0;
        report_failure($sformatf("R5 criterion: tap %0d peak offset %0.2f exceeds %0.2f LSB", i + 1, peak,
                                 peak_bound));
      end
    end
    previous_text  = previous_met ? "met" : "exceeded";
    criterion_text = criterion_met ? "pass" : "FAIL";
    $display("R5 hits %0d mean %0.3f %0.3f %0.3f low %0d %0d %0d high %0d %0d %0d previous %s criterion %s", hits,
             real'(watch_tap_sum[0]) / real'(watch_hits), real'(watch_tap_sum[1]) / real'(watch_hits),
             real'(watch_tap_sum[2]) / real'(watch_hits), watch_tap_low[0], watch_tap_low[1], watch_tap_low[2],
             watch_tap_high[0], watch_tap_high[1], watch_tap_high[2], previous_text, criterion_text);
  endtask

  task automatic clear_rows();
    for (int row = 0; row < CONDITIONS; row++)
      set_row(row, 0, 0, 0, 0, 0);
  endtask

  // Every lane hits the all-ones row with |w| = 0.25 (65536 in 2^-18), and a row read lags the
  // writes by seven groups. At mu_mae = 12 the MAE stops at the first read inside the dead
  // band of 2^-7, and the six groups in flight add 4 LSB each, so it ends 2020 LSB short of
  // 0.25. At mu_mae = 5 the four lanes give a loop gain of 1/8 per group, which rings past
  // 0.25 by about 0.075 and is within 2^-7 after 60 groups.
  localparam int MAE_TARGET = 65536;
  localparam int MAE_BOUND  = 2048;

  task automatic mae_dead_band();
    int exponents [$];
    int exponent;
    int refused [2] = '{13, 18};
    int starts [2] = '{0, 183501};
    logic [31:0] step;
    logic [31:0] data;

    start_case("mae_exponent_range");
    write_expect(CTRL, 32'h1E, 1'b0);
    write_expect(STEP, STEP_RESET, 1'b0);
    foreach (refused[k]) begin
      step = (STEP_RESET & 32'hFFE0_FFFF) | (32'(refused[k]) << 16);
      write_expect(STEP, step, 1'b1);
      read_expect(STEP, STEP_RESET, 1'b0);
    end
    step = (STEP_RESET & 32'hFFE0_FFFF) | (32'd12 << 16);
    write_expect(STEP, step, 1'b0);
    read_expect(STEP, step, 1'b0);

    start_case("mae_dead_band_at_mu_mae_5_and_12");
    if ($value$plusargs("mae_exponent=%d", exponent))
      exponents.push_back(exponent);
    else
      exponents = '{5, 12};
    clear_rows();
    set_target(0, 0, 0);
    bits_const = 4'hF;
    stream(SMP_FIXED, DEC_ALIGNED, 1);
    foreach (exponents[e])
      foreach (starts[k]) begin
        write_expect(CTRL, 32'h1E, 1'b0);
        write_expect(row_address(ONES_ROW, 4), 32'(starts[k]), 1'b0);
        step = (STEP_RESET & 32'hFFE0_FFFF) | (32'(exponents[e]) << 16);
        write_expect(STEP, step, exponents[e] > 12);
        if (last_error !== 1'b0)
          continue;
        write_expect(CTRL, 32'h09, 1'b0);
        wait_cycles(exponents[e] <= 5 ? 400 : 8192);
        write_expect(CTRL, 32'h1E, 1'b0);
        apb_read(row_address(ONES_ROW, 4), data);
        $display("  mu_mae %0d from %0d: MAE %0d, %0d LSB from 0.25", exponents[e], starts[k], data,
                 int'(data) - MAE_TARGET);
        if (int'(data) < MAE_TARGET - MAE_BOUND || int'(data) > MAE_TARGET + MAE_BOUND)
          report_failure($sformatf("MAE at %0d after settling at mu_mae = %0d from %0d, expected %0d +- %0d",
                                   data, exponents[e], starts[k], MAE_TARGET, MAE_BOUND));
      end
    drain();
    write_expect(STEP, STEP_RESET, 1'b0);
  endtask

  // Every error is 1/16 and every row has p1 = 2^-3 + 2^-18, so each lane's accumulator
  // ends 16 LSB (2^-22) below the rounding step of w from 3 to 4 LSB. Only MAE adapts, so
  // the rows stay on that step and every MAE settles at |w| = 3 LSB (12288).
  task automatic whitening_rounding_step();
    logic [31:0] data;

    start_case("whitening_at_a_rounding_step");
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    for (int row = 0; row < CONDITIONS; row++)
      set_row(row, 32769, 0, 0, 0, 0);
    set_target(0, 0, 0);
    write_expect(STEP, (STEP_RESET & 32'hFFE0_FFFF) | (32'd5 << 16), 1'b0);
    sample_offset = 2;
    stream(SMP_OFFSET, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 4);
    write_expect(CTRL, 32'h09, 1'b0);
    wait_cycles(1500);
    write_expect(CTRL, 32'h1E, 1'b0);
    drain();
    sample_offset = 8;
    for (int row = 0; row < CONDITIONS; row++) begin
      apb_read(row_address(row, 4), data);
      if (int'(data) < 12288 - 64 || int'(data) > 12288 + 64)
        report_failure($sformatf("row %0d MAE at %0d with w on a rounding step, expected 12288 +- 64", row, data));
    end
    write_expect(STEP, STEP_RESET, 1'b0);
  endtask

  task automatic run_review();
    int settle;
    int low;
    int high;
    int r5_cycles;
    int gaps [10] = '{1, 1, 2, 6, 7, 8, 9, 1, 1, 3};
    logic [31:0] data;

    start_case("R8_stage_constants");
    $display("  stages: target read %0d, row read %0d, write %0d, east %0d, update latency %0d",
             READ_TARGET_STAGE, READ_ROW_STAGE, WRITE_STAGE, EAST_STAGE, UPDATE_LATENCY);
    if (READ_TARGET_STAGE != model.READ_TARGET_STAGE || READ_ROW_STAGE != model.READ_ROW_STAGE ||
        WRITE_STAGE != model.WRITE_STAGE || EAST_STAGE != model.EAST_STAGE)
      report_failure("stage constants of the testbench and the model differ");
    write_expect(CTRL, CTRL_ALL, 1'b0);
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    dec_credit = 0;
    wait_cycles(bench_delay + 20);
    latency_queue.delete();
    latency_max = 0;
    track = 1'b1;
    measure = 1'b1;
    dec_credit = 1;
    wait_cycles(30);
    measure = 1'b0;
    track = 1'b0;
    if (latency_max != UPDATE_LATENCY)
      report_failure($sformatf("isolated group reached the bus after %0d cycles, expected %0d",
                               latency_max, UPDATE_LATENCY));

    start_case("R6_target_and_row_in_consecutive_groups");
    write_expect(STEP, 32'h0605_0806, 1'b0);
    bits_const = 4'h0;
    bits_mode = 1;
    foreach (gaps[k]) begin
      dec_credit = 1;
      wait_cycles(gaps[k]);
    end
    bits_mode = 0;
    for (int k = 0; k < 12; k++) begin
      dec_credit = 2;
      wait_cycles(2 + (k % 3) + 5);
    end
    dec_credit = -1;
    wait_cycles(100);
    drain();

    start_case("R4_mae_settles_at_mu_mae_5_four_lanes_one_condition");
    write_expect(CTRL, 32'h1E, 1'b0);
    clear_rows();
    set_target(0, 0, 0);
    write_expect(STEP, 32'h1005_0E0C, 1'b0);
    write_expect(CTRL, 32'h09, 1'b0);
    bits_const = 4'hF;
    stream(SMP_FIXED, DEC_ALIGNED, 1);
    start_watch(ONES_ROW);
    wait_cycles(bench_delay + 400);
    watch_on = 1'b0;
    // |w| is 0.25, so the MAE settles at 64 on the bus (8 fraction bits)
    settle = 0;
    low = 1000;
    high = -1000;
    foreach (watch_mae[k])
      if (watch_mae[k] < 61 || watch_mae[k] > 67)
        settle = k + 1;
    for (int k = settle; k < watch_mae.size(); k++) begin
      low  = (watch_mae[k] < low) ? watch_mae[k] : low;
      high = (watch_mae[k] > high) ? watch_mae[k] : high;
    end
    $display("  MAE within 64 +- 3 after %0d writes of %0d, then %0d to %0d", settle, watch_mae.size(), low, high);
    if (watch_mae.size() < 300 || settle > 80)
      report_failure("MAE did not settle within 80 writes at mu_mae = 5");
    drain();
    apb_read(row_address(ONES_ROW, 4), data);
    if (int'(data) < 63570 || int'(data) > 67502)
      report_failure($sformatf("MAE settled at %0d, expected 65536 within 3%%", data));

    mae_dead_band();
    whitening_rounding_step();

    start_case("consecutive_groups_one_condition");
    write_expect(CTRL, 32'h1E, 1'b0);
    set_map_all(9 % CONDITIONS);
    write_expect(STEP, 32'h0C05_0A04, 1'b0);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 300);
    drain();
    write_expect(CTRL, 32'h1E, 1'b0);

    start_case("R5_row_at_optimum_with_white_errors");
    if (!$value$plusargs("r5_cycles=%d", r5_cycles))
      r5_cycles = 25000;
    set_map_all(0);
    clear_rows();
    // a small target puts fine bits into the errors, which a floor shift would bias
    set_target(2800, -1390, 810);
    write_expect(STEP, STEP_RESET, 1'b0);
    write_expect(CTRL, 32'h0F, 1'b0);
    noise_scale = 100;
    stream(SMP_WHITE, DEC_ALIGNED, 0);
    wait_cycles(bench_delay + 20);
    start_watch(0);
    wait_cycles(r5_cycles);
    watch_on = 1'b0;
    $display("  %0d hits on row 0: peak taps %0d %0d %0d, mean taps %0.3f %0.3f %0.3f (bus LSB)", 4 * watch_hits,
             watch_tap_peak[0], watch_tap_peak[1], watch_tap_peak[2],
             real'(watch_tap_sum[0]) / real'(watch_hits), real'(watch_tap_sum[1]) / real'(watch_hits),
             real'(watch_tap_sum[2]) / real'(watch_hits));
    judge_r5();
    drain();
    write_expect(CTRL, 32'h1E, 1'b0);

    start_case("R7_not_a_bench_case");
    $display("  R7 concerns the floorplan and is covered by the floorplan run");
    write_expect(MAP0, MAP0_RESET, 1'b0);
    write_expect(MAP1, MAP1_RESET, 1'b0);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic random_access();
    logic [11:0] addr;
    logic [31:0] data;
    logic [11:0] mapped [14] = '{CTRL, DELAY, STEP, MAP0, MAP1, TARGET1, TARGET1 + 4, TARGET1 + 8, STATUS,
                                 IRQ_EN, CMD, ALIGN_COUNT, ADAPT_COUNT, ID};
    case (pick(0, 3))
      0:       addr = mapped[pick(0, 13)];
      1:       addr = row_address(pick(0, CONDITIONS - 1), pick(0, 4));
      2:       addr = 12'(next_random(rng_main));
      default: addr = row_address(pick(0, CONDITIONS), pick(0, 7));
    endcase
    addr = addr | 12'(pick(0, 3));
    if (addr[11:2] == CMD[11:2] && chance(70))
      addr = STATUS;
    data = next_random(rng_main);
    if (chance(50))
      apb_read(addr, data);
    else
      apb_write(addr, data);
  endtask

  task automatic sync_bench_delay();
    bench_delay = model.decision_delay;
  endtask

  task automatic run_random();
    int steps;
    int c;
    logic [31:0] data;
    if (!$value$plusargs("steps=%d", steps))
      steps = 120;
    start_case("random_traffic_registers_commands_resets");
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    write_expect(CTRL, CTRL_ALL, 1'b0);
    for (int k = 0; k < steps; k++) begin
      case (pick(0, 19))
        0, 1: begin
          smp_mode    = pick(1, 5);
          smp_rate    = chance(60) ? 100 : pick(50, 100);
          dec_mode    = chance(70) ? DEC_ALIGNED : pick(2, 3);
          dec_rate    = chance(60) ? 100 : pick(30, 100);
          bits_mode   = chance(20) ? 1 : 0;
          bits_const  = 4'(pick(0, 15));
          noise_scale = pick(20, 400);
        end
        2, 3:
          apb_write(CTRL, next_random(rng_main) | (chance(70) ? 32'h1 : 32'h0));
        4:
          if (chance(80))
            apb_write(STEP, {8'(pick(0, 18)), 8'(pick(5, 12)), 8'(pick(0, 18)), 8'(pick(0, 21))});
          else
            apb_write(STEP, next_random(rng_main));
        5:
          apb_write(IRQ_EN, next_random(rng_main));
        6:
          apb_write(STATUS, next_random(rng_main));
        7, 8:
          random_access();
        9:
          apb_write(chance(50) ? ALIGN_COUNT : ADAPT_COUNT, next_random(rng_main));
        10:
          apb_write(chance(50) ? MAP0 : MAP1, next_random(rng_main));
        11: begin
          apb_write(DELAY, chance(85) ? 32'(pick(4, 250)) : next_random(rng_main));
          sync_bench_delay();
        end
        12:
          apb_write(TARGET1 + 12'(4 * pick(0, 2)), next_random(rng_main));
        13:
          apb_write(row_address(pick(0, CONDITIONS - 1), pick(0, 4)), next_random(rng_main) & 32'h000F_FFFF);
        14, 15:
          if (!model.ctrl[0]) begin
            c = pick(0, 31);
            case (pick(0, 2))
              0: if (model.context_defined[c]) command(1, c);
              1: command(2, c);
              default: command(3, 0);
            endcase
          end
        16: begin
          core_reset(pick(1, 12));
          sync_bench_delay();
        end
        17:
          pulse_apb_reset(pick(1, 3));
        default:
          wait_cycles(pick(100, 600));
      endcase
      wait_cycles(pick(5, 200));
    end
    drain();
    write_expect(CTRL, 32'h1E, 1'b0);
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: busy
  // ==========================================================================

  // With clk slower than pclk a command outlasts the turnaround of the APB handshake
  task automatic run_busy();
    int values [5];
    logic [31:0] data;

    start_case("accesses_while_busy");
    $display("  clk period %0.1f ns", period_ns);
    fill_coefficients(2);
    command(2, 2);
    fill_coefficients(3);
    command(2, 3);
    for (int k = 0; k < 6; k++) begin
      apb_write(CMD, (k % 2 == 0) ? 32'h0201 : 32'h0302);
      case (k)
        0: write_expect(CMD, 32'h3, 1'b1);
        1: write_expect(row_address(4, 1), 32'h1234, 1'b1);
        2: read_expect(row_address(4, 1), 32'h0, 1'b1);
        3: write_expect(TARGET1 + 4, 32'h4321, 1'b1);
        4: begin
          apb_read(TARGET1, data);
          if (!model.busy)
            report_failure("target read did not meet the command");
        end
        default: read_expect(STATUS, 32'h100, 1'b0);
      endcase
      if (!model.busy)
        report_failure("access did not meet the command");
      wait_command_done();
    end

    start_case("adaptation_enabled_during_command");
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(bench_delay + 20);
      apb_write(CMD, (k == 1) ? 32'h0202 : 32'h0301);
      write_expect(CTRL, CTRL_ALL, 1'b0);
      if (!model.busy)
        report_failure("CTRL write did not meet the command");
      // slots 1 to 3 carry LMS writes alone, which wait for the command to end
      repeat (20) begin
        @(negedge clk);
        if (model.busy && upd_valid[3:1] != 3'h0)
          report_failure("an LMS write reached the update bus while a command ran");
      end
      write_expect(CTRL, 32'h1E, 1'b0);
      wait_command_done();
    end
    drain();
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Run: short core reset before an access
  // ==========================================================================

  // A one-cycle rst_n pulse falls in the pclk cycle before edge n, and the access starts at
  // edge n + skip. The watch shows the reset at edges n + 2 and n + 3, and at n + 4 when the
  // pulse spans edge n. An access that meets it must end in error and take no effect, because
  // the clk reset outlasts the watch. A later access waits for the clk side to be ready and
  // must end without error and take effect. +pulse_ns sets the width.
  task automatic run_short_core_reset();
    real  delays [3] = '{0.4, 2.1, 4.3};
    bit   watched;
    logic write_error;
    start_case("access_starting_after_a_short_core_reset");
    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
    for (int skip = 0; skip < 7; skip++)
      foreach (delays[k]) begin
        fork
          begin
            @(negedge pclk);
            #(delays[k]);
            rst_n = 1'b0;
            #(pulse_ns);
            rst_n = 1'b1;
          end
          begin
            @(negedge pclk);
            wait_pclk(skip);
            watched = 1'b0;
            fork
              forever begin
                @(posedge pclk);
                if (model.core_down === 1'b1)
                  watched = 1'b1;
              end
            join_none
            apb_transfer(1'b1, IRQ_EN, 32'(k + 1), 1'b1);
            disable fork;
            write_error = last_error;
            if (skip < 4 && write_error !== 1'b1)
              report_failure($sformatf("IRQ_EN write starting %0d edges after a core reset ended without an error",
                                       skip));
            if (write_error !== watched)
              report_failure($sformatf("IRQ_EN write starting %0d edges after a core reset ended with pslverr %b, watch %b",
                                       skip, write_error, watched));
            apb_release();
          end
        join
        wait_handshake_idle();
        wait_pclk(5);
        read_expect(IRQ_EN, write_error === 1'b0 ? 32'(k + 1) : 32'h0, 1'b0);
        if (write_error === 1'b0)
          write_expect(IRQ_EN, 32'h0, 1'b0);
      end
    drain();
    read_back_coefficients();
  endtask

  // ==========================================================================
  // Final report
  // ==========================================================================

  task automatic finish_bench();
    check_core = 1'b0;
    check_apb  = 1'b0;
    $display("CASES RUN:%s", case_list);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
      $error("npml bench failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  int    seed;
  real   watchdog_us;
  real   pulse_ns;

  initial begin
    // a run may slow clk below pclk, so that a command outlasts an APB transfer
    if (!$value$plusargs("clk_ns=%f", period_ns))
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
    pclk_half_ns = 5.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 400.0;
    if (!$value$plusargs("pulse_ns=%f", pulse_ns))
      pulse_ns = period_ns;
    rng_core = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    rng_apb  = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    rng_main = 64'h8CB9_2BA7_2F3D_8DD7 ^ longint'(seed);
    void'(next_random(rng_core));
    void'(next_random(rng_apb));
    void'(next_random(rng_main));

    cycle = 0;
    errors = 0;
    reported = 0;
    reported_checks = 0;
    check_core = 1'b0;
    check_apb = 1'b0;
    case_list = "";
    measure = 1'b0;
    track = 1'b0;
    watch_on = 1'b0;
    bus_rows = 0;
    load_pass = -1;
    undefined_seen = 3'b000;
    bench_drops = 0;
    latency_max = 0;
    adapted_samples = 0;
    measure_cycles = 0;
    apb_busy = 1'b0;
    apb_abort = 1'b0;
    apb_idle_noise = 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    smp_valid = 1'b0;
    smp_data = 32'h0;
    dec_valid = 1'b0;
    dec_bits = 4'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    smp_mode = SMP_OFF;
    smp_rate = 100;
    dec_mode = DEC_OFF;
    dec_rate = 100;
    dec_credit = -1;
    bits_mode = 0;
    bits_const = 4'h0;
    bench_delay = 16;
    noise_scale = 100;
    sample_offset = 8;
    channel_noise_last = 0;
    for (int i = 0; i < 4; i++)
      channel_symbol[i] = 1;
    for (int i = 0; i < 256; i++) begin
      sent_valid[i] = 1'b0;
      sent_bits[i] = 4'h0;
    end

    $display("npml bench: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    reset_all();
    case (test_name)
      "workload":   run_workload();
      "resets":     run_resets();
      "handshake":  run_handshake();
      "registers":  run_registers();
      "context":    run_context();
      "saturation": run_saturation();
      "review":     run_review();
      "random":     run_random();
      "busy":       run_busy();
      "short_core_reset": run_short_core_reset();
      default: begin
        report_failure({"unknown test ", test_name});
      end
    endcase
    finish_bench();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    report_failure("watchdog expired");
    finish_bench();
  end

endmodule
