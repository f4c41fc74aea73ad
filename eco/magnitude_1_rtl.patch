--- a/rtl/dpu_map_stage.sv
+++ b/rtl/dpu_map_stage.sv
@@ -97,12 +97,26 @@
   end
 
   // ---- Stage 2: magnitude ---------------------------------------------------
+  // Alpha-max-plus-beta-min with alpha = 15/16 and beta = 15/32, rounded to
+  // nearest: mag = (15 x (2 x max + min) + 16) >> 5. 2 x max + min is at most
+  // 98,304 (17 bits), 15 times that plus 16 at most 1,474,576 (21 bits), and
+  // mag at most 46,080 (16 bits).
   logic        m2_valid;
   logic [15:0] m2_mag;
   logic [6:0]  m2_d;
   logic [4:0]  m2_j;
   logic [1:0]  m2_k;
 
+  logic [15:0] m1_max;
+  logic [15:0] m1_min;
+  logic [16:0] m1_twice;
+  logic [20:0] m1_scaled;
+
+  assign m1_max    = (m1_re >= m1_im) ? m1_re : m1_im;
+  assign m1_min    = (m1_re >= m1_im) ? m1_im : m1_re;
+  assign m1_twice  = {m1_max, 1'b0} + 17'(m1_min);
+  assign m1_scaled = {m1_twice, 4'b0000} - 21'(m1_twice) + 21'd16;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       m2_valid <= 1'b0;
@@ -112,7 +126,7 @@
   end
 
   always_ff @(posedge clk) begin
-    m2_mag <= (m1_re >= m1_im) ? m1_re + (m1_im >> 2) : m1_im + (m1_re >> 2);
+    m2_mag <= m1_scaled[20:5];
     m2_d   <= m1_d;
     m2_j   <= m1_j;
     m2_k   <= m1_k;
