--- a/rtl/fwp_core.v
+++ b/rtl/fwp_core.v
@@ -49,6 +49,7 @@
   wire [7:0]       shots_minus_one;
   wire [1:0]       window_sel;
   wire [7:0]       threshold_k;
+  wire [15:0]      threshold_min;
   wire [TAPS*8-1:0] taps;
   wire [5:0]       walk_index;
   wire [7:0]       walk_value;
@@ -392,6 +393,7 @@
     .rst_n          (pipe_rst_n),
     .window_sel     (window_sel),
     .threshold_k    (threshold_k),
+    .threshold_min  (threshold_min),
     .y_valid        (y_valid),
     .y_data         (y_data),
     .y_bin          (y_bin),
@@ -512,6 +514,7 @@
     .shots_minus_one   (shots_minus_one),
     .window_sel        (window_sel),
     .threshold_k       (threshold_k),
+    .threshold_min     (threshold_min),
     .taps              (taps),
     .walk_index        (walk_index),
     .walk_value        (walk_value),
--- a/rtl/fwp_detect.v
+++ b/rtl/fwp_detect.v
@@ -5,6 +5,7 @@
   input  wire        rst_n,
   input  wire [1:0]  window_sel,
   input  wire [7:0]  threshold_k,
+  input  wire [15:0] threshold_min,
   input  wire        y_valid,
   input  wire [28:0] y_data,
   input  wire [8:0]  y_bin,
@@ -35,14 +36,17 @@
 
   reg [1:0] window_code;
   reg [7:0] threshold_scale;
+  reg [15:0] threshold_height;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_code <= 2'd0;
       threshold_scale <= 8'd0;
+      threshold_height <= 16'd0;
     end else if (channel_start) begin
       window_code <= window_sel;
       threshold_scale <= threshold_k;
+      threshold_height <= threshold_min;
     end
   end
 
@@ -79,6 +83,7 @@
   reg [8:0]  stage4_bin;
   reg [1:0]  stage4_chan;
   reg        stage4_above;
+  reg        stage4_least;
   reg        stage4_rise;
   reg        stage4_level;
   reg [28:0] stage5_data;
@@ -132,6 +137,7 @@
   reg [28:0] spread_held;
   reg [28:0] noise_floor;
   reg [36:0] margin;
+  reg [29:0] least_level;
   reg        armed;
 
   always @(posedge clk or negedge rst_n) begin
@@ -154,6 +160,14 @@
     end
   end
 
+  // least height above the floor, in units of 16 filter LSBs
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      least_level <= 30'd0;
+    else if (threshold_load)
+      least_level <= {floor_held[28], floor_held} + {10'd0, threshold_height, 4'b0000};
+  end
+
   // search window
   // disarm when the next channel reaches stage 1 rather than at the input, because bins up to 510 are still tested in stage 3
   always @(posedge clk or negedge rst_n) begin
@@ -169,6 +183,9 @@
   // y > F + floor(K S / 16) is tested as 16 y > 16 F + K S, which is exact and needs no rounding
   wire [39:0] threshold = {{7{noise_floor[28]}}, noise_floor, 4'b0000} + {3'b000, margin};
   wire        above = armed && ($signed({{7{stage3_data[28]}}, stage3_data, 4'b0000}) > $signed(threshold));
+
+  // y > F + 16 M is registered beside it, so that a bin must clear the larger of the two heights
+  wire        above_least = $signed({stage3_data[28], stage3_data}) > $signed(least_level);
   wire        rise = $signed(stage3_data) > $signed(stage4_data);
   wire        level = (stage3_data == stage4_data);
 
@@ -192,6 +209,7 @@
       stage4_bin <= 9'd0;
       stage4_chan <= 2'd0;
       stage4_above <= 1'b0;
+      stage4_least <= 1'b0;
       stage4_rise <= 1'b0;
       stage4_level <= 1'b0;
       stage5_data <= 29'd0;
@@ -214,6 +232,7 @@
       stage4_bin <= stage3_bin;
       stage4_chan <= stage3_chan;
       stage4_above <= above;
+      stage4_least <= above_least;
       stage4_rise <= rise;
       stage4_level <= level;
       stage5_data <= stage4_data;
@@ -223,7 +242,7 @@
   // peak search
   wire stage4_last = (stage4_bin == LAST_BIN);
   wire stage4_fall = !stage4_rise && !stage4_level;
-  wire candidate_start = stage4_valid && stage4_above && stage4_rise && !stage4_last;
+  wire candidate_start = stage4_valid && stage4_above && stage4_least && stage4_rise && !stage4_last;
 
   reg        pending;
   reg        plateau;
--- a/rtl/fwp_registers.v
+++ b/rtl/fwp_registers.v
@@ -15,6 +15,7 @@
   output wire [7:0]        shots_minus_one,
   output wire [1:0]        window_sel,
   output wire [7:0]        threshold_k,
+  output wire [15:0]       threshold_min,
   output wire [TAPS*8-1:0] taps,
   input  wire [5:0]        walk_index,
   output wire [7:0]        walk_value,
@@ -37,6 +38,7 @@
   reg [7:0] shots;
   reg [1:0] window;
   reg [7:0] threshold;
+  reg [15:0] minimum;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -44,12 +46,14 @@
       shots <= 8'd3;
       window <= 2'd0;
       threshold <= 8'h30;
+      minimum <= 16'd0;
     end else if (write_strobe) begin
       case (addr)
         8'h00: control <= wdata[1:0];
         8'h01: shots <= (wdata[7:0] < 8'd3) ? 8'd3 : wdata[7:0];
         8'h02: window <= wdata[1:0];
         8'h03: threshold <= wdata[7:0];
+        8'h05: minimum <= wdata;
         default: ;
       endcase
     end
@@ -60,6 +64,7 @@
   assign shots_minus_one = shots;
   assign window_sel = window;
   assign threshold_k = threshold;
+  assign threshold_min = minimum;
 
   // filter taps
   genvar k;
@@ -134,6 +139,7 @@
       8'h02: read_data = {14'd0, window};
       8'h03: read_data = {8'd0, threshold};
       8'h04: read_data = ID;
+      8'h05: read_data = minimum;
       8'h08: read_data = frame_cycles;
       8'h09: read_data = dropped;
       8'h0a: read_data = extra_peaks;
