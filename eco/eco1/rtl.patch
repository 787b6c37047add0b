--- a/rtl/npml.v
+++ b/rtl/npml.v
@@ -50,6 +50,9 @@
 
     wire                    reset;
     wire                    request_ready;
+    wire                    core_down;
+    wire                    core_down_ack;
+    wire                    core_held;
 
     wire                    group_valid;
     wire [3:0]              group_bits;
@@ -146,16 +149,17 @@
     // Reset, APB and control
     // ------------------------------------------------------------------------
 
-    // The core reset outlasts the APB side's watch of rst_n, so that a
-    // request raised before the watch shows a short pulse is dropped before
-    // the core can take it.
+    // The core reset is held until the APB slave has acknowledged it
     npml_reset_sync #(
         .STAGES     (2),
-        .STRETCH    (63)
+        .HANDSHAKE  (1)
     ) u_reset_sync (
         .clk        (clk),
         .reset_n_in (rst_n),
         .test_mode  (test_mode),
+        .down_ack   (core_down_ack),
+        .down       (core_down),
+        .held       (core_held),
         .reset      (reset)
     );
 
@@ -183,7 +187,9 @@
         .apb_rdata        (apb_rdata),
         .apb_slverr       (apb_slverr),
         .irq_level        (irq_level),
-        .core_ready       (request_ready)
+        .core_ready       (request_ready),
+        .core_down        (core_down),
+        .core_down_ack    (core_down_ack)
     );
 
     npml_regs #(
@@ -191,6 +197,7 @@
     ) u_regs (
         .clk                  (clk),
         .reset                (reset),
+        .reset_held           (core_held),
         .scan_en              (scan_en),
         .apb_request          (apb_request),
         .apb_address          (apb_address),
--- a/rtl/npml_apb.v
+++ b/rtl/npml_apb.v
@@ -32,7 +32,9 @@
     input  wire [31:0] apb_rdata,
     input  wire        apb_slverr,
     input  wire        irq_level,
-    input  wire        core_ready
+    input  wire        core_ready,
+    input  wire        core_down,
+    output reg         core_down_ack
 );
 
     localparam [31:0] ID_VALUE = {16'h4E50, 8'h01, CONDITIONS[7:0]};
@@ -40,10 +42,10 @@
     wire preset;
     wire core_in_reset;
     wire core_ready_seen;
-    reg  watch_delay;
+    wire core_down_seen;
     wire ack_seen;
     wire id_access;
-    reg  [1:0] ack_delay;
+    reg  abandoned;
 
     // ------------------------------------------------------------------------
     // Resets and synchronizers
@@ -55,6 +57,9 @@
         .clk        (pclk),
         .reset_n_in (presetn),
         .test_mode  (test_mode),
+        .down_ack   (1'b0),
+        .down       (),
+        .held       (),
         .reset      (preset)
     );
 
@@ -65,34 +70,42 @@
         .clk        (pclk),
         .reset_n_in (rst_n),
         .test_mode  (test_mode),
+        .down_ack   (1'b0),
+        .down       (),
+        .held       (),
         .reset      (core_in_reset)
     );
 
