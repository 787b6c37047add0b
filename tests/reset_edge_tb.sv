// ============================================================================
// reset_edge_tb.sv : internal resets of npml change on clock edges
// ============================================================================

`timescale 1ns/1ps

module reset_edge_tb;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real PCLK_HALF_NS   = 5.003;
  localparam real PCLK_PERIOD_NS = 2.0 * PCLK_HALF_NS;
  localparam int  ERROR_EDGES    = 4;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  // pclk is a little longer than ten clk periods and starts off phase, so its
  // edges move across the clk cycle from one case to the next
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  initial begin
    #0.217;
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  npml dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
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

  wire core_reset  = dut.u_reset_sync.reset;
  wire apb_reset   = dut.u_apb.u_preset_sync.reset;
  wire core_watch  = dut.u_apb.u_core_reset_watch.reset;

  // ==========================================================================
  // Edge checks
  // ==========================================================================

  realtime last_clk_rise  = -1.0;
  realtime last_pclk_rise = -1.0;
  bit      checking       = 1'b0;
  int      failures       = 0;
  int      reported       = 0;
  int      changes [3]    = '{0, 0, 0};
  int      rises [3]      = '{0, 0, 0};
  string   reset_name [3] = '{"u_reset_sync.reset", "u_apb.u_preset_sync.reset",
                              "u_apb.u_core_reset_watch.reset"};

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge pclk)
    last_pclk_rise = $realtime;

  task automatic fail(input string message);
    failures++;
    if (reported < 30) begin
      reported++;
      $display("reset_edge: FAILED at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // The clock process of the same time step runs before the flops update, so
  // a change on an edge always finds that edge already recorded.
  task automatic check_change(input int index, input logic value, input realtime edge_time,
                              input string clock_name);
    if (!checking)
      return;
    changes[index]++;
    if (value === 1'b1)
      rises[index]++;
    if ($realtime != edge_time)
      fail($sformatf("%s went to %b %0.3f ns after the last %s rise", reset_name[index], value,
                     $realtime - edge_time, clock_name));
  endtask

  always @(core_reset)
    check_change(0, core_reset, last_clk_rise, "clk");

  always @(apb_reset)
    check_change(1, apb_reset, last_pclk_rise, "pclk");

  always @(core_watch)
    check_change(2, core_watch, last_pclk_rise, "pclk");

  // ==========================================================================
  // Accesses in flight at a core reset
  // ==========================================================================

  // An access whose acknowledge the slave has not yet seen when rst_n falls
  // must end in error. One that has seen it may still end normally.
  bit      transfer_open  = 1'b0;
  bit      abandon        = 1'b0;
  bit      error_due      = 1'b0;
  int      error_edges    = 0;
  int      errors_checked = 0;
  int      errors_waiting = 0;
  int      transfers      = 0;

  always @(negedge rst_n)
    if (checking && transfer_open && apb_pready !== 1'b1 && apb_paddr[11:2] != 10'd0 &&
        !(dut.u_apb.apb_request === 1'b1 && dut.u_apb.ack_seen === 1'b1)) begin
      error_due   = 1'b1;
      error_edges = 0;
      if (dut.u_apb.apb_request === 1'b1)
        errors_waiting++;
    end

  always @(posedge pclk)
    if (error_due) begin
      error_edges++;
      if (error_edges > ERROR_EDGES) begin
        fail($sformatf("access in flight at a core reset still open after %0d pclk edges", ERROR_EDGES));
        error_due = 1'b0;
      end
    end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel      <= 1'b1;
    apb_penable   <= 1'b0;
    apb_pwrite    <= write;
    apb_paddr     <= address;
    apb_pwdata    <= data;
    transfer_open  = 1'b1;
    @(negedge pclk);
    apb_penable   <= 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && !abandon && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    if (waited == 200)
      fail($sformatf("access to %h got no pready", address));
    if (error_due && !abandon) begin
      errors_checked++;
      if (apb_pslverr !== 1'b1)
        fail($sformatf("access to %h in flight at a core reset ended without an error", address));
      error_due = 1'b0;
    end
    transfers++;
    transfer_open  = 1'b0;
    apb_psel      <= 1'b0;
    apb_penable   <= 1'b0;
  endtask

  // ==========================================================================
  // Reset drops
  // ==========================================================================

  int offsets_ps [14] = '{1, 2, 3, 5, 9, 17, 40, 110, 250, 420, 500, 690, 875, 996};

  // Wait until the given time before the next rise of clk or pclk
  task automatic before_rise(input bit on_pclk, input int offset_ps);
    if (on_pclk) begin
      @(posedge pclk);
      #(PCLK_PERIOD_NS - offset_ps / 1000.0);
    end else begin
      @(posedge clk);
      #(CLK_PERIOD_NS - offset_ps / 1000.0);
    end
  endtask

  // Falls and rises near an edge; widths run from a fraction of a clk cycle
  // to several pclk cycles
  task automatic drop_core(input bit on_pclk, input int fall_ps, input int rise_ps, input int width_ns);
    int asserted [2];
    asserted[0] = rises[0];
    asserted[1] = rises[2];
    before_rise(on_pclk, fall_ps);
    rst_n = 1'b0;
    if (width_ns > 0) begin
      #(width_ns);
      before_rise(!on_pclk, rise_ps);
    end else begin
      #(rise_ps / 1000.0);
    end
    rst_n = 1'b1;
    #(6.0 * PCLK_PERIOD_NS);
    if (rises[0] == asserted[0])
      fail("u_reset_sync.reset did not assert for a rst_n pulse");
    if (rises[2] == asserted[1])
      fail("u_apb.u_core_reset_watch.reset did not assert for a rst_n pulse");

    // The clk reset is stretched past the watch, and a drop inside it would not assert it again
    wait (core_reset === 1'b0);
  endtask

  task automatic drop_apb(input int fall_ps, input int rise_ps, input int width_ns);
    int asserted;
    asserted = rises[1];
    before_rise(1'b1, fall_ps);
    presetn = 1'b0;
    if (width_ns > 0) begin
      #(width_ns);
      before_rise(1'b1, rise_ps);
    end else begin
      #(rise_ps / 1000.0);
    end
    presetn = 1'b1;
    #(6.0 * PCLK_PERIOD_NS);
    if (rises[1] == asserted)
      fail("u_apb.u_preset_sync.reset did not assert for a presetn pulse");
  endtask

  // An access in flight, with rst_n falling at a set delay after it starts
  task automatic core_during_access(input int lead_ns, input bit on_pclk, input int fall_ps,
                                    input int width_ns, input int index);
    fork
      apb_access(index % 2 == 0, (index % 3 == 0) ? 12'h028 : 12'h004, 32'h1E);
      begin
        #(lead_ns);
        drop_core(on_pclk, fall_ps, offsets_ps[(index + 5) % 14], width_ns);
      end
    join
    #(4.0 * PCLK_PERIOD_NS);
  endtask

  // presetn abandons the access, so the master drops it at the next falling edge
  task automatic apb_during_access(input int lead_ns, input int fall_ps, input int width_ns, input int index);
    fork
      apb_access(index % 2 == 0, 12'h028, 32'(index));
      begin
        #(lead_ns);
        drop_apb(fall_ps, offsets_ps[(index + 3) % 14], width_ns);
      end
      begin
        wait (presetn === 1'b0);
        @(negedge pclk);
        abandon = 1'b1;
      end
    join
    abandon = 1'b0;
    #(4.0 * PCLK_PERIOD_NS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (8) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    checking = 1'b1;

    // rst_n alone, near clk and near pclk rises
    foreach (offsets_ps[k]) begin
      drop_core(1'b0, offsets_ps[k], offsets_ps[13 - k], k % 4 == 0 ? 0 : 2 * k);
      drop_core(1'b1, offsets_ps[k], offsets_ps[(k + 7) % 14], k % 5 == 0 ? 0 : 3 * k);
    end

    // presetn alone
    foreach (offsets_ps[k])
      drop_apb(offsets_ps[k], offsets_ps[13 - k], k % 4 == 0 ? 0 : 4 * k);

    // rst_n with an access at every phase of its handshake
    for (int k = 0; k < 48; k++)
      core_during_access((7 * k) % 64, k % 2 == 1, offsets_ps[k % 14], (k % 3 == 0) ? 0 : 5 + k, k);

    // presetn with an access in flight
    for (int k = 0; k < 16; k++)
      apb_during_access(4 * k, offsets_ps[k % 14], (k % 2 == 0) ? 0 : 12, k);

    // Report
    for (int index = 0; index < 3; index++)
      $display("reset_edge: %s %0d changes, %0d assertions", reset_name[index], changes[index],
               rises[index]);
    $display("reset_edge: %0d transfers, %0d in flight at a core reset checked for an error, %0d of them waiting for the acknowledge",
             transfers, errors_checked, errors_waiting);
    if (errors_checked < 20)
      fail("too few accesses met a core reset before their acknowledge");
    for (int index = 0; index < 3; index++)
      if (rises[index] == 0)
        fail($sformatf("%s never asserted", reset_name[index]));

    if (failures > 0) begin
      $error("RESET EDGE FAIL: %0d checks failed", failures);
      $display("RESET EDGE FAIL");
    end else begin
      $display("RESET EDGE PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("RESET EDGE FAIL: watchdog expired");
    $display("RESET EDGE FAIL");
    $finish;
  end

endmodule
