--- a/rtl/dpu_regs.sv
+++ b/rtl/dpu_regs.sv
@@ -122,6 +122,7 @@
   logic        held;
   logic        ar_table;
   logic        aw_table;
+  logic        aw_mapped;
   logic        strobe_ok;
   logic        count_ok;
   logic        shift_ok;
@@ -129,6 +130,7 @@
   assign held      = (frame_state == STATE_HELD);
   assign ar_table  = (ar_word[9:8] == 2'b01);
   assign aw_table  = (aw_word[9:8] == 2'b01);
+  assign aw_mapped = aw_table || (aw_word[9:3] == 7'd0);
   assign strobe_ok = (w_strb == 4'hF);
   assign count_ok  = (w_data >= 32'(MIN_COUNT)) && (w_data <= 32'(MAX_CHIRPS));
   assign shift_ok  = (w_data <= 32'd7);
@@ -207,7 +209,11 @@
           aw_full_next = 1'b0;
           w_full_next  = 1'b0;
           finish_write = 1'b1;
-          if (core_reset || !strobe_ok) begin
+          if (core_reset) begin
+            finish_resp = RESP_SLVERR;
+          end else if (!aw_mapped) begin
+            finish_resp = RESP_DECERR;
+          end else if (!strobe_ok) begin
             finish_resp = RESP_SLVERR;
           end else if (aw_table) begin
             if (held) begin
@@ -249,13 +255,9 @@
                   finish_resp = RESP_SLVERR;
                 end
               end
-              WORD_ID,
-              WORD_STATUS,
-              WORD_FRAME_COUNT: begin
-                finish_resp = RESP_SLVERR;
-              end
+              // ID, STATUS and FRAME_COUNT
               default: begin
-                finish_resp = RESP_DECERR;
+                finish_resp = RESP_SLVERR;
               end
             endcase
           end
