--- a/rtl/npml.v
+++ b/rtl/npml.v
@@ -50,6 +50,7 @@
 
     wire                    reset;
     wire                    request_ready;
+    wire                    request_echo;
 
     wire                    group_valid;
     wire [3:0]              group_bits;
@@ -146,12 +147,8 @@
     // Reset, APB and control
     // ------------------------------------------------------------------------
 
-    // The core reset outlasts the APB side's watch of rst_n, so that a
-    // request raised before the watch shows a short pulse is dropped before
-    // the core can take it.
     npml_reset_sync #(
-        .STAGES     (2),
-        .STRETCH    (63)
+        .STAGES     (2)
     ) u_reset_sync (
         .clk        (clk),
         .reset_n_in (rst_n),
@@ -183,7 +180,8 @@
         .apb_rdata        (apb_rdata),
         .apb_slverr       (apb_slverr),
         .irq_level        (irq_level),
-        .core_ready       (request_ready)
+        .core_ready       (request_ready),
+        .request_echo     (request_echo)
     );
 
     npml_regs #(
@@ -201,6 +199,7 @@
         .apb_slverr           (apb_slverr),
         .irq_level            (irq_level),
         .request_ready        (request_ready),
+        .request_echo         (request_echo),
         .cfg_adapt_en         (cfg_adapt_en),
         .cfg_tap_en           (cfg_tap_en),
         .cfg_bias_en          (cfg_bias_en),
--- a/rtl/npml_apb.v
+++ b/rtl/npml_apb.v
@@ -32,7 +32,8 @@
     input  wire [31:0] apb_rdata,
     input  wire        apb_slverr,
     input  wire        irq_level,
-    input  wire        core_ready
+    input  wire        core_ready,
+    input  wire        request_echo
 );
 
     localparam [31:0] ID_VALUE = {16'h4E50, 8'h01, CONDITIONS[7:0]};
@@ -40,10 +41,10 @@
     wire preset;
     wire core_in_reset;
     wire core_ready_seen;
-    reg  watch_delay;
+    wire echo_seen;
     wire ack_seen;
     wire id_access;
-    reg  [1:0] ack_delay;
+    reg  abandoned;
 
     // ------------------------------------------------------------------------
     // Resets and synchronizers
@@ -68,10 +69,9 @@
         .reset      (core_in_reset)
     );
 
-    // The core reports when it has seen the request low after its reset.
-    // Until then a transfer waits, because the core would ignore its request.
-    // The watch is also held one edge, so that the ready flag of a core that
-    // is still in reset has arrived when the watch falls.
+    // The core reports when it has seen the request low after its reset. It
+    // stays low after a core reset for as long as the request stays high, so
+    // a request raised on a stale ready flag always sees it fall.
     npml_sync #(
         .STAGES      (3),
         .RESET_VALUE (1'b0)
@@ -82,11 +82,19 @@
         .q     (core_ready_seen)
     );
 
-    // Resets high so that no request is raised before the real acknowledge has been seen low
-    always @(posedge pclk) begin
-        watch_delay <= core_in_reset;
-    end
+    // The core's view of the request comes back. It has no pclk reset,
+    // because a request open at that reset is finished against it.
+    npml_sync #(
+        .STAGES      (3),
+        .RESET_VALUE (1'b1)
+    ) u_echo_sync (
+        .clk   (pclk),
+        .reset (1'b0),
+        .d     (request_echo),
+        .q     (echo_seen)
+    );
 
+    // Resets high so that no request is raised before the real acknowledge has been seen low
     npml_sync #(
         .STAGES      (3),
         .RESET_VALUE (1'b1)
@@ -108,31 +116,25 @@
     );
 
     // ------------------------------------------------------------------------
-    // Completion delay
+    // Transfer control
     // ------------------------------------------------------------------------
 
-    // The core reset watch reports two pclk edges late, so a transfer ends two
-    // edges after its acknowledge is seen. A core reset that came before the
-    // acknowledge then still ends the transfer in error.
+    assign id_access = (apb_paddr[11:2] == 10'd0);
+
+    // A request falls only once its echo is seen high, so that the core
+    // never holds part of a pulse when the next request rises. A request
+    // open at a pclk reset is finished that way without a response.
     always @(posedge pclk) begin
         if (preset)
-            ack_delay <= 2'b00;
-        else
-            ack_delay <= {ack_delay[0], ack_seen & apb_request};
+            abandoned <= 1'b1;
+        else if (!apb_request)
+            abandoned <= 1'b0;
     end
 
-    // ------------------------------------------------------------------------
-    // Transfer control
-    // ------------------------------------------------------------------------
-
-    assign id_access = (apb_paddr[11:2] == 10'd0);
-
     always @(posedge pclk) begin
         if (preset) begin
-            apb_request <= 1'b0;
-            apb_address <= 10'd0;
-            apb_write   <= 1'b0;
-            apb_wdata   <= 32'd0;
+            if (echo_seen)
+                apb_request <= 1'b0;
             apb_prdata  <= 32'd0;
             apb_pready  <= 1'b0;
             apb_pslverr <= 1'b0;
@@ -140,16 +142,19 @@
             apb_pready  <= 1'b0;
             apb_pslverr <= 1'b0;
         end else if (apb_request) begin
-            if (core_in_reset) begin
-                apb_request <= 1'b0;
-                apb_prdata  <= 32'd0;
-                apb_pready  <= 1'b1;
-                apb_pslverr <= 1'b1;
-            end else if (ack_delay[1]) begin
+            if (abandoned) begin
+                if (echo_seen)
+                    apb_request <= 1'b0;
+            end else if (ack_seen) begin
                 apb_request <= 1'b0;
                 apb_prdata  <= apb_rdata;
                 apb_pready  <= 1'b1;
                 apb_pslverr <= apb_slverr;
+            end else if (echo_seen && !core_ready_seen) begin
+                apb_request <= 1'b0;
+                apb_prdata  <= 32'd0;
+                apb_pready  <= 1'b1;
+                apb_pslverr <= 1'b1;
             end
         end else if (apb_psel) begin
             if (id_access) begin
@@ -160,7 +165,7 @@
                 apb_prdata  <= 32'd0;
                 apb_pready  <= 1'b1;
                 apb_pslverr <= 1'b1;
-            end else if (!ack_seen && core_ready_seen && !watch_delay) begin
+            end else if (!ack_seen && !echo_seen && core_ready_seen) begin
                 apb_request <= 1'b1;
                 apb_address <= apb_paddr[11:2];
                 apb_write   <= apb_pwrite;
--- a/rtl/npml_regs.v
+++ b/rtl/npml_regs.v
@@ -19,6 +19,7 @@
     output reg          apb_slverr,
     output reg          irq_level,
     output wire         request_ready,
+    output wire         request_echo,
 
     output reg          cfg_adapt_en,
     output reg          cfg_tap_en,
@@ -112,9 +113,10 @@
         .q     (request_seen)
     );
 
-    assign access = request_seen & request_low_seen & !apb_ack & !ack_pending;
+    assign access = !reset & request_seen & request_low_seen & !apb_ack & !ack_pending;
 
     assign request_ready = request_low_seen;
+    assign request_echo  = request_seen;
 
     // ------------------------------------------------------------------------
     // Address decode and write checks
@@ -449,23 +451,28 @@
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
 
