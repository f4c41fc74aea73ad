--- a/tb/lapis_dpu_tb.sv
+++ b/tb/lapis_dpu_tb.sv
@@ -105,8 +105,10 @@
 
   task automatic locked_writes(input logic [1:0] state, input string name);
     logic [63:0] entry3;
+    logic [63:0] entry5;
     logic [63:0] entry7;
     entry3 = case_table[3];
+    entry5 = case_table[5];
     entry7 = case_table[7];
     expect_state(state, {name, ": state before locked writes"});
     write_expect(table_address(3, 0), ~entry3[31:0], 4'hF, RESP_SLVERR, {name, ": chirp offset write"});
@@ -115,6 +117,9 @@
     write_expect(REG_DOPPLER_BINS, 32'd64, 4'hF, RESP_SLVERR, {name, ": DOPPLER_BINS write"});
     write_expect(REG_DOPPLER_STEP, ~case_step[0], 4'hF, RESP_SLVERR, {name, ": DOPPLER_STEP write"});
     write_expect(REG_RESULT_SHIFT, (case_shift[0] + 1) % 8, 4'hF, RESP_SLVERR, {name, ": RESULT_SHIFT write"});
+    write_expect(table_address(5, 0), ~entry5[31:0], 4'h3, RESP_SLVERR, {name, ": chirp offset with strobe 4'h3"});
+    write_expect(12'h800, 32'h0, 4'h3, RESP_DECERR, {name, ": unmapped write with strobe 4'h3"});
+    read_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, RESP_DECERR, {name, ": unmapped read"});
     read_expect(table_address(3, 0), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, {name, ": chirp table read"});
     check_case_config(0, {name, ": configuration after locked writes"});
     write_expect(REG_CONTROL, 32'h1, 4'hF, RESP_OKAY, {name, ": release write"});
@@ -125,7 +130,10 @@
     logic [63:0] entry3;
     logic [63:0] entry7;
     logic [3:0]  strobes [9];
-    logic [11:0] unmapped [6];
+    logic [11:0] unmapped [10];
+    logic [11:0] unmapped_partial [4];
+    logic [63:0] entry0;
+    logic [63:0] entry4;
     start_run(150000);
     @(posedge clk);
     lite_ready_percent = 60;
@@ -197,18 +205,46 @@
     expect_state(STATE_HELD, "state after a release with a partial strobe");
 
     // unmapped addresses
-    unmapped = '{12'h020, 12'h024, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
+    // Word address bits 3 to 7 and 9 are each set alone in one of them, so a
+    // decode that drops a bit is seen.
+    unmapped = '{12'h020, 12'h024, 12'h040, 12'h080, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
     foreach (unmapped[i]) begin
       write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "unmapped write");
       read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_DECERR, "unmapped read");
     end
 
+    // unmapped addresses with a partial strobe
+    // Their word bits fall on ID, FRAME_COUNT and chirp entries 0, 4 and 127,
+    // so those are read back.
+    write_okay(table_address(127, 0), 32'h2468_ACE0, "chirp offset 127");
+    write_okay(table_address(127, 1), 32'h1357_9BDF, "chirp start time 127");
+    unmapped_partial = '{12'h020, 12'h3FC, 12'h800, 12'hFFC};
+    foreach (unmapped_partial[i]) begin
+      write_expect(unmapped_partial[i], 32'h0, 4'h3, RESP_DECERR, "unmapped write with strobe 4'h3");
+      read_expect(unmapped_partial[i], 32'h0, 32'hFFFF_FFFF, RESP_DECERR, "unmapped read after strobe 4'h3");
+    end
+    write_expect(REG_DOPPLER_STEP, 32'h0, 4'h3, RESP_SLVERR, "DOPPLER_STEP with strobe 4'h3");
+    read_expect(REG_DOPPLER_STEP, ~case_step[0], 32'hFFFF_FFFF, RESP_OKAY, "DOPPLER_STEP after strobe 4'h3");
+    check_config(32'd64, 32'd96, ~case_step[0], 32'd7, "configuration after unmapped partial strobes");
+    read_expect(REG_ID, {24'h4450_01, 8'(lanes)}, 32'hFFFF_FFFF, RESP_OKAY, "ID after unmapped partial strobes");
+    read_expect(REG_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT after unmapped partial strobes");
+    entry0 = case_table[0];
+    entry4 = case_table[4];
+    read_expect(table_address(0, 0), entry0[31:0], 32'hFFFF_FFFF, RESP_OKAY, "chirp offset 0 after unmapped writes");
+    read_expect(table_address(4, 0), entry4[31:0], 32'hFFFF_FFFF, RESP_OKAY, "chirp offset 4 after unmapped writes");
+    read_expect(table_address(127, 0), 32'h2468_ACE0, 32'hFFFF_FFFF, RESP_OKAY,
+                "chirp offset 127 after unmapped writes");
+    read_expect(table_address(127, 1), 32'h1357_9BDF, 32'hFFFF_FFFF, RESP_OKAY,
+                "chirp start time 127 after unmapped writes");
+
     // read-only registers, CONTROL read, ignored low address bits
     write_expect(REG_ID, 32'h0, 4'hF, RESP_SLVERR, "ID write");
     write_expect(REG_STATUS, 32'h1, 4'hF, RESP_SLVERR, "STATUS write");
     write_expect(REG_FRAME_COUNT, 32'h0, 4'hF, RESP_SLVERR, "FRAME_COUNT write");
     read_expect(REG_ID, {24'h4450_01, 8'(lanes)}, 32'hFFFF_FFFF, RESP_OKAY, "ID after a write");
     read_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CONTROL read");
+    write_okay(REG_CONTROL, 32'h0, "CONTROL write with bit 0 at 0");
+    expect_state(STATE_HELD, "state after CONTROL with bit 0 at 0");
     read_expect(REG_CHIRPS | 12'h3, 32'd64, 32'hFFFF_FFFF, RESP_OKAY, "CHIRPS read at offset 0x00F");
     write_expect(REG_DOPPLER_BINS | 12'h2, 32'd80, 4'hF, RESP_OKAY, "DOPPLER_BINS write at offset 0x012");
     read_expect(REG_DOPPLER_BINS, 32'd80, 32'hFFFF_FFFF, RESP_OKAY, "DOPPLER_BINS after a write at 0x012");
@@ -217,6 +253,12 @@
     expect_state(STATE_HELD, "state at the end");
     read_expect(REG_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT at the end");
     read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS at the end");
+
+    // rst_n comes before the address row
+    access_at_reset_start(1'b1, 12'h020, 32'h0, "unmapped write taken at S of rst_n");
+    access_at_reset_start(1'b0, 12'h800, 32'h0, "unmapped read taken at S of rst_n");
+    read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT after rst_n");
+    check_config(32'd64, 32'd96, ~case_step[0], 32'd7, "configuration kept through rst_n");
   endtask
 
   // ==========================================================================
