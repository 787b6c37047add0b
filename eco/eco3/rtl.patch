--- a/rtl/npml.v
+++ b/rtl/npml.v
@@ -139,8 +139,11 @@
     wire [4*CONDITIONS-1:0] write_rows;
     wire [4*63-1:0]         write_tap;
     wire [4*21-1:0]         write_bias;
+    wire [11:0]             write_tap_over;
+    wire [3:0]              write_bias_over;
     wire [4*20-1:0]         write_mae;
     wire [62:0]             target_delta;
+    wire [2:0]              target_over;
 
     wire [15:0]             east_read_row;
     wire [219:0]            east_read_data;
@@ -395,7 +398,10 @@
         .write_tap             (write_tap),
         .write_bias            (write_bias),
         .write_mae             (write_mae),
-        .target_delta          (target_delta)
+        .write_tap_over        (write_tap_over),
+        .write_bias_over       (write_bias_over),
+        .target_delta          (target_delta),
+        .target_over           (target_over)
     );
 
     npml_coef_file #(
@@ -411,10 +417,14 @@
         .cfg_target_en      (cfg_target_en),
         .adapt_hold         (adapt_hold),
         .write_valid        (write_valid),
+        .write_slots        (write_slots),
         .write_rows         (write_rows),
         .write_tap          (write_tap),
         .write_bias         (write_bias),
         .write_mae          (write_mae),
+        .write_tap_over     (write_tap_over),
+        .write_bias_over    (write_bias_over),
+        .target_over        (target_over),
         .target_saturate    (target_saturate),
         .row_update         (row_update),
         .target_update      (target_update),
--- a/rtl/npml_merge.v
+++ b/rtl/npml_merge.v
@@ -28,7 +28,10 @@
     output reg  [4*63-1:0]             write_tap,
     output reg  [4*21-1:0]             write_bias,
     output reg  [4*20-1:0]             write_mae,
-    output reg  [62:0]                 target_delta
+    output reg  [11:0]                 write_tap_over,
+    output reg  [3:0]                  write_bias_over,
+    output reg  [62:0]                 target_delta,
+    output reg  [2:0]                  target_over
 );
 
     // ------------------------------------------------------------------------
@@ -83,8 +86,10 @@
     // Delta sums
     // ------------------------------------------------------------------------
 
-    // A sum beyond a field's span saturates the row whatever its old value,
-    // so sums are clipped to 21 bits and the row adders stay narrow.
+    // Sums are clipped to 21 bits to keep the row adders narrow. A sum below
+    // -2^20 still saturates every field, but one of +2^20 or more is cut to
+    // 2^20 - 1, which leaves a field at -2^19 in range. Such a sum saturates
+    // any field, so its clip is flagged beside it.
     function [20:0] clip21;
         input [24:0] value;
         begin
@@ -97,6 +102,13 @@
         end
     endfunction
 
+    function over21;
+        input [24:0] value;
+        begin
+            over21 = !value[24] && value[23:20] != 4'b0000;
+        end
+    endfunction
+
     function [24:0] widen23;
         input [22:0] value;
         begin
@@ -138,10 +150,23 @@
         end
     endfunction
 
