--- a/design.json
+++ b/design.json
@@ -35,16 +35,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=resets",
-      "+test=handshake",
+      "+test=resets +pclk_ratio=10 +powerup=presetn_first",
+      "+test=handshake +pclk_ratio=23.3 +powerup=rst_n_first",
       "+test=registers",
       "+test=context",
       "+test=saturation",
       "+test=review",
       "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=busy +clk_ns=25",
-      "+test=short_core_reset"
+      "+test=random +seed=2 +pclk_ratio=1.73 +powerup=together",
+      "+test=busy +pclk_ratio=0.37 +powerup=rst_n_first",
+      "+test=ratio +pclk_ratio=0.125 +powerup=presetn_first",
+      "+test=ratio +pclk_ratio=64 +powerup=presetn_first"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/npml_tb.sv
+++ b/tb/npml_tb.sv
@@ -172,31 +172,59 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // pclk drifts slowly against clk, and every rising edge is kept clear of both clk edges
+  // pclk drifts slowly against clk, and every rising edge is kept clear of both clk edges.
+  // Below a pclk period of 7.5 clk periods the clearance and the drift shrink with pclk, so
+  // that they stay small against its period.
+  real pclk_rise_ns;
+  real pclk_next_rise_ns;
+  real pclk_fall_ns;
+  real pclk_next_fall_ns;
+
   initial begin
     real next_edge;
     real phase;
     real quarter;
+    real margin;
+    real drift;
     pclk = 1'b0;
+    wait (pclk_half_ns > 0.0);
     next_edge = 0.3 * period_ns;
+    pclk_next_rise_ns = next_edge;
+    quarter = period_ns / 2.0;
+    margin = (0.2 * pclk_half_ns < 0.15 * quarter) ? 0.2 * pclk_half_ns : 0.15 * quarter;
+    drift = (pclk_half_ns < 5.0) ? 0.0137 * pclk_half_ns / 5.0 : 0.0137;
     forever begin
       #(next_edge - $realtime);
       pclk = ~pclk;
-      next_edge = next_edge + pclk_half_ns + 0.0137;
+      if (pclk)
+        pclk_rise_ns = $realtime;
+      else
+        pclk_fall_ns = $realtime;
+      next_edge = next_edge + pclk_half_ns + drift;
+      if (pclk)
+        pclk_next_fall_ns = next_edge;
       if (!pclk) begin
-        quarter = period_ns / 2.0;
         phase = next_edge - quarter * $floor(next_edge / quarter);
-        if (phase < 0.15 * quarter)
-          next_edge = next_edge + 0.15 * quarter;
-        else if (phase > 0.85 * quarter)
-          next_edge = next_edge + 0.3 * quarter;
+        if (phase < margin)
+          next_edge = next_edge + margin;
+        else if (phase > quarter - margin)
+          next_edge = next_edge + 2.0 * margin;
+        pclk_next_rise_ns = next_edge;
       end
     end
   end
 
   longint unsigned cycle;
-  always @(posedge clk)
+  real             clk_rise_ns;
+
+  always @(posedge clk) begin
     cycle <= cycle + 1;
+    clk_rise_ns = $realtime;
+  end
+
+  longint unsigned pclk_count;
+  always @(posedge pclk)
+    pclk_count <= pclk_count + 1;
 
   // ==========================================================================
   // Random numbers
@@ -438,6 +466,52 @@
     end
 
   // ==========================================================================
