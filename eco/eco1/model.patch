--- a/model/npml_model.sv
+++ b/model/npml_model.sv
@@ -162,18 +162,26 @@
   wire apb_reset = test_mode ? !presetn : apb_reset_hold[1];
   wire core_down = test_mode ? !rst_n   : core_watch_hold[1];
 
-  // The clk reset is stretched beyond the watch, so a short pulse ends after the slave has seen it
-  localparam logic [5:0] RESET_STRETCH = 6'd63;
+  // The clk reset is held after the port releases until the slave has acknowledged it. The
+  // down request rises once the port has released and the acknowledge is seen low, and falls
+  // when the acknowledge is seen high, which is the release unless the port shows the reset.
+  logic       core_down_ack;
+  logic [2:0] down_ack_sync;
+  logic       core_held;
+  logic       core_down_request;
 
-  logic [5:0] stretch_count;
+  wire core_release = core_held && core_down_request && down_ack_sync[2] && !core_reset_hold[1];
 
-  always @(posedge clk)
-    if (core_reset_hold[1])
-      stretch_count <= 6'd0;
-    else if (stretch_count != RESET_STRETCH)
-      stretch_count <= stretch_count + 6'd1;
+  always @(posedge clk) begin
+    down_ack_sync <= {down_ack_sync[1:0], core_down_ack};
+    core_held     <= core_reset_hold[1] || (core_held && !core_release);
+    if (core_down_request)
+      core_down_request <= !down_ack_sync[2];
+    else
+      core_down_request <= core_held && !core_reset_hold[1] && !down_ack_sync[2];
+  end
 
-  wire core_reset = test_mode ? !rst_n : core_reset_hold[1] || stretch_count != RESET_STRETCH;
+  wire core_reset = test_mode ? !rst_n : core_reset_hold[1] || core_held;
 
   // ==========================================================================
   // Crossing registers
@@ -414,7 +422,7 @@
     logic        command_started;
     logic        done_event;
 
-    if (core_reset)
+    if (core_reset || core_held)
       request_sync <= 3'b111;
     else
       request_sync <= {request_sync[1:0], request};
@@ -472,9 +480,6 @@
         slot_valid[a]  = 4'h0;
       end
       acknowledge    <= 1'b0;
-      response_data  <= 32'h0;
-      response_error <= 1'b0;
-      response_undefined <= 1'b0;
       coefficients_undefined = 1'b0;
       irq_level      <= 1'b0;
       east_valid     = 4'h0;
@@ -883,6 +888,14 @@
           acknowledge <= 1'b1;
       end
 
+      // A held reset that the logic does not take (test mode) still resets the handshake
+      if (core_held) begin
+        request_seen_low = 1'b0;
+        core_ready      <= 1'b0;
+        ack_pending      = 0;
+        acknowledge     <= 1'b0;
+      end
+
       // ------------------------------------------------------------------
       // Events and pipeline advance
       // ------------------------------------------------------------------
@@ -941,56 +954,69 @@
   // ==========================================================================
 
   logic [2:0] acknowledge_sync;
-  logic [1:0] acknowledge_delay;
   logic [2:0] ready_sync;
-  logic       watch_delay;
+  logic [2:0] down_sync;
   logic [1:0] irq_sync;
   logic       prdata_undefined;
+  logic       abandoned;
+
+  // The down, acknowledge and ready synchronizers have no APB reset. A request falls only on
+  // an acknowledge or while the clk side is held down, also when an APB reset abandons it, and
+  // a new one rises only with both seen low and the ready flag seen high. The slave
+  // acknowledges a down request once it sees the ready flag low.
+
+  always @(posedge pclk) begin
+    acknowledge_sync <= {acknowledge_sync[1:0], acknowledge};
+    down_sync        <= {down_sync[1:0], core_down_request};
+    ready_sync       <= {ready_sync[1:0], core_ready};
+    core_down_ack    <= down_sync[2] && !ready_sync[2];
+  end
 
   always @(posedge pclk)
-    watch_delay <= core_down;
+    if (apb_reset)
+      abandoned <= 1'b1;
+    else if (!request)
+      abandoned <= 1'b0;
 
-  // The acknowledge synchronizer resets to ones, so after an APB reset no request is raised
-  // before the acknowledge has been seen low. The ready synchronizer resets to zero, and a
-  // transfer waits until the clk side has seen the request low since its own reset and the
-  // watch has been low for one edge.
   always @(posedge pclk) begin
     if (apb_reset) begin
-      request          <= 1'b0;
-      request_addr     <= 12'h0;
-      request_write    <= 1'b0;
-      request_wdata    <= 32'h0;
+      if (acknowledge_sync[2] || down_sync[2])
+        request        <= 1'b0;
       apb_pready       <= 1'b0;
       apb_pslverr      <= 1'b0;
       apb_prdata       <= 32'h0;
       prdata_undefined <= 1'b0;
-      acknowledge_sync  <= 3'b111;
-      acknowledge_delay <= 2'b00;
-      ready_sync        <= 3'b000;
-      irq_sync          <= 2'b00;
+      irq_sync         <= 2'b00;
     end else begin
-      acknowledge_sync  <= {acknowledge_sync[1:0], acknowledge};
-      acknowledge_delay <= {acknowledge_delay[0], acknowledge_sync[2] && request};
-      ready_sync        <= {ready_sync[1:0], core_ready};
-      irq_sync          <= {irq_sync[0], irq_level};
-      if (apb_pready) begin
+      irq_sync   <= {irq_sync[0], irq_level};
+      if (abandoned) begin
+        if (acknowledge_sync[2] || down_sync[2])
+          request <= 1'b0;
+        if (apb_pready) begin
+          apb_pready  <= 1'b0;
+          apb_pslverr <= 1'b0;
+          prdata_undefined <= 1'b0;
+        end else if (apb_psel && apb_paddr[11:2] != ADDR_ID[11:2] && core_down) begin
+          apb_pready  <= 1'b1;
+          apb_pslverr <= 1'b1;
+          apb_prdata  <= 32'h0;
+        end
+      end else if (apb_pready) begin
         apb_pready  <= 1'b0;
         apb_pslverr <= 1'b0;
         prdata_undefined <= 1'b0;
       end else if (request) begin
-        // The watch of rst_n reports two edges late, so completion waits as long
-        // after the acknowledge and a core reset that came first still wins.
-        if (core_down) begin
-          request     <= 1'b0;
-          apb_pready  <= 1'b1;
-          apb_pslverr <= 1'b1;
-          apb_prdata  <= 32'h0;
-        end else if (acknowledge_delay[1]) begin
+        if (acknowledge_sync[2]) begin
           request     <= 1'b0;
           apb_pready  <= 1'b1;
           apb_pslverr <= response_error;
           apb_prdata  <= response_data;
           prdata_undefined <= response_undefined;
+        end else if (down_sync[2]) begin
+          request     <= 1'b0;
+          apb_pready  <= 1'b1;
+          apb_pslverr <= 1'b1;
+          apb_prdata  <= 32'h0;
         end
       end else if (apb_psel) begin
         if (apb_paddr[11:2] == ADDR_ID[11:2]) begin
@@ -1001,7 +1027,7 @@
           apb_pready  <= 1'b1;
           apb_pslverr <= 1'b1;
           apb_prdata  <= 32'h0;
-        end else if (!acknowledge_sync[2] && ready_sync[2] && !watch_delay) begin
+        end else if (!acknowledge_sync[2] && !down_sync[2] && ready_sync[2]) begin
           request       <= 1'b1;
           request_addr  <= apb_paddr;
           request_write <= apb_pwrite;
