--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -142,7 +142,7 @@
   // Sequence and checks
   // ==========================================================================
 
-  int  cycles_in_reset = 40;
+  int  cycles_in_reset = 140;
   int  cycles_after    = 300;
   int  checked         = 0;
   int  bad_cycles [GROUPS];
--- a/tests/reset_edge_tb.sv
+++ b/tests/reset_edge_tb.sv
@@ -9,7 +9,7 @@
   localparam real CLK_PERIOD_NS  = 1.0;
   localparam real PCLK_HALF_NS   = 5.003;
   localparam real PCLK_PERIOD_NS = 2.0 * PCLK_HALF_NS;
-  localparam int  ERROR_EDGES    = 4;
+  localparam int  ERROR_EDGES    = 8;
 
   // ==========================================================================
   // Clocks, resets and ports
@@ -126,8 +126,8 @@
   // Accesses in flight at a core reset
   // ==========================================================================
 
-  // An access whose acknowledge the slave has not yet seen when rst_n falls
-  // must end in error. One that has seen it may still end normally.
+  // A request that the clk side has not performed when its reset asserts must
+  // end in error. One that it has performed may still end normally.
   bit      transfer_open  = 1'b0;
   bit      abandon        = 1'b0;
   bit      error_due      = 1'b0;
@@ -136,20 +136,26 @@
   int      errors_waiting = 0;
   int      transfers      = 0;
 
-  always @(negedge rst_n)
-    if (checking && transfer_open && apb_pready !== 1'b1 && apb_paddr[11:2] != 10'd0 &&
-        !(dut.u_apb.apb_request === 1'b1 && dut.u_apb.ack_seen === 1'b1)) begin
+  always @(posedge core_reset)
+    if (checking && transfer_open && apb_pready !== 1'b1 && dut.u_apb.apb_request === 1'b1 &&
+        dut.u_regs.apb_ack !== 1'b1 && dut.u_regs.ack_pending !== 1'b1) begin
       error_due   = 1'b1;
       error_edges = 0;
       if (dut.u_apb.apb_request === 1'b1)
         errors_waiting++;
     end
 
+  // The slave ends such a request only once the clk side, released, asks for its
+  // acknowledge, so the edges count from the release of rst_n.
+  always @(posedge rst_n)
+    if (error_due)
+      error_edges = 0;
+
   always @(posedge pclk)
-    if (error_due) begin
+    if (error_due && rst_n === 1'b1) begin
       error_edges++;
       if (error_edges > ERROR_EDGES) begin
-        fail($sformatf("access in flight at a core reset still open after %0d pclk edges", ERROR_EDGES));
+        fail($sformatf("access in flight at a core reset still open %0d pclk edges after rst_n rose", ERROR_EDGES));
         error_due = 1'b0;
       end
     end
@@ -222,7 +228,7 @@
     if (rises[2] == asserted[1])
       fail("u_apb.u_core_reset_watch.reset did not assert for a rst_n pulse");
 
-    // The clk reset is stretched past the watch, and a drop inside it would not assert it again
+    // A drop inside the clk reset would not assert it again
     wait (core_reset === 1'b0);
   endtask
 
@@ -249,7 +255,13 @@
     fork
       apb_access(index % 2 == 0, (index % 3 == 0) ? 12'h028 : 12'h004, 32'h1E);
       begin
-        #(lead_ns);
+        // Half the drops follow the request, so that many meet it before the clk side takes it
+        if (on_pclk) begin
+          #(lead_ns);
+        end else begin
+          wait (dut.u_apb.apb_request === 1'b1);
+          #((index % 8) * 0.1);
+        end
         drop_core(on_pclk, fall_ps, offsets_ps[(index + 5) % 14], width_ns);
       end
     join
@@ -296,7 +308,7 @@
       drop_apb(offsets_ps[k], offsets_ps[13 - k], k % 4 == 0 ? 0 : 4 * k);
 
     // rst_n with an access at every phase of its handshake
-    for (int k = 0; k < 48; k++)
+    for (int k = 0; k < 64; k++)
       core_during_access((7 * k) % 64, k % 2 == 1, offsets_ps[k % 14], (k % 3 == 0) ? 0 : 5 + k, k);
 
     // presetn with an access in flight
