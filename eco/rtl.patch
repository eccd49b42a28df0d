--- a/rtl/dmr_correction.sv
+++ b/rtl/dmr_correction.sv
@@ -18,6 +18,7 @@
   input  logic        enable,
   input  logic        bypass,
   input  logic [2:0]  bypass_color,
+  input  logic        low_bypass,
   input  logic [9:0]  staged_level0,
   input  logic [9:0]  staged_level1,
   input  logic [9:0]  staged_level2,
@@ -111,6 +112,7 @@
     .enable           (enable),
     .bypass           (bypass),
     .bypass_color     (bypass_color),
+    .low_bypass       (low_bypass),
     .staged_level0    (staged_level0),
     .staged_level1    (staged_level1),
     .staged_level2    (staged_level2),
--- a/rtl/dmr_pixel_lane.sv
+++ b/rtl/dmr_pixel_lane.sv
@@ -23,6 +23,7 @@
   input  logic [2:0]  pixel_index,
   input  logic        apply,
   input  logic        clear_delta,
+  input  logic        low_bypass,
   input  logic [63:0] band_word0,
   input  logic [63:0] band_word1,
   input  logic [63:0] band_word2,
@@ -182,6 +183,21 @@
     s4_value <= s3_value;
   end
 
+  // LOW_BYPASS on a subpixel below the first level, stages 4 and 5. These two
+  // flip-flops run on the ungated clock and carry the flag beside the pixel.
+  logic s4_low_clear;
+  logic s5_low_clear;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      s4_low_clear <= 1'b0;
+      s5_low_clear <= 1'b0;
+    end else begin
+      s4_low_clear <= low_bypass && s3_code == BELOW_FIRST;
+      s5_low_clear <= s4_low_clear;
+    end
+  end
+
   // Stage 5: interpolation product, 256 Olo + f (Ohi - Olo)
   logic signed [17:0] fraction_signed;
   logic signed [17:0] s5_product;
@@ -202,7 +218,7 @@
   assign rounded = s5_product + 18'sd512;
 
   always_ff @(posedge stage_clock[6]) begin
-    s6_delta <= clear_delta ? 7'sd0 : rounded[16:10];
+    s6_delta <= (clear_delta || s5_low_clear) ? 7'sd0 : rounded[16:10];
     s6_value <= s5_value;
   end
 
--- a/rtl/dmr_pixel_path.sv
+++ b/rtl/dmr_pixel_path.sv
@@ -20,6 +20,7 @@
   input  logic                  enable,
   input  logic                  bypass,
   input  logic [2:0]            bypass_color,
+  input  logic                  low_bypass,
   input  logic [9:0]            staged_level0,
   input  logic [9:0]            staged_level1,
   input  logic [9:0]            staged_level2,
@@ -185,6 +186,19 @@
     end
   end
 
+  // LOW_BYPASS beside the pixel, stages 1 to 3. Each lane combines it with its
+  // band code on the way to stage 4 and clears its rounded offset at stage 6,
+  // so it takes effect from the same pixel as BYPASS.
+  logic [3:1] low_bypass_stage;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      low_bypass_stage <= '0;
+    end else begin
+      low_bypass_stage <= {low_bypass_stage[2:1], low_bypass};
+    end
+  end
+
   // Lanes: R in bits 29:20, G in 19:10, B in 9:0
   logic [2:0][9:0] lane_result;
 
@@ -204,6 +218,7 @@
       .pixel_index   (s2_column[2:0]),
       .apply         (apply),
       .clear_delta   (color_bypass[5][color]),
+      .low_bypass    (low_bypass_stage[3]),
       .band_word0    (current_word[0][color]),
       .band_word1    (current_word[1][color]),
       .band_word2    (current_word[2][color]),
--- a/rtl/dmr_register_file.sv
+++ b/rtl/dmr_register_file.sv
@@ -20,6 +20,7 @@
   output logic         enable,
   output logic         bypass,
   output logic [2:0]   bypass_color,
+  output logic         low_bypass,
   output logic [9:0]   staged_level0,
   output logic [9:0]   staged_level1,
   output logic [9:0]   staged_level2,
@@ -127,10 +128,12 @@
       enable <= 1'b0;
       bypass <= 1'b0;
       bypass_color <= '0;
+      low_bypass <= 1'b0;
     end else if (write_strobe & select_ctrl) begin
       enable <= access_write_data[0];
       bypass <= access_write_data[1];
       bypass_color <= access_write_data[4:2];
+      low_bypass <= access_write_data[5];
     end
   end
 
@@ -239,7 +242,7 @@
   always_comb begin
     read_word = '0;
     if (select_ctrl) begin
-      read_word |= {27'b0, bypass_color, bypass, enable};
+      read_word |= {26'b0, low_bypass, bypass_color, bypass, enable};
     end
     if (select_update) begin
       read_word |= {31'b0, update_pending};
--- a/rtl/niaouli_dmr.sv
+++ b/rtl/niaouli_dmr.sv
@@ -54,6 +54,7 @@
   logic         enable;
   logic         bypass;
   logic [2:0]   bypass_color;
+  logic         low_bypass;
   logic [9:0]   staged_level0;
   logic [9:0]   staged_level1;
   logic [9:0]   staged_level2;
@@ -142,6 +143,7 @@
     .enable             (enable),
     .bypass             (bypass),
     .bypass_color       (bypass_color),
+    .low_bypass         (low_bypass),
     .staged_level0      (staged_level0),
     .staged_level1      (staged_level1),
     .staged_level2      (staged_level2),
@@ -203,6 +205,7 @@
     .enable            (enable),
     .bypass            (bypass),
     .bypass_color      (bypass_color),
+    .low_bypass        (low_bypass),
     .staged_level0     (staged_level0),
     .staged_level1     (staged_level1),
     .staged_level2     (staged_level2),