+  // Reset history
+  // ==========================================================================
+
+  // Each port change is counted in edges of both clocks, so that a transfer can be judged from
+  // the ports alone. A pclk count is that of the last rising edge before the change.
+  int              core_resets;
+  int              apb_resets;
+  longint unsigned core_fall_pclk;
+  longint unsigned core_rise_pclk;
+  longint unsigned core_rise_cycle;
+  longint unsigned apb_rise_pclk;
+
+  always @(negedge rst_n) begin
+    core_resets++;
+    core_fall_pclk = pclk_count;
+  end
+
+  always @(posedge rst_n) begin
+    core_rise_pclk  = pclk_count;
+    core_rise_cycle = cycle;
+  end
+
+  always @(negedge presetn)
+    apb_resets++;
+
+  always @(posedge presetn)
+    apb_rise_pclk = pclk_count;
+
+  // A transfer is disturbed by a rst_n fall after its P0, so the count is kept as of each
+  // rising edge of pclk
+  int core_resets_at_rise;
+
+  always @(posedge pclk)
+    core_resets_at_rise = core_resets;
+
+  // No transfer completes while presetn is held, once the slave has had three edges to take it
+  int apb_low_edges;
+
+  always @(posedge pclk)
+    apb_low_edges <= (presetn === 1'b0) ? apb_low_edges + 1 : 0;
+
+  always @(negedge pclk)
+    if (presetn === 1'b0 && apb_low_edges >= 3 && apb_pready === 1'b1)
+      report_failure("pready high while presetn is asserted");
+
+  // ==========================================================================
   // APB master
   // ==========================================================================
 
@@ -455,37 +529,122 @@
       apb_pwrite <= 1'(next_random(rng_apb));
     end
 
-  // One transfer; it ends on the falling edge at which pready is seen, with the bus still driven
+  // Wait bound of a transfer in edges of the slower clock, counted from P0, or from the release
+  // of rst_n when rst_n is asserted during the transfer
+  localparam int WAIT_BOUND = 48;
+
+  longint unsigned p0_pclk;
+  longint unsigned p0_cycle;
+  int          p0_core_resets;
+  bit          p0_watch_shown;
+  bit          p0_core_settled;
+  bit          p0_apb_settled;
+
+  // The watch shows rst_n from the second or third pclk edge after it falls to the fourth or
+  // fifth after it rises, so an idle slave certainly refuses an access with P0 in between.
+  function automatic bit watch_shown_at_p0();
+    return core_resets > 0 && p0_pclk >= core_fall_pclk + 4 &&
+           (rst_n !== 1'b1 || p0_pclk <= core_rise_pclk + 4);
+  endfunction
+
+  // Past the watch, and long enough after rst_n rose that the clk side has taken its reset,
+  // left it and set its ready flag, so that an access can only wait
+  function automatic bit core_settled_at_p0();
+    return rst_n === 1'b1 && presetn === 1'b1 && p0_pclk >= core_rise_pclk + 6 &&
+           p0_cycle >= core_rise_cycle + 12 && p0_pclk >= apb_rise_pclk + 5;
+  endfunction
+
+  int          last_waited;
+  bit          last_aborted;
+  int          last_wait_edges;
+  int          max_wait_edges;
+
+  bit          p0_core_low;
+
+  // A transfer that ends before rst_n is released counts no edges
+  function automatic int slow_edges_since_p0();
+    longint unsigned pclk_edges;
+    longint unsigned clk_edges;
+    if (!p0_core_low && core_resets == p0_core_resets) begin
+      pclk_edges = pclk_count - p0_pclk + 1;
+      clk_edges  = cycle - p0_cycle + 1;
+    end else if (rst_n !== 1'b1) begin
+      return 0;
+    end else begin
+      pclk_edges = pclk_count - core_rise_pclk + 1;
+      clk_edges  = cycle - core_rise_cycle + 1;
+    end
+    return int'((pclk_half_ns * 2.0 >= period_ns) ? pclk_edges : clk_edges);
+  endfunction
+
+  // The master is reset by presetn as the slave is, so its first P0 is no earlier than the
+  // fourth pclk edge after presetn rises
+  bit early_master;
+
+  task automatic wait_master_reset();
+    if (early_master)
+      return;
+    while (presetn !== 1'b1 || pclk_count + 1 < apb_rise_pclk + 4)
+      @(negedge pclk);
+  endtask
+
+  // One transfer; it ends on the falling edge at which pready is seen, with the bus still driven.
+  // A presetn fall or apb_abort resets the master, which ends the transfer without a response.
   task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                               input bit immediate = 1'b0);
     int waited;
+    int resets;
+    bit master_reset;
     apb_busy = 1'b1;
     if (!immediate)
       @(negedge pclk);
+    wait_master_reset();
+    resets = apb_resets;
     apb_psel    <= 1'b1;
     apb_penable <= 1'b0;
     apb_pwrite  <= write;
     apb_paddr   <= addr;
     apb_pwdata  <= wdata;
+    if (immediate)
+      @(posedge pclk);
     @(negedge pclk);
+    p0_pclk  = pclk_count;
+    p0_cycle = cycle;
     apb_penable <= 1'b1;
     waited = 0;
     #0.001;
-    while (apb_pready !== 1'b1 && !apb_abort) begin
+    p0_watch_shown  = watch_shown_at_p0();
+    p0_core_settled = core_settled_at_p0();
+    p0_apb_settled  = presetn === 1'b1 && p0_pclk >= apb_rise_pclk + 5;
+    p0_core_resets  = core_resets_at_rise;
+    p0_core_low     = rst_n !== 1'b1;
+    master_reset = apb_abort || presetn !== 1'b1 || apb_resets != resets;
+    while (apb_pready !== 1'b1 && !master_reset) begin
       @(negedge pclk);
       #0.001;
       waited++;
-      if (waited > 400) begin
-        report_failure($sformatf("APB transfer to %h got no pready", addr));
+      master_reset = apb_abort || apb_resets != resets;
+      if (slow_edges_since_p0() > 400) begin
+        report_failure($sformatf("APB transfer to %h got no pready in %0d edges of the slower clock", addr,
+                                 slow_edges_since_p0()));
         finish_bench();
       end
     end
     last_error = apb_pslverr;
     last_rdata = apb_prdata;
-    if (apb_abort) begin
+    last_waited = waited;
+    last_aborted = master_reset || apb_resets != resets;
+    if (last_aborted) begin
       last_error = 1'bx;
       apb_psel    <= 1'b0;
       apb_penable <= 1'b0;
+    end else begin
+      last_wait_edges = slow_edges_since_p0();
+      if (last_wait_edges > max_wait_edges)
+        max_wait_edges = last_wait_edges;
+      if (last_wait_edges > WAIT_BOUND)
+        report_failure($sformatf("APB transfer to %h ended %0d edges of the slower clock after P0 or the release of rst_n",
+                                 addr, last_wait_edges));
     end
   endtask
 
@@ -538,6 +697,13 @@
     repeat (count) @(negedge pclk);
   endtask
 
+  // clk cycles that cover a period of each clock, as test_mode needs
+  function automatic int test_reset_cycles(int cycles);
+    int least;
+    least = int'($ceil(2.0 * pclk_half_ns / period_ns)) + 1;
+    return (cycles < least) ? least : cycles;
+  endfunction
+
   task automatic pulse_core_reset(int cycles);
     @(negedge clk);
     rst_n = 1'b0;
@@ -559,13 +725,24 @@
     presetn = 1'b1;
   endtask
 
+  // From an unknown state the down request and its acknowledge settle within ten periods of
+  // each clock together, so that every power-up ends in the same exchange, and both resets
+  // are held for twelve.
   task automatic reset_all();
+    real held_until;
     rst_n   = 1'b0;
     presetn = 1'b0;
+    held_until = $realtime + 12.0 * (2.0 * pclk_half_ns + period_ns);
     wait_pclk(3);
     // a slow clk takes its reset only after the fourth pclk edge
     wait (model.core_reset === 1'b1);
+    // a fast pclk leaves clk few edges in three pclk cycles, so the ratio runs hold the reset
+    // for 30 more clk cycles, in which the pipeline flushes
+    if (pclk_ratio > 0.0)
+      wait_cycles(30);
     repeat (2) @(negedge clk);
+    if ($realtime < held_until)
+      #(held_until - $realtime);
     check_core = 1'b1;
     check_apb  = 1'b1;
     wait_pclk(1);
@@ -794,13 +971,18 @@
         rst_n = 1'b1;
       end
       begin
-        // an access during the reset, then one in the first pclk cycle after it
+        // An access raised before the watch shows the reset ends in error only once the
+        // down request is seen after the release, so the next access follows it, in the
+        // first pclk cycle after the release or after that end, whichever is later.
         wait_cycles(2);
         apb_read(ADAPT_COUNT, data);
-        if (last_error !== 1'b1)
-          report_failure("access during a core reset did not end with an error");
-        @(posedge rst_n);
-        apb_transfer(1'b0, CTRL, 32'h0);
+        if (last_error !== 1'b1 || data !== 32'h0)
+          report_failure($sformatf("access during a core reset ended with pslverr %b data %h", last_error, data));
+        if (last_waited != 0 && rst_n !== 1'b1)
+          report_failure("access raised during a core reset ended before rst_n was released");
+        if (rst_n !== 1'b1)
+          @(posedge rst_n);
+        apb_transfer(1'b0, CTRL, 32'h0, 1'b1);
         apb_release();
       end
     join
@@ -896,11 +1078,14 @@
     @(negedge clk);
     test_mode = 1'b1;
     stream(SMP_CHANNEL, DEC_ALIGNED, 0);
+    // The tester holds each reset for a period of each clock and keeps transfers eight periods
+    // of the slower clock clear of its end
     for (int k = 0; k < 4; k++)
       fork
-        pulse_core_reset(2 + 5 * k);
+        pulse_core_reset(test_reset_cycles(2 + 5 * k));
         begin
           @(posedge rst_n);
+          wait_slow_edges(9);
           apb_transfer(1'b0, CTRL, 32'h0, k % 2 == 1);
           apb_release();
         end
@@ -919,10 +1104,38 @@
     wait_handshake_idle();
     bench_delay = 16;
     wait_cycles(30);
+    wait_slow_edges(9);
     write_expect(CTRL, CTRL_ALL, 1'b0);
     wait_cycles(200);
     pulse_apb_reset(2);
+    wait_slow_edges(9);
     read_expect(CTRL, CTRL_ALL, 1'b0);
+
+    start_case("test_mode_two_rst_n_pulses_8ns_apart");
+    for (int k = 0; k < 3; k++) begin
+      real width;
+      width = 1.2 * slow_period();
+      wait_slow_edges(2);
+      clear_of_edges();
+      rst_n = 1'b0;
+      #(width);
+      clear_of_edges();
+      rst_n = 1'b1;
+      #(8.0);
+      clear_of_edges();
+      rst_n = 1'b0;
+      #(width);
+      clear_of_edges();
+      rst_n = 1'b1;
+      #(8.0 * slow_period() + 0.3 * fast_period() * k);
+      apb_transfer(1'b1, IRQ_EN, 32'(k + 3), 1'b1);
+      if (last_error !== 1'b0)
+        report_failure($sformatf("IRQ_EN write eight periods after two rst_n pulses in test mode ended with pslverr %b",
+                                 last_error));
+      apb_release();
+      read_expect(IRQ_EN, 32'(k + 3), 1'b0);
+    end
+    write_expect(CTRL, CTRL_ALL, 1'b0);
     drain();
     write_expect(CTRL, 32'h1E, 1'b0);
     @(negedge clk);
@@ -965,14 +1178,15 @@
     stream(SMP_CHANNEL, DEC_ALIGNED, 0);
 
     // rst_n falls within a pclk cycle of the slave seeing the acknowledge, after the write
-    // has taken effect. The watch reports it two edges later, no later than completion.
+    // has taken effect. The transfer ends without error, and the clk reset then clears the
+    // write.
     start_case("core_reset_before_completion");
     for (int k = 0; k < 4; k++) begin
       fork
         begin
           apb_transfer(1'b1, IRQ_EN, 32'(k + 1));
-          if (last_error !== 1'b1)
-            report_failure("IRQ_EN write with a core reset before completion ended without an error");
+          if (last_error !== 1'b0)
+            report_failure("IRQ_EN write with a core reset after its acknowledge ended with an error");
           apb_release();
         end
         begin
@@ -992,20 +1206,24 @@
 
     // A one-cycle rst_n pulse meets a CTRL write that sets ADAPT_EN. At 1 ns after the
     // request rises the clk side has not yet taken it, and the request is still up when
-    // that reset ends. At 4 ns the write has been taken and the reset undoes it. In the
-    // last pass the pulse comes first and the request rises as the clk side leaves its
-    // reset. Each time adaptation stays off and the next accesses are accepted.
+    // that reset ends, so the write ends in error and takes no effect. At 4 ns the write
+    // has been taken and the reset undoes it, whichever way the transfer ends. In the last
+    // pass the pulse comes first. A write that ends in error then never takes effect, and one
+    // that ends without error keeps it.
     start_case("core_reset_before_the_request_is_taken");
     command(2, 6);
     for (int k = 0; k < 3; k++) begin
+      logic write_error;
+      bit   kept;
       wait_handshake_idle();
       fork
         begin
           if (k == 2)
             @(negedge pclk);
           apb_transfer(1'b1, CTRL, CTRL_ALL, k == 2);
-          if (last_error !== 1'b1)
-            report_failure("CTRL write met by a core reset ended without an error");
+          write_error = last_error;
+          if (k == 0 && write_error !== 1'b1)
+            report_failure("CTRL write met by a core reset before it was taken ended without an error");
           apb_release();
         end
         begin
@@ -1023,7 +1241,19 @@
       join
       wait_handshake_idle();
       wait_pclk(5);
-      read_expect(CTRL, 32'h1E, 1'b0);
+      wait_cycles(12);
+      apb_read(CTRL, data);
+      if (k < 2)
+        kept = (data == 32'h1E);
+      else if (write_error === 1'b0)
+        kept = (data == CTRL_ALL);
+      else
+        kept = (data == 32'h1E);
+      if (last_error !== 1'b0 || !kept)
+        report_failure($sformatf("CTRL reads %h pslverr %b after a write met by a core reset ended with pslverr %b",
+                                 data, last_error, write_error));
+      if (data != 32'h1E)
+        write_expect(CTRL, 32'h1E, 1'b0);
       write_expect(MAP0, 32'h0123_4567, 1'b0);
       command(1, 6);
       write_expect(MAP0, MAP0_RESET, 1'b0);
@@ -2299,14 +2529,15 @@
   // ==========================================================================
 
   // A one-cycle rst_n pulse falls in the pclk cycle before edge n, and the access starts at
-  // edge n + skip. The watch shows the reset at edges n + 2 and n + 3, and at n + 4 when the
-  // pulse spans edge n. An access that meets it must end in error and take no effect, because
-  // the clk reset outlasts the watch. A later access waits for the clk side to be ready and
-  // must end without error and take effect. +pulse_ns sets the width.
+  // edge n + skip. An access whose P0 meets the watch ends at P1 in error and takes no effect.
+  // Any other may end either way, but one that ends in error leaves no effect after the clk
+  // reset. +pulse_ns sets the width.
   task automatic run_short_core_reset();
     real  delays [3] = '{0.4, 2.1, 4.3};
-    bit   watched;
+    bit   refused;
+    bit   kept;
     logic write_error;
+    logic [31:0] data;
     start_case("access_starting_after_a_short_core_reset");
     stream(SMP_CHANNEL, DEC_ALIGNED, 0);
     for (int skip = 0; skip < 7; skip++)
@@ -2322,30 +2553,28 @@
           begin
             @(negedge pclk);
             wait_pclk(skip);
-            watched = 1'b0;
-            fork
-              forever begin
-                @(posedge pclk);
-                if (model.core_down === 1'b1)
-                  watched = 1'b1;
-              end
-            join_none
             apb_transfer(1'b1, IRQ_EN, 32'(k + 1), 1'b1);
-            disable fork;
             write_error = last_error;
-            if (skip < 4 && write_error !== 1'b1)
-              report_failure($sformatf("IRQ_EN write starting %0d edges after a core reset ended without an error",
-                                       skip));
-            if (write_error !== watched)
-              report_failure($sformatf("IRQ_EN write starting %0d edges after a core reset ended with pslverr %b, watch %b",
-                                       skip, write_error, watched));
+            refused = p0_watch_shown;
+            if (refused && (write_error !== 1'b1 || last_waited != 0))
+              report_failure($sformatf("IRQ_EN write starting %0d edges after a core reset met the watch and ended after %0d wait states with pslverr %b",
+                                       skip, last_waited, write_error));
             apb_release();
           end
         join
         wait_handshake_idle();
         wait_pclk(5);
-        read_expect(IRQ_EN, write_error === 1'b0 ? 32'(k + 1) : 32'h0, 1'b0);
-        if (write_error === 1'b0)
+        apb_read(IRQ_EN, data);
+        if (refused)
+          kept = (data == 32'h0);
+        else if (write_error === 1'b0)
+          kept = (data == 32'(k + 1));
+        else
+          kept = (data == 32'h0);
+        if (last_error !== 1'b0 || !kept)
+          report_failure($sformatf("IRQ_EN reads %h pslverr %b after a write of %0d that ended with pslverr %b", data,
+                                   last_error, k + 1, write_error));
+        if (data != 32'h0)
           write_expect(IRQ_EN, 32'h0, 1'b0);
       end
     drain();
@@ -2353,12 +2582,649 @@
   endtask
 
   // ==========================================================================
+  // Run: clock ratios
+  // ==========================================================================
+
+  real pclk_ratio;
+
+  // Row writes go to field 0 with a serial number as value, so that every row on slot 0 of the
+  // update bus names the write that sent it. ADAPT_EN stays clear, so no LMS write shows.
+  localparam int SERIALS = 512;
+
+  bit          row_watch;
+  int          next_serial;
+  int          serial_row  [SERIALS];
+  int          serial_seen [SERIALS];
+  bit          serial_once [SERIALS];
+  bit          serial_error [SERIALS];
+  longint      serial_end [SERIALS];
+  int          round_serials [$];
+
+  always @(negedge clk)
+    if (row_watch && upd_valid[0]) begin
+      int serial;
+      serial = int'(upd_tap[8:0]);
+      if (upd_tap[9] || serial_row[serial] < 0) begin
+        report_failure($sformatf("row %0d on the update bus with p1 %h, which no transfer wrote", upd_cond[3:0],
+                                 upd_tap[9:0]));
+      end else begin
+        serial_seen[serial]++;
+        if (serial_error[serial])
+          report_failure($sformatf("write %0d to row %0d ended with pslverr and was performed after its transfer ended",
+                                   serial, serial_row[serial]));
+        if (upd_cond[3:0] != 4'(serial_row[serial]))
+          report_failure($sformatf("write %0d to row %0d performed on row %0d", serial, serial_row[serial],
+                                   upd_cond[3:0]));
+        if (serial_seen[serial] > 1)
+          report_failure($sformatf("write %0d to row %0d performed %0d times", serial, serial_row[serial],
+                                   serial_seen[serial]));
+      end
+    end
+
+  // Values that a later read may return, for field 0 of each row and for IRQ_EN (index 16).
+  // A write that may still land, because presetn abandoned it, stays pending until the slave
+  // serves a new access.
+  localparam int IRQ_EN_INDEX = 16;
+  localparam int VALUE_SLOTS  = 8;
+
+  logic [31:0] allowed_value [17][VALUE_SLOTS];
+  int          allowed_count [17];
+  logic [31:0] pending_value [17][VALUE_SLOTS];
+  int          pending_count [17];
+  bit          abandoned;
+
+  function automatic void allow_only(int index, logic [31:0] value);
+    allowed_value[index][0] = value;
+    allowed_count[index] = 1;
+  endfunction
+
+  function automatic void allow_also(int index, logic [31:0] value);
+    for (int k = 0; k < allowed_count[index]; k++)
+      if (allowed_value[index][k] == value)
+        return;
+    if (allowed_count[index] < VALUE_SLOTS) begin
+      allowed_value[index][allowed_count[index]] = value;
+      allowed_count[index]++;
+    end
+  endfunction
+
+  function automatic bit allowed(int index, logic [31:0] value);
+    for (int k = 0; k < allowed_count[index]; k++)
+      if (allowed_value[index][k] == value)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A row write reaches the update bus a few clk cycles after A, so one that ended without
+  // error just before rst_n falls may be cleared before it shows
+  localparam int ROW_LATENCY = 8;
+
+  always @(negedge rst_n)
+    if (row_watch)
+      foreach (round_serials[k])
+        if (serial_once[round_serials[k]] && serial_seen[round_serials[k]] == 0 &&
+            cycle <= serial_end[round_serials[k]] + ROW_LATENCY)
+          serial_once[round_serials[k]] = 1'b0;
+
+  always @(negedge rst_n)
+    if (row_watch)
+      for (int index = 0; index < 17; index++) begin
+        allow_only(index, 32'h0);
+        for (int k = 0; k < pending_count[index]; k++)
+          allow_also(index, pending_value[index][k]);
+      end
+
+  task automatic clear_serials();
+    while (round_serials.size() > 0)
+      serial_row[round_serials.pop_front()] = -1;
+  endtask
+
+  function automatic real fast_period();
+    return (2.0 * pclk_half_ns < period_ns) ? 2.0 * pclk_half_ns : period_ns;
+  endfunction
+
+  function automatic real slow_period();
+    return (2.0 * pclk_half_ns < period_ns) ? period_ns : 2.0 * pclk_half_ns;
+  endfunction
+
+  task automatic wait_slow_edges(int count);
+    if (2.0 * pclk_half_ns >= period_ns)
+      wait_pclk(count);
+    else
+      wait_cycles(count);
+  endtask
+
+  // A reset port must not change at a rising edge, where the model and the RTL could take it
+  // in a different order. It also keeps clear of the falling edges of pclk, after which the
+  // master looks at presetn: in Verilator a presetn pulse in the time step of that look reached
+  // the master but neither the design nor the model.
+  task automatic clear_of_edges();
+    real guard;
+    guard = 0.08 * fast_period();
+    repeat (12) begin
+      if ($realtime - clk_rise_ns > guard && clk_rise_ns + period_ns - $realtime > guard &&
+          $realtime - pclk_rise_ns > guard && (pclk || pclk_next_rise_ns - $realtime > guard) &&
+          $realtime - pclk_fall_ns > guard && (!pclk || pclk_next_fall_ns - $realtime > guard))
+        return;
+      #(guard);
+    end
+  endtask
+
+  // One access of the traffic, judged from the ports against the outcomes of the 1.1 scheme
+  task automatic ratio_access(input int kind, input bit immediate);
+    int          row;
+    int          index;
+    int          serial;
+    bit          write;
+    bit          aborted;
+    bit          disturbed;
+    bit          refused;
+    logic [11:0] addr;
+    logic [31:0] value;
+
+    serial = -1;
+    row = pick(0, CONDITIONS - 1);
+    value = 32'h0;
+    case (kind)
+      0: begin
+        serial = next_serial;
+        next_serial = (next_serial == SERIALS - 1) ? 1 : next_serial + 1;
+        row = serial % CONDITIONS;
+        serial_row[serial]  = row;
+        serial_seen[serial] = 0;
+        serial_once[serial] = 1'b0;
+        serial_error[serial] = 1'b0;
+        round_serials.push_back(serial);
+        write = 1'b1;
+        addr  = row_address(row, 0);
+        value = 32'(serial * 1024);
+        index = row;
+      end
+      1: begin
+        write = 1'b0;
+        addr  = row_address(row, 0);
+        index = row;
+      end
+      2: begin
+        write = 1'b1;
+        addr  = IRQ_EN;
+        value = 32'(pick(1, 7));
+        index = IRQ_EN_INDEX;
+      end
+      3: begin
+        write = 1'b0;
+        addr  = IRQ_EN;
+        index = IRQ_EN_INDEX;
+      end
+      default: begin
+        write = chance(20);
+        addr  = ID;
+        index = -1;
+      end
+    endcase
+
+    apb_transfer(write, addr, value, immediate);
+    aborted = last_aborted;
+    if (aborted) begin
+      apb_psel    <= 1'b0;
+      apb_penable <= 1'b0;
+      apb_busy     = 1'b0;
+    end else begin
+      apb_release();
+    end
+
+    // abandoned by presetn: performed once or not at all, maybe after the next reset
+    if (aborted) begin
+      abandoned = abandoned || addr != ID;
+      if (write && index >= 0) begin
+        allow_also(index, value);
+        if (pending_count[index] < VALUE_SLOTS) begin
+          pending_value[index][pending_count[index]] = value;
+          pending_count[index]++;
+        end
+      end
+      return;
+    end
+
+    if (addr == ID) begin
+      if (last_error !== write || last_rdata !== (write ? 32'h0 : {16'h4E50, 8'h01, 8'(CONDITIONS)}))
+        report_failure($sformatf("ID %s ended with pslverr %b data %h", write ? "write" : "read", last_error,
+                                 last_rdata));
+      return;
+    end
+
+    disturbed = (core_resets != p0_core_resets);
+    if (last_error === 1'b1 && last_rdata !== 32'h0)
+      report_failure($sformatf("access to %h ended in error with data %h", addr, last_rdata));
+    refused = p0_watch_shown && p0_apb_settled && !abandoned;
+    if (refused && (last_error !== 1'b1 || last_waited != 0))
+      report_failure($sformatf("access to %h while the watch showed rst_n ended after %0d wait states with pslverr %b",
+                               addr, last_waited, last_error));
+    if (p0_core_settled && !disturbed && last_error !== 1'b0)
+      report_failure($sformatf("access to %h clear of every reset ended with pslverr %b", addr, last_error));
+
+    if (last_error === 1'b0) begin
+      abandoned = 1'b0;
+      for (int k = 0; k < 17; k++)
+        pending_count[k] = 0;
+      if (write) begin
+        allow_only(index, value);
+        if (disturbed)
+          allow_also(index, 32'h0);
+        if (serial >= 0) begin
+          serial_once[serial] = !disturbed;
+          serial_end[serial]  = cycle;
+        end
+      end else if (!allowed(index, last_rdata)) begin
+        report_failure($sformatf("read of %h returned %h, which no write left there", addr, last_rdata));
+      end
+    end else if (serial >= 0) begin
+      serial_error[serial] = 1'b1;
+    end
+  endtask
+
+  // Phase 7 is P0 of a transfer
+  task automatic wait_ratio_phase(int phase);
+    if (phase == 6)
+      @(posedge model.request_sync[0]);
+    else if (phase == 7)
+      do
+        @(posedge pclk);
+      while (apb_psel !== 1'b1 || apb_penable !== 1'b0);
+    else
+      wait_phase(phase);
+  endtask
+
+  function automatic int random_kind();
+    int draw;
+    draw = pick(0, 19);
+    if (draw < 8)
+      return 0;
+    if (draw < 12)
+      return 1;
+    if (draw < 15)
+      return 2;
+    if (draw < 18)
+      return 3;
+    return 4;
+  endfunction
+
+  bit  pulse_done;
+
+  // Back-to-back accesses until two have started after the last port rose. Every second
+  // access meets a held rst_n, and the others start as it rises.
+  //
+  // The master shares presetn, and its first P0 falls at the fourth or fifth pclk edge after
+  // presetn rises. +early_master moves it to the first edge, which is outside the conditions
+  // of use. The slave may then take the setup phase before a short pulse reaches its reset,
+  // and raise the same transfer again after it. No sign-off run sets it.
+  task automatic ratio_traffic(bit wait_for_reset, int writes_first);
+    int  after;
+    int  count;
+    bit  immediate;
+    longint unsigned rise;
+    if (wait_for_reset)
+      wait (rst_n === 1'b0 || presetn === 1'b0);
+    after = 0;
+    count = 0;
+    while ((!pulse_done || after < 2) && count < 10) begin
+      immediate = chance(30);
+      if (presetn !== 1'b1 || pclk_count < apb_rise_pclk + 4) begin
+        if (presetn !== 1'b1) begin
+          wait (presetn === 1'b1);
+          rise = pclk_count;
+        end else begin
+          rise = apb_rise_pclk;
+        end
+        rise = rise + (early_master ? 0 : chance(50) ? 3 : 4);
+        while (pclk_count < rise)
+          @(negedge pclk);
+        immediate = 1'b1;
+      end else if (rst_n !== 1'b1 && count % 2 == 1) begin
+        wait (rst_n === 1'b1);
+        immediate = 1'b1;
+      end
+      if (pulse_done)
+        after++;
+      ratio_access(count < writes_first ? 0 : random_kind(), immediate);
+      count++;
+    end
+  endtask
+
+  // ports: 1 rst_n, 2 presetn, 3 both with the given order of falls and of rises
+  task automatic ratio_pulse(int ports, real width, bit core_falls_first, bit core_rises_first);
+    clear_of_edges();
+    if (ports == 1) begin
+      rst_n = 1'b0;
+      #(width);
+      clear_of_edges();
+      rst_n = 1'b1;
+    end else if (ports == 2) begin
+      presetn = 1'b0;
+      #(width);
+      clear_of_edges();
+      presetn = 1'b1;
+    end else begin
+      if (core_falls_first)
+        rst_n = 1'b0;
+      else
+        presetn = 1'b0;
+      #(0.4 * width);
+      clear_of_edges();
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      #(0.6 * width);
+      clear_of_edges();
+      if (core_rises_first)
+        rst_n = 1'b1;
+      else
+        presetn = 1'b1;
+      #(0.5 * width);
+      clear_of_edges();
+      rst_n = 1'b1;
+      presetn = 1'b1;
+    end
+  endtask
+
+  task automatic ratio_settle();
+    wait_handshake_idle();
+    wait_pclk(6);
+    wait_cycles(14);
+    foreach (round_serials[k]) begin
+      int serial;
+      serial = round_serials[k];
+      if (serial_once[serial] && serial_seen[serial] != 1)
+        report_failure($sformatf("write %0d to row %0d ended without error and was performed %0d times", serial,
+                                 serial_row[serial], serial_seen[serial]));
+    end
+    clear_serials();
+  endtask
+
+  // A phase below 0 starts the pulse with the bus idle, and the traffic waits for it
+  // Spacing of the next rst_n pulse after the last one rose
+  //   0  while the port synchronizer holds the clk reset
+  //   1  after the synchronizer released, before the down request rises
+  //   2  while the down request is up, a pclk period after it rose
+  //   3  just after the release
+  task automatic wait_pulse_gap(int gap);
+    fork
+      case (gap)
+        0: wait (model.core_reset_hold[1] === 1'b1);
+        1: wait (model.core_held === 1'b1 && model.core_reset_hold[1] === 1'b0 &&
+                 model.core_down_request === 1'b0);
+        2: begin
+          wait (model.core_down_request === 1'b1);
+          #(2.0 * pclk_half_ns);
+        end
+        default: wait (model.core_held === 1'b0);
+      endcase
+      wait_slow_edges(60);
+    join_any
+    disable fork;
+    #(0.3 * period_ns);
+  endtask
+
+  task automatic ratio_case(int ports, int phase, real delay, real width, int writes_first,
+                            bit core_falls_first = 1'b1, bit core_rises_first = 1'b1,
+                            int first_gap = -1, int second_gap = -1);
+    pulse_done = 1'b0;
+    fork
+      ratio_traffic(phase < 0, writes_first);
+      begin
+        if (phase >= 0) begin
+          fork
+            wait_ratio_phase(phase);
+            wait_slow_edges(40);
+          join_any
+          disable fork;
+          #(delay);
+        end else begin
+          wait_slow_edges(2);
+        end
+        ratio_pulse(ports, width, core_falls_first, core_rises_first);
+        if (first_gap >= 0) begin
+          wait_pulse_gap(first_gap);
+          ratio_pulse(1, width, 1'b1, 1'b1);
+        end
+        if (second_gap >= 0) begin
+          wait_pulse_gap(second_gap);
+          ratio_pulse(1, width, 1'b1, 1'b1);
+        end
+        pulse_done = 1'b1;
+      end
+    join
+    ratio_settle();
+  endtask
+
+  // A short rst_n pulse falls one to three clk edges before edge A of a row write, the fourth
+  // clk edge after the request rises. The next row write has its P0 at the first pclk edge
+  // after the watch falls, or follows at once if the first ends later.
+  task automatic pulse_before_edge_a(int edges, real width);
+    fork
+      begin
+        ratio_access(0, 1'b0);
+        if (model.core_down === 1'b1)
+          @(negedge model.core_down);
+        ratio_access(0, 1'b1);
+        ratio_access(random_kind(), 1'b0);
+      end
+      begin
+        fork
+          @(posedge model.request_sync[0]);
+          wait_slow_edges(40);
+        join_any
+        disable fork;
+        #((3.3 - edges) * period_ns);
+        clear_of_edges();
+        rst_n = 1'b0;
+        #(width);
+        clear_of_edges();
+        rst_n = 1'b1;
+      end
+    join
+    ratio_settle();
+  endtask
+
+  // Phase 6 puts the first edge of the clk reset taken on edge A of the access. In the cases
+  // after a request rises a short pulse meets a row write that the clk side has not yet
+  // taken, and the next row write follows at once.
+  task automatic run_ratio();
+    int  phases [7] = '{0, 6, 1, 2, 3, 4, 5};
+    real widths [3];
+    real delays [2] = '{0.45, 1.45};
+    int  passes;
+
+    $display("FIGURE pclk_ratio %0.3f", pclk_ratio);
+    for (int k = 0; k < SERIALS; k++)
+      serial_row[k] = -1;
+    next_serial = 1;
+    for (int index = 0; index < 17; index++) begin
+      allow_only(index, 32'h0);
+      pending_count[index] = 0;
+    end
+    abandoned = 1'b0;
+    widths[0] = 0.3 * fast_period();
+    widths[1] = 1.6 * fast_period();
+    widths[2] = 5.0 * slow_period() + widths[0];
+    passes = (pclk_ratio > 16.0) ? 1 : 2;
+    row_watch = 1'b1;
+    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
+
+    for (int ports = 1; ports <= 2; ports++) begin
+      start_case(ports == 1 ? "rst_n_alone_at_each_handshake_phase" : "presetn_alone_at_each_handshake_phase");
+      foreach (phases[p])
+        for (int pass = 0; pass < passes; pass++)
+          ratio_case(ports, phases[p], 0.0, widths[(pass + p) % 3], 1);
+    end
+
+    start_case("short_rst_n_pulse_after_a_request_rises");
+    foreach (delays[k])
+      ratio_case(1, 0, delays[k] * period_ns, widths[0], 3);
+
+    start_case("short_presetn_pulse_after_a_request_rises");
+    foreach (delays[k])
+      ratio_case(2, 0, 0.2 * delays[k] * pclk_half_ns, widths[0], 3);
+
+    start_case("both_resets_overlapping");
+    for (int order = 0; order < 4; order++)
+      ratio_case(3, phases[pick(0, 6)], 0.0, widths[(order % 2) * 2], 1, order[0], order[1]);
+
+    start_case("access_in_the_first_cycle_after_each_reset");
+    for (int ports = 1; ports <= 3; ports++)
+      for (int pass = 0; pass < passes; pass++)
+        ratio_case(ports, -1, 0.0, widths[2 - pass], 0, pass[0], !pass[0]);
+
+    start_case("rst_n_pulses_close_together");
+    for (int gap = 0; gap < 4; gap++)
+      for (int width = 0; width < 2; width++)
+        ratio_case(1, 6, 0.0, widths[width], 1, 1'b1, 1'b1, gap);
+    ratio_case(1, 0, 0.0, widths[0], 1, 1'b1, 1'b1, 0, 2);
+    ratio_case(1, 6, 0.0, widths[1], 1, 1'b1, 1'b1, 1, 3);
+    ratio_case(1, 2, 0.0, widths[0], 1, 1'b1, 1'b1, 2, 2);
+
+    start_case("short_rst_n_pulse_before_edge_a");
+    for (int edges = 1; edges <= 3; edges++)
+      for (int pass = 0; pass < passes; pass++)
+        pulse_before_edge_a(edges, widths[0]);
+
+    start_case("presetn_pulse_within_an_edge_of_p0");
+    for (int k = 0; k < 3; k++)
+      for (int width = 0; width < 2; width++)
+        ratio_case(2, 7, (0.1 + 0.4 * k) * 2.0 * pclk_half_ns, width == 0 ? widths[0] : 1.2 * pclk_half_ns, 1);
+
+    row_watch = 1'b0;
+    drain();
+    clear_of_edges();
+    reset_all();
+  endtask
+
+  // ==========================================================================
+  // Run: power-up
+  // ==========================================================================
+
+  // +powerup=ORDER makes the first reset the power-up under test, released in that order
+  // (presetn_first, rst_n_first or together), the later port +powerup_gap periods of the slower
+  // clock after the earlier one.
+  string       powerup_order;
+  real         powerup_gap;
+  bit          powerup_shown;
+  logic        powerup_error;
+  int          powerup_row;
+  logic [31:0] powerup_value;
+
+  // 22 Tc + 17 Tp after the later of P0 and the release of rst_n, in edges of the slower clock
+  function automatic int powerup_bound();
+    return int'($ceil((22.0 * period_ns + 34.0 * pclk_half_ns) / slow_period() - 0.001));
+  endfunction
+
+  // The release comes a little after a falling edge of pclk, where the master looks at presetn
+  task automatic powerup_release();
+    @(negedge pclk);
+    #(0.1 * fast_period());
+    clear_of_edges();
+    case (powerup_order)
+      "presetn_first": begin
+        presetn = 1'b1;
+        #(powerup_gap * slow_period());
+        clear_of_edges();
+        rst_n = 1'b1;
+      end
+      "rst_n_first": begin
+        rst_n = 1'b1;
+        #(powerup_gap * slow_period());
+        clear_of_edges();
+        presetn = 1'b1;
+      end
+      default: begin
+        rst_n   = 1'b1;
+        presetn = 1'b1;
+      end
+    endcase
+  endtask
+
+  // A row write with its P0 at the fourth pclk edge after presetn rises. The slave first serves
+  // it two edges later, where the watch shows rst_n if rst_n rose after the second pclk edge
+  // after presetn.
+  task automatic powerup_access();
+    logic [31:0] data;
+    string       shown_text;
+    powerup_row   = pick(0, CONDITIONS - 1);
+    powerup_value = 32'(pick(1, 524287));
+    apb_transfer(1'b1, row_address(powerup_row, 0), powerup_value);
+    apb_release();
+    powerup_error = last_error;
+    powerup_shown = rst_n !== 1'b1 || core_rise_pclk >= apb_rise_pclk + 2;
+    shown_text = powerup_shown ? "shown" : "released";
+    $display("powerup: order %s gap %0.2f, P0 at pclk edge %0d after presetn rose, rst_n %s, pslverr %b, wait %0d of %0d edges",
+             powerup_order, powerup_gap, p0_pclk - apb_rise_pclk, shown_text, powerup_error, last_wait_edges,
+             powerup_bound());
+    $display("FIGURE powerup_wait_edges %0d", last_wait_edges);
+    if (last_aborted)
+      report_failure("power-up transfer abandoned");
+    else if (p0_pclk != apb_rise_pclk + 4)
+      report_failure($sformatf("power-up transfer had P0 at pclk edge %0d after presetn rose", p0_pclk - apb_rise_pclk));
+    if (powerup_error !== 1'b0 && (powerup_error !== 1'b1 || !powerup_shown))
+      report_failure($sformatf("power-up transfer with rst_n released ended with pslverr %b", powerup_error));
+    if (last_wait_edges > powerup_bound())
+      report_failure($sformatf("power-up transfer ended %0d edges of the slower clock after P0 or the release of rst_n, bound %0d",
+                               last_wait_edges, powerup_bound()));
+
+    // took effect exactly when it ended without error, read once the watch has fallen
+    wait (rst_n === 1'b1);
+    wait_pclk(6);
+    apb_read(row_address(powerup_row, 0), data);
+    if (last_error !== 1'b0 || data !== (powerup_error === 1'b0 ? powerup_value : 32'h0))
+      report_failure($sformatf("row %0d read %h pslverr %b after the power-up write of %h ended with pslverr %b",
+                               powerup_row, data, last_error, powerup_value, powerup_error));
+  endtask
+
+  // Held as reset_all holds, and the sample stream runs from the first clk edge after rst_n rises
+  task automatic power_up();
+    real held_until;
+    start_case({"power_up_", powerup_order});
+    rst_n   = 1'b0;
+    presetn = 1'b0;
+    held_until = $realtime + 12.0 * (2.0 * pclk_half_ns + period_ns);
+    wait_pclk(3);
+    wait (model.core_reset === 1'b1);
+    if (pclk_ratio > 0.0)
+      wait_cycles(30);
+    repeat (2) @(negedge clk);
+    if ($realtime < held_until)
+      #(held_until - $realtime);
+    check_core = 1'b1;
+    check_apb  = 1'b1;
+    stream(SMP_CHANNEL, DEC_ALIGNED, 0);
+    fork
+      powerup_release();
+      powerup_access();
+    join
+  endtask
+
+  task automatic run_powerup();
+    logic [31:0] data;
+    start_case("accesses_after_power_up");
+    read_expect(ID, {16'h4E50, 8'h01, 8'(CONDITIONS)}, 1'b0);
+    write_expect(IRQ_EN, 32'h5, 1'b0);
+    read_expect(IRQ_EN, 32'h5, 1'b0);
+    apb_read(STATUS, data);
+    apb_read(ALIGN_COUNT, data);
+    write_expect(CTRL, CTRL_ALL, 1'b0);
+    wait_cycles(200);
+    write_expect(CTRL, 32'h1E, 1'b0);
+    write_expect(STATUS, 32'h7, 1'b0);
+    drain();
+  endtask
+
+  // ==========================================================================
   // Final report
   // ==========================================================================
 
   task automatic finish_bench();
     check_core = 1'b0;
     check_apb  = 1'b0;
+    if (pclk_ratio > 0.0)
+      $display("FIGURE max_wait_edges %0d", max_wait_edges);
     $display("CASES RUN:%s", case_list);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -2384,7 +3250,12 @@
     if (!$value$plusargs("clk_ns=%f", period_ns))
       if (!$value$plusargs("period_ns=%f", period_ns))
         period_ns = 1.0;
-    pclk_half_ns = 5.0;
+    // +pclk_ratio sets the pclk period in clk periods, 10 ns otherwise
+    pclk_ratio = 0.0;
+    if ($value$plusargs("pclk_ratio=%f", pclk_ratio))
+      pclk_half_ns = pclk_ratio * period_ns / 2.0;
+    else
+      pclk_half_ns = 5.0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -2419,6 +3290,9 @@
     measure_cycles = 0;
     apb_busy = 1'b0;
     apb_abort = 1'b0;
+    max_wait_edges = 0;
+    early_master = $test$plusargs("early_master");
+    row_watch = 1'b0;
     apb_idle_noise = 1;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -2451,10 +3325,36 @@
     end
 
     $display("npml bench: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
-    reset_all();
+    if (!$value$plusargs("powerup=%s", powerup_order))
+      powerup_order = (test_name == "powerup") ? "together" : "";
+    if (!$value$plusargs("powerup_gap=%f", powerup_gap))
+      powerup_gap = 6.0;
+
+    // A power-up case ahead of another run is followed by a plain reset, so that the run starts
+    // from the state and the random stream that it has without it
+    if (powerup_order != "") begin
+      longint unsigned saved_main;
+      saved_main = rng_main;
+      power_up();
+      if (test_name != "powerup") begin
+        drain();
+        clear_of_edges();
+        reset_all();
+        rng_main = saved_main;
+      end
+    end else begin
+      reset_all();
+    end
+    if (pclk_ratio > 0.0 && test_name != "powerup")
+      run_ratio();
     case (test_name)
+      "powerup":    run_powerup();
+      "ratio":      ;
       "workload":   run_workload();
-      "resets":     run_resets();
+      "resets": begin
+        run_resets();
+        run_short_core_reset();
+      end
       "handshake":  run_handshake();
       "registers":  run_registers();
       "context":    run_context();
@@ -2462,7 +3362,6 @@
       "review":     run_review();
       "random":     run_random();
       "busy":       run_busy();
-      "short_core_reset": run_short_core_reset();
       default: begin
         report_failure({"unknown test ", test_name});
       end