+    function power_over;
+        input [3:0] count;
+        input [4:0] mu;
+        reg signed [21:0] scaled;
+        begin
+            scaled = $signed({count, 18'd0}) >>> mu;
+            power_over = scaled > 22'sd1048575;
+        end
+    endfunction
+
     wire [4*63-1:0] tap_sums;
     wire [4*21-1:0] bias_sums;
     wire [4*20-1:0] mae_sums;
     wire [62:0]     target_sums;
+    wire [11:0]     tap_over;
+    wire [3:0]      bias_over;
+    wire [2:0]      target_sums_over;
 
     generate
         for (s = 0; s < 4; s = s + 1) begin : slot
@@ -157,6 +182,7 @@
                            + (selected[2] ? widen23(delta_tap[138+23*i +: 23]) : 25'd0)
                            + (selected[3] ? widen23(delta_tap[207+23*i +: 23]) : 25'd0);
                 assign tap_sums[63*s+21*i +: 21] = clip21(sum);
+                assign tap_over[3*s+i]           = over21(sum);
             end
 
             assign mae_sums[20*s +: 20] = (selected[0] ? widen18(delta_mae[17:0])  : 20'd0)
@@ -165,6 +191,7 @@
                                         + (selected[3] ? widen18(delta_mae[71:54]) : 20'd0);
 
             assign bias_sums[21*s +: 21] = power_step(count_signs(selected, delta_bias_negative), mu_bias);
+            assign bias_over[s]          = power_over(count_signs(selected, delta_bias_negative), mu_bias);
         end
 
         for (i = 0; i < 3; i = i + 1) begin : target
@@ -175,6 +202,7 @@
             end
 
             assign target_sums[21*i +: 21] = power_step(count_signs(4'b1111, negative), mu_target);
+            assign target_sums_over[i]     = power_over(count_signs(4'b1111, negative), mu_target);
         end
     endgenerate
 
@@ -214,11 +242,14 @@
     end
 
     always @(posedge write_clk) begin
-        write_cond   <= delta_cond;
-        write_tap    <= tap_sums;
-        write_bias   <= bias_sums;
-        write_mae    <= mae_sums;
-        target_delta <= target_sums;
+        write_cond      <= delta_cond;
+        write_tap       <= tap_sums;
+        write_bias      <= bias_sums;
+        write_mae       <= mae_sums;
+        write_tap_over  <= tap_over;
+        write_bias_over <= bias_over;
+        target_delta    <= target_sums;
+        target_over     <= target_sums_over;
     end
 
 endmodule
--- a/rtl/npml_coef_file.v
+++ b/rtl/npml_coef_file.v
@@ -18,10 +18,14 @@
     input  wire                    adapt_hold,
 
     input  wire                    write_valid,
+    input  wire [3:0]              write_slots,
     input  wire [4*CONDITIONS-1:0] write_rows,
     input  wire [4*63-1:0]         write_tap,
     input  wire [4*21-1:0]         write_bias,
     input  wire [4*20-1:0]         write_mae,
+    input  wire [11:0]             write_tap_over,
+    input  wire [3:0]              write_bias_over,
+    input  wire [2:0]              target_over,
     input  wire                    target_saturate,
     output wire                    row_update,
     output wire                    target_update,
@@ -216,20 +220,37 @@
     reg                  update_written;
     reg [CONDITIONS-1:0] row_saturated;
     reg                  target_saturated;
+    reg                  clip_saturated;
+
+    // A delta clipped at the top saturates its field whatever the old value.
+    // Each leading slot writes one row, so its flags count for that row.
+    wire [3:0] slot_clipped;
+    wire       clip_saturate;
+
+    generate
+        for (s = 0; s < 4; s = s + 1) begin : slot_clip
+            assign slot_clipped[s] = write_slots[s] & ((cfg_tap_en & (|write_tap_over[3*s +: 3]))
+                                                     | (cfg_bias_en & write_bias_over[s]));
+        end
+    endgenerate
+
+    assign clip_saturate = (row_update & (|slot_clipped)) | (target_update & (|target_over));
 
     always @(posedge clk) begin
         if (reset) begin
             update_written   <= 1'b0;
             row_saturated    <= {CONDITIONS{1'b0}};
             target_saturated <= 1'b0;
+            clip_saturated   <= 1'b0;
             event_adapt      <= 1'b0;
             event_saturate   <= 1'b0;
         end else begin
             update_written   <= row_update | target_update;
             row_saturated    <= row_saturate;
             target_saturated <= target_update & target_saturate;
+            clip_saturated   <= clip_saturate;
             event_adapt      <= update_written;
-            event_saturate   <= (|row_saturated) | target_saturated;
+            event_saturate   <= (|row_saturated) | target_saturated | clip_saturated;
         end
     end
 
