--- a/rtl/npml.v
+++ b/rtl/npml.v
@@ -60,6 +60,7 @@
     wire                    event_align;
 
     wire                    cfg_adapt_en;
+    wire                    cfg_adapt_open;
     wire                    cfg_tap_en;
     wire                    cfg_bias_en;
     wire                    cfg_mae_en;
@@ -209,6 +210,7 @@
         .irq_level            (irq_level),
         .request_ready        (request_ready),
         .cfg_adapt_en         (cfg_adapt_en),
+        .cfg_adapt_open       (cfg_adapt_open),
         .cfg_tap_en           (cfg_tap_en),
         .cfg_bias_en          (cfg_bias_en),
         .cfg_mae_en           (cfg_mae_en),
@@ -273,6 +275,7 @@
     npml_history u_history (
         .clk           (clk),
         .reset         (reset),
+        .scan_en       (scan_en),
         .smp_valid     (smp_valid),
         .smp_data      (smp_data),
         .dec_valid     (dec_valid),
@@ -380,6 +383,7 @@
         .reset                 (reset),
         .scan_en               (scan_en),
         .step_valid            (step_valid[0]),
+        .cfg_adapt_open        (cfg_adapt_open),
         .cfg_mu_bias           (cfg_mu_bias),
         .cfg_mu_target         (cfg_mu_target),
         .delta_valid           (delta_valid[0]),
--- a/rtl/npml_coef_file.v
+++ b/rtl/npml_coef_file.v
@@ -216,21 +216,37 @@
     reg                  update_written;
     reg [CONDITIONS-1:0] row_saturated;
     reg                  target_saturated;
+    wire                 saturated_clk;
 
     always @(posedge clk) begin
         if (reset) begin
             update_written   <= 1'b0;
-            row_saturated    <= {CONDITIONS{1'b0}};
-            target_saturated <= 1'b0;
             event_adapt      <= 1'b0;
             event_saturate   <= 1'b0;
         end else begin
             update_written   <= row_update | target_update;
-            row_saturated    <= row_saturate;
-            target_saturated <= target_update & target_saturate;
             event_adapt      <= update_written;
             event_saturate   <= (|row_saturated) | target_saturated;
         end
     end
 
+    // The flags are set only by a write and cleared at the edge after it
+    npml_clock_gate u_saturated_gate (
+        .clk         (clk),
+        .enable      (row_update | target_update | update_written),
+        .test_enable (scan_en),
+        .reset       (reset),
+        .gated_clk   (saturated_clk)
+    );
+
+    always @(posedge saturated_clk) begin
+        if (reset) begin
+            row_saturated    <= {CONDITIONS{1'b0}};
+            target_saturated <= 1'b0;
+        end else begin
+            row_saturated    <= row_saturate;
+            target_saturated <= target_update & target_saturate;
+        end
+    end
+
 endmodule
--- a/rtl/npml_context.v
+++ b/rtl/npml_context.v
@@ -137,6 +137,7 @@
         for (m = 0; m < 4; m = m + 1) begin : g_ram
             npml_context_ram u_ram (
                 .clk        (context_clk),
+                .scan_en    (scan_en),
                 .enable     (ram_enable[m]),
                 .write      (saving),
                 .address    (ram_address),
--- a/rtl/npml_context_ram.v
+++ b/rtl/npml_context_ram.v
@@ -5,6 +5,7 @@
 
 module npml_context_ram (
     input  wire        clk,
+    input  wire        scan_en,
     input  wire        enable,
     input  wire        write,
     input  wire [7:0]  address,
@@ -12,8 +13,18 @@
     output wire [63:0] read_data
 );
 
+    wire ram_clk;
+
+    npml_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .reset       (1'b0),
+        .gated_clk   (ram_clk)
+    );
+
     fakeram_256x64 u_macro (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
--- a/rtl/npml_history.v
+++ b/rtl/npml_history.v
@@ -6,6 +6,7 @@
 module npml_history (
     input  wire        clk,
     input  wire        reset,
+    input  wire        scan_en,
 
     input  wire        smp_valid,
     input  wire [31:0] smp_data,
@@ -29,6 +30,7 @@
     reg                   sample_valid;
     reg  [31:0]           sample_data;
     wire [255:0]          valid_padded;
+    wire                  read_next;
     reg  [7:0]            read_slot;
     reg                   read_enable;
     reg                   read_primed;
@@ -36,6 +38,9 @@
     reg                   pair_primed;
     reg                   read_half;
     wire [63:0]           read_data;
+    wire                  age_clk;
+    wire                  sample_clk;
+    wire                  read_clk;
 
     // ------------------------------------------------------------------------
     // Slot count and sample valid line
@@ -44,19 +49,47 @@
     always @(posedge clk) begin
         if (reset) begin
             slot         <= 8'd0;
-            age          <= 8'd0;
             valid_line   <= {VALID_BITS{1'b0}};
             sample_valid <= 1'b0;
-            sample_data  <= 32'd0;
         end else begin
             slot         <= slot + 8'd1;
-            age          <= (age == 8'hFF) ? age : age + 8'd1;
             valid_line   <= {valid_line[VALID_BITS-2:0], smp_valid};
             sample_valid <= smp_valid;
-            sample_data  <= smp_data;
         end
     end
 
+    // The age stops at 255
+    npml_clock_gate u_age_gate (
+        .clk         (clk),
+        .enable      (age != 8'hFF),
+        .test_enable (scan_en),
+        .reset       (reset),
+        .gated_clk   (age_clk)
+    );
+
+    always @(posedge age_clk) begin
+        if (reset)
+            age <= 8'd0;
+        else
+            age <= (age == 8'hFF) ? age : age + 8'd1;
+    end
+
+    // A sample group is written only with its valid
+    npml_clock_gate u_sample_gate (
+        .clk         (clk),
+        .enable      (smp_valid),
+        .test_enable (scan_en),
+        .reset       (reset),
+        .gated_clk   (sample_clk)
+    );
+
+    always @(posedge sample_clk) begin
+        if (reset)
+            sample_data <= 32'd0;
+        else
+            sample_data <= smp_data;
+    end
+
     // ------------------------------------------------------------------------
     // Buffer
     // ------------------------------------------------------------------------
@@ -64,21 +97,37 @@
     // The group taken at edge n is written at edge n+1 into slot n+1. For a
     // decision at edge t, slot t-D+1 is looked up at edge t-2 and read at t-1.
     assign valid_padded = {{(256 - VALID_BITS){1'b0}}, valid_line};
+    assign read_next    = valid_padded[cfg_delay - 8'd3];
 
     always @(posedge clk) begin
         if (reset) begin
-            read_slot   <= 8'd0;
             read_enable <= 1'b0;
             read_primed <= 1'b0;
         end else begin
-            read_slot   <= slot + 8'd3 - cfg_delay;
-            read_enable <= valid_padded[cfg_delay - 8'd3];
+            read_enable <= read_next;
             read_primed <= (age >= cfg_delay - 8'd2);
         end
     end
 
+    // The slot address is used only with a read, and its half only with a pair
+    npml_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_next),
+        .test_enable (scan_en),
+        .reset       (reset),
+        .gated_clk   (read_clk)
+    );
+
+    always @(posedge read_clk) begin
+        if (reset)
+            read_slot <= 8'd0;
+        else
+            read_slot <= slot + 8'd3 - cfg_delay;
+    end
+
     npml_history_ram u_ram (
         .clk           (clk),
+        .scan_en       (scan_en),
         .read_enable   (read_enable),
         .read_address  (read_slot[7:1]),
         .read_data     (read_data),
--- a/rtl/npml_history_ram.v
+++ b/rtl/npml_history_ram.v
@@ -5,6 +5,7 @@
 
 module npml_history_ram (
     input  wire        clk,
+    input  wire        scan_en,
     input  wire        read_enable,
     input  wire [6:0]  read_address,
     output wire [63:0] read_data,
@@ -14,12 +15,32 @@
     input  wire [63:0] write_mask
 );
 
+    wire read_clk;
+    wire write_clk;
+
+    // The macro has no reset, so its gates never open for one
+    npml_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_enable),
+        .test_enable (scan_en),
+        .reset       (1'b0),
+        .gated_clk   (read_clk)
+    );
+
+    npml_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (write_enable),
+        .test_enable (scan_en),
+        .reset       (1'b0),
+        .gated_clk   (write_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data),
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (write_enable),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
--- a/rtl/npml_merge.v
+++ b/rtl/npml_merge.v
@@ -11,6 +11,7 @@
     input  wire                        scan_en,
 
     input  wire                        step_valid,
+    input  wire                        cfg_adapt_open,
     input  wire [4:0]                  cfg_mu_bias,
     input  wire [4:0]                  cfg_mu_target,
 
@@ -192,9 +193,13 @@
         end
     endgenerate
 
+    // The write ports feed only the E8 writes, which need ADAPT_EN as it
+    // stands after this edge. The gate also opens at every APB access,
+    // which may set ADAPT_EN, so that its enable comes from clk registers
+    // alone and a group in flight when ADAPT_EN is set writes its deltas.
     wire write_clk;
 
-    npml_clock_gate u_gate_write (.clk(clk), .enable(delta_valid), .test_enable(scan_en), .reset(reset), .gated_clk(write_clk));
+    npml_clock_gate u_gate_write (.clk(clk), .enable(delta_valid & cfg_adapt_open), .test_enable(scan_en), .reset(reset), .gated_clk(write_clk));
 
     always @(posedge clk) begin
         if (reset)
--- a/rtl/npml_regs.v
+++ b/rtl/npml_regs.v
@@ -22,6 +22,7 @@
     output wire         request_ready,
 
     output reg          cfg_adapt_en,
+    output wire         cfg_adapt_open,
     output reg          cfg_tap_en,
     output reg          cfg_bias_en,
     output reg          cfg_mae_en,
@@ -251,6 +252,9 @@
 
     assign cfg_map = {map_high, map_low};
 
+    // ADAPT_EN set, or an access that can set it at this edge
+    assign cfg_adapt_open = cfg_adapt_en | access;
+
     npml_clock_gate u_ctrl_gate (
         .clk         (clk),
         .enable      (ctrl_write),
@@ -389,8 +393,26 @@
 
     reg [15:0] align_count;
     reg [29:0] adapt_count;
+    wire       align_clk;
+    wire       adapt_clk;
 
-    always @(posedge clk) begin
+    npml_clock_gate u_align_gate (
+        .clk         (clk),
+        .enable      (event_align | access),
+        .test_enable (scan_en),
+        .reset       (reset),
+        .gated_clk   (align_clk)
+    );
+
+    npml_clock_gate u_adapt_gate (
+        .clk         (clk),
+        .enable      (event_adapt | access),
+        .test_enable (scan_en),
+        .reset       (reset),
+        .gated_clk   (adapt_clk)
+    );
+
+    always @(posedge align_clk) begin
         if (reset || align_count_write)
             align_count <= 16'd0;
         else if (event_align && align_count != 16'hFFFF)
@@ -398,7 +420,7 @@
     end
 
     // Counts groups, read as samples
-    always @(posedge clk) begin
+    always @(posedge adapt_clk) begin
         if (reset || adapt_count_write)
             adapt_count <= 30'd0;
         else if (event_adapt)
@@ -472,8 +494,19 @@
 
     // The response keeps its value through a clk reset, because pclk can
     // still see an acknowledge that the reset has just cleared and then takes
-    // the response of the access that was performed.
-    always @(posedge clk) begin
+    // the response of the access that was performed. Its gate therefore does
+    // not open for the reset.
+    wire response_clk;
+
+    npml_clock_gate u_response_gate (
+        .clk         (clk),
+        .enable      (access),
+        .test_enable (scan_en),
+        .reset       (1'b0),
+        .gated_clk   (response_clk)
+    );
+
+    always @(posedge response_clk) begin
         if (access) begin
             apb_rdata  <= apb_write ? 32'd0 : (read_ok ? read_value : 32'd0);
             apb_slverr <= apb_write ? !write_ok : !read_ok;