-    // The core reports when it has seen the request low after its reset.
-    // Until then a transfer waits, because the core would ignore its request.
-    // The watch is also held one edge, so that the ready flag of a core that
-    // is still in reset has arrived when the watch falls.
+    // The core reports when it has seen the request low after its reset
     npml_sync #(
         .STAGES      (3),
         .RESET_VALUE (1'b0)
     ) u_ready_sync (
         .clk   (pclk),
-        .reset (preset),
+        .reset (1'b0),
         .d     (core_ready),
         .q     (core_ready_seen)
     );
 
-    // Resets high so that no request is raised before the real acknowledge has been seen low
-    always @(posedge pclk) begin
-        watch_delay <= core_in_reset;
-    end
+    // The core holds its reset until this slave acknowledges it. The down,
+    // acknowledge and ready synchronizers have no pclk reset, because a
+    // request open at that reset is finished against what they show.
+    npml_sync #(
+        .STAGES      (3),
+        .RESET_VALUE (1'b0)
+    ) u_down_sync (
+        .clk   (pclk),
+        .reset (1'b0),
+        .d     (core_down),
+        .q     (core_down_seen)
+    );
 
     npml_sync #(
         .STAGES      (3),
-        .RESET_VALUE (1'b1)
+        .RESET_VALUE (1'b0)
     ) u_ack_sync (
         .clk   (pclk),
-        .reset (preset),
+        .reset (1'b0),
         .d     (apb_ack),
         .q     (ack_seen)
     );
@@ -107,49 +120,69 @@
         .q     (irq)
     );
 
-    // ------------------------------------------------------------------------
-    // Completion delay
-    // ------------------------------------------------------------------------
-
-    // The core reset watch reports two pclk edges late, so a transfer ends two
-    // edges after its acknowledge is seen. A core reset that came before the
-    // acknowledge then still ends the transfer in error.
+    // Acknowledged with the ready flag seen low, so that a ready flag seen
+    // high later comes from after the release. A request falls at the edge
+    // at which the down request is seen, and any part of it that the core
+    // still takes after the release joins the ones that its reset left in
+    // the synchronizer. No reset drops the acknowledge, because it could
+    // then rise again on a down request that is already over and release a
+    // later reset.
     always @(posedge pclk) begin
-        if (preset)
-            ack_delay <= 2'b00;
-        else
-            ack_delay <= {ack_delay[0], ack_seen & apb_request};
+        core_down_ack <= core_down_seen & !core_ready_seen;
     end
 
+
     // ------------------------------------------------------------------------
     // Transfer control
     // ------------------------------------------------------------------------
 
     assign id_access = (apb_paddr[11:2] == 10'd0);
 
+    // A request falls only on an acknowledge, or while the core is held in
+    // its reset until this slave acknowledges, so the core never takes it or
+    // part of it after its transfer ends. A request open at a pclk reset is
+    // finished the same way without a response. The request register has no
+    // reset and can power up high, so an access that the watch shows in a
+    // core reset ends in error meanwhile, as it would without that request.
+    always @(posedge pclk) begin
+        if (preset)
+            abandoned <= 1'b1;
+        else if (!apb_request)
+            abandoned <= 1'b0;
+    end
+
     always @(posedge pclk) begin
         if (preset) begin
-            apb_request <= 1'b0;
-            apb_address <= 10'd0;
-            apb_write   <= 1'b0;
-            apb_wdata   <= 32'd0;
+            if (ack_seen || core_down_seen)
+                apb_request <= 1'b0;
             apb_prdata  <= 32'd0;
             apb_pready  <= 1'b0;
             apb_pslverr <= 1'b0;
-        end else if (apb_pready) begin
-            apb_pready  <= 1'b0;
-            apb_pslverr <= 1'b0;
-        end else if (apb_request) begin
-            if (core_in_reset) begin
+        end else if (abandoned) begin
+            if (ack_seen || core_down_seen)
                 apb_request <= 1'b0;
+            if (apb_pready) begin
+                apb_pready  <= 1'b0;
+                apb_pslverr <= 1'b0;
+            end else if (apb_psel && !id_access && core_in_reset) begin
                 apb_prdata  <= 32'd0;
                 apb_pready  <= 1'b1;
                 apb_pslverr <= 1'b1;
-            end else if (ack_delay[1]) begin
+            end
+        end else if (apb_pready) begin
+            apb_pready  <= 1'b0;
+            apb_pslverr <= 1'b0;
+        end else if (apb_request) begin
+            if (ack_seen) begin
                 apb_request <= 1'b0;
                 apb_prdata  <= apb_rdata;
                 apb_pready  <= 1'b1;
                 apb_pslverr <= apb_slverr;
+            end else if (core_down_seen) begin
+                apb_request <= 1'b0;
+                apb_prdata  <= 32'd0;
+                apb_pready  <= 1'b1;
+                apb_pslverr <= 1'b1;
             end
         end else if (apb_psel) begin
             if (id_access) begin
@@ -160,7 +193,7 @@
                 apb_prdata  <= 32'd0;
                 apb_pready  <= 1'b1;
                 apb_pslverr <= 1'b1;
-            end else if (!ack_seen && core_ready_seen && !watch_delay) begin
+            end else if (!ack_seen && !core_down_seen && core_ready_seen) begin
                 apb_request <= 1'b1;
                 apb_address <= apb_paddr[11:2];
                 apb_write   <= apb_pwrite;
--- a/rtl/npml_regs.v
+++ b/rtl/npml_regs.v
@@ -8,6 +8,7 @@
 ) (
     input  wire         clk,
     input  wire         reset,
+    input  wire         reset_held,
     input  wire         scan_en,
 
     input  wire         apb_request,
@@ -96,23 +97,28 @@
     // Handshake
     // ------------------------------------------------------------------------
 
+    wire handshake_reset;
     wire request_seen;
     reg  request_low_seen;
     reg  ack_pending;
     wire access;
 
+    // The handshake also takes a held reset, which in test mode leaves the
+    // rest of the logic running
+    assign handshake_reset = reset | reset_held;
+
     // Resets high so that a request left over from before a core reset is never taken
     npml_sync #(
         .STAGES      (3),
         .RESET_VALUE (1'b1)
     ) u_request_sync (
         .clk   (clk),
-        .reset (reset),
+        .reset (handshake_reset),
         .d     (apb_request),
         .q     (request_seen)
     );
 
-    assign access = request_seen & request_low_seen & !apb_ack & !ack_pending;
+    assign access = !reset & request_seen & request_low_seen & !apb_ack & !ack_pending;
 
     assign request_ready = request_low_seen;
 
@@ -445,27 +451,32 @@
 
     // A clearing status write acknowledges one cycle late, after the level has fallen
     always @(posedge clk) begin
-        if (reset) begin
+        if (handshake_reset) begin
             request_low_seen <= 1'b0;
             ack_pending      <= 1'b0;
             apb_ack          <= 1'b0;
-            apb_rdata        <= 32'd0;
-            apb_slverr       <= 1'b0;
         end else begin
             if (!request_seen)
                 request_low_seen <= 1'b1;
 
             ack_pending <= status_write;
 
-            if (access) begin
-                apb_ack    <= !status_write;
-                apb_rdata  <= apb_write ? 32'd0 : (read_ok ? read_value : 32'd0);
-                apb_slverr <= apb_write ? !write_ok : !read_ok;
-            end else if (ack_pending) begin
+            if (access)
+                apb_ack <= !status_write;
+            else if (ack_pending)
                 apb_ack <= 1'b1;
-            end else if (!request_seen) begin
+            else if (!request_seen)
                 apb_ack <= 1'b0;
-            end
+        end
+    end
+
+    // The response keeps its value through a clk reset, because pclk can
+    // still see an acknowledge that the reset has just cleared and then takes
+    // the response of the access that was performed.
+    always @(posedge clk) begin
+        if (access) begin
+            apb_rdata  <= apb_write ? 32'd0 : (read_ok ? read_value : 32'd0);
+            apb_slverr <= apb_write ? !write_ok : !read_ok;
         end
     end
 
--- a/rtl/npml_reset_sync.v
+++ b/rtl/npml_reset_sync.v
@@ -4,12 +4,18 @@
 // ============================================================================
 
 module npml_reset_sync #(
-    parameter STAGES  = 2,
-    parameter STRETCH = 0
+    parameter STAGES    = 2,
+    parameter STRETCH   = 0,
+    parameter HANDSHAKE = 0
 ) (
     input  wire clk,
     input  wire reset_n_in,
     input  wire test_mode,
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  wire down_ack,
+    /* verilator lint_on UNUSEDSIGNAL */
+    output wire down,
+    output wire held,
     output wire reset
 );
 
@@ -52,11 +58,61 @@
         end
     endgenerate
 
+    // HANDSHAKE holds the reset after the port releases until another domain
+    // has acknowledged it. down is a four-phase request to that domain: it
+    // rises once the port has released and the acknowledge is seen low, and
+    // falls when the acknowledge is seen high, which releases the reset
+    // unless the port shows it again. A request once raised is never
+    // withdrawn, because an acknowledge of it may already be on its way. It
+    // also completes while the port holds the reset, so that a request left
+    // high at power-up clears before the release, and every release takes
+    // one full exchange.
+    wire holding;
+
+    generate
+        if (HANDSHAKE > 0) begin : g_handshake
+            wire down_ack_seen;
+            wire release_now;
+            reg  reset_held;
+            reg  down_request;
+
+            npml_sync #(
+                .STAGES      (3),
+                .RESET_VALUE (1'b0)
+            ) u_ack_sync (
+                .clk   (clk),
+                .reset (1'b0),
+                .d     (down_ack),
+                .q     (down_ack_seen)
+            );
+
+            assign release_now = reset_held & down_request & down_ack_seen & !hold[1];
+
+            always @(posedge clk) begin
+                reset_held <= hold[1] | (reset_held & !release_now);
+
+                if (down_request)
+                    down_request <= !down_ack_seen;
+                else
+                    down_request <= reset_held & !hold[1] & !down_ack_seen;
+            end
+
+            assign holding = reset_held;
+            assign down    = down_request;
+        end else begin : g_no_handshake
+            assign holding = 1'b0;
+            assign down    = 1'b0;
+        end
+    endgenerate
+
+    assign held = holding;
+
+
     wire stage_reset;
     wire port_reset;
     wire test_mode_n;
 
-    assign stage_reset = hold[1] | stretching;
+    assign stage_reset = hold[1] | stretching | holding;
 
     // Test mode takes the reset from the port. The bypass is built from kit
     // cells because synthesis maps a plain mux here with a consensus term that
