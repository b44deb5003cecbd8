diff -ru a/rtl/chipkill_decoder.sv b/rtl/chipkill_decoder.sv
--- a/rtl/chipkill_decoder.sv	2026-12-21 18:24:05.201043242 +0000
+++ b/rtl/chipkill_decoder.sv	2026-12-21 18:25:02.283955887 +0000
@@ -68,24 +68,93 @@
   assign s3_valid = s3_valid_q;
   assign s3_half  = s3_half_q;
 
-  // CLOCK GATE
-  logic pipeline_enable;
-  logic pipeline_clk;
-
-  assign pipeline_enable = |{dfi_rddata_valid, s0_valid_q, s1_valid_q, s2_valid_q};
+  // CLOCK GATES
+  // Each stage of each subchannel loads only with the valid bit that its data carry, so a
+  // stage that is not valid keeps its value and the logic behind it stays still.
+  logic [1:0] input_clk;
+  logic [1:0] syndrome_clk;
+  logic [1:0] delay_clk;
+  logic [1:0] correct_clk;
 
   clock_gate u_pipeline_gate (
     .clk         (clk),
-    .enable      (pipeline_enable),
+    .enable      (dfi_rddata_valid[0]),
+    .test_enable (scan_en),
+    .gated_clk   (input_clk[0])
+  );
+
+  clock_gate u_input1_gate (
+    .clk         (clk),
+    .enable      (dfi_rddata_valid[1]),
     .test_enable (scan_en),
-    .gated_clk   (pipeline_clk)
+    .gated_clk   (input_clk[1])
   );
 
+  for (genvar sub = 0; sub < 2; sub++) begin : g_sub
+    clock_gate u_syndrome_gate (
+      .clk         (clk),
+      .enable      (s0_valid_q[sub]),
+      .test_enable (scan_en),
+      .gated_clk   (syndrome_clk[sub])
+    );
+
+    clock_gate u_delay_gate (
+      .clk         (clk),
+      .enable      (s1_valid_q[sub]),
+      .test_enable (scan_en),
+      .gated_clk   (delay_clk[sub])
+    );
+
+    clock_gate u_correct_gate (
+      .clk         (clk),
+      .enable      (s2_valid_q[sub]),
+      .test_enable (scan_en),
+      .gated_clk   (correct_clk[sub])
+    );
+  end
+
+  // Pooled lanes serve either subchannel, so their registers load with either valid bit.
+  logic [LANE_COUNT-1:0] lane_syndrome_clk;
+  logic [LANE_COUNT-1:0] lane_clk;
+
+  if (SHARED_LANES) begin : g_shared
+    logic shared_syndrome_clk;
+    logic shared_lane_clk;
+
+    clock_gate u_syndrome_gate (
+      .clk         (clk),
+      .enable      (|s0_valid_q),
+      .test_enable (scan_en),
+      .gated_clk   (shared_syndrome_clk)
+    );
+
+    clock_gate u_lane_gate (
+      .clk         (clk),
+      .enable      (|s1_valid_q),
+      .test_enable (scan_en),
+      .gated_clk   (shared_lane_clk)
+    );
+
+    assign lane_syndrome_clk = {LANE_COUNT{shared_syndrome_clk}};
+    assign lane_clk          = {LANE_COUNT{shared_lane_clk}};
+  end else begin : g_own_clocks
+    for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane_clock
+      assign lane_syndrome_clk[lane] = syndrome_clk[lane / 4];
+      assign lane_clk[lane]          = delay_clk[lane / 4];
+    end
+  end
+
   // STAGE 0: DFI READ INPUT REGISTER
   logic [639:0] s0_data_q;
 
-  always_ff @(posedge pipeline_clk) begin
-    s0_data_q <= dfi_rddata;
+  for (genvar sub = 0; sub < 2; sub++) begin : g_input
+    logic [319:0] data_q;
+
+    always_ff @(posedge input_clk[sub]) begin
+      data_q <= dfi_rddata[320*sub +: 320];
+    end
+
+    assign s0_data_q[320*sub +: 320] = data_q;
   end
 
   // STAGE 1: SYNDROMES
@@ -130,21 +199,42 @@
   logic [LANE_COUNT-1:0][7:0] s1_syndrome0_q;
   logic [LANE_COUNT-1:0][7:0] s1_syndrome1_q;
 
-  always_ff @(posedge pipeline_clk) begin
-    for (int sub = 0; sub < 2; sub++) begin
+  for (genvar sub = 0; sub < 2; sub++) begin : g_data
+    logic [3:0][7:0][7:0] data_q;
+
+    always_ff @(posedge syndrome_clk[sub]) begin
       for (int codeword = 0; codeword < 4; codeword++) begin
-        s1_data_q[sub][codeword] <= received[sub][codeword][7:0];
+        data_q[codeword] <= received[sub][codeword][7:0];
       end
     end
-    s1_syndrome0_q <= lane_syndrome0;
-    s1_syndrome1_q <= lane_syndrome1;
+
+    assign s1_data_q[sub] = data_q;
+  end
+
+  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_syndrome
+    logic [7:0] syndrome0_q;
+    logic [7:0] syndrome1_q;
+
+    always_ff @(posedge lane_syndrome_clk[lane]) begin
+      syndrome0_q <= lane_syndrome0[lane];
+      syndrome1_q <= lane_syndrome1[lane];
+    end
+
+    assign s1_syndrome0_q[lane] = syndrome0_q;
+    assign s1_syndrome1_q[lane] = syndrome1_q;
   end
 
   // STAGE 2: DATA DELAY
   logic [1:0][3:0][7:0][7:0] s2_data_q;
 
-  always_ff @(posedge pipeline_clk) begin
-    s2_data_q <= s1_data_q;
+  for (genvar sub = 0; sub < 2; sub++) begin : g_delay
+    logic [3:0][7:0][7:0] data_q;
+
+    always_ff @(posedge delay_clk[sub]) begin
+      data_q <= s1_data_q[sub];
+    end
+
+    assign s2_data_q[sub] = data_q;
   end
 
   // CORRECTION LANES
@@ -155,7 +245,7 @@
 
   for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
     correction_lane u_lane (
-      .clk           (pipeline_clk),
+      .clk           (lane_clk[lane]),
       .syndrome0     (s1_syndrome0_q[lane]),
       .syndrome1     (s1_syndrome1_q[lane]),
       .error_value   (lane_error_value[lane]),
@@ -171,16 +261,20 @@
   logic [7:0]                s3_corrected_q;
   logic [7:0]                s3_uncorrectable_q;
 
-  always_ff @(posedge pipeline_clk) begin
-    for (int sub = 0; sub < 2; sub++) begin
+  for (genvar sub = 0; sub < 2; sub++) begin : g_correct
+    logic [3:0][7:0][7:0] data_q;
+
+    always_ff @(posedge correct_clk[sub]) begin
       for (int codeword = 0; codeword < 4; codeword++) begin
         for (int symbol = 0; symbol < 8; symbol++) begin
-          s3_data_q[sub][codeword][symbol] <= s2_data_q[sub][codeword][symbol]
+          data_q[codeword][symbol] <= s2_data_q[sub][codeword][symbol]
             ^ (lane_error_value[SHARED_LANES ? codeword : 4*sub + codeword]
                & {8{lane_error_mask[SHARED_LANES ? codeword : 4*sub + codeword][symbol]}});
         end
       end
     end
+
+    assign s3_data_q[sub] = data_q;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/error_counters.sv b/rtl/error_counters.sv
--- a/rtl/error_counters.sv	2026-12-21 18:24:05.201159156 +0000
+++ b/rtl/error_counters.sv	2026-12-21 18:25:21.272225972 +0000
@@ -28,6 +28,8 @@
   logic        request;
   logic        take;
   logic        snapshot_clk;
+  logic        count_enable;
+  logic        count_clk;
 
   // EVENTS PER CYCLE
   assign increment[0] = 8'(count_corrected0);
@@ -67,7 +69,22 @@
       sum[i] = 17'(count[i]) + 17'(increment[i]);
   end
 
-  always_ff @(posedge clk) begin
+  // With no event and no command a counter keeps its value, saturated or not. The gate opens on
+  // every command taken, snapshot or clear, so that no fabric register reaches its enable.
+  always_comb begin
+    count_enable = !rst_n || take;
+    for (int i = 0; i < COUNTERS; i++)
+      count_enable |= increment[i] != 8'd0;
+  end
+
+  clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
       if (!rst_n)
         count[i] <= '0;
diff -ru a/rtl/merge_encoder.sv b/rtl/merge_encoder.sv
--- a/rtl/merge_encoder.sv	2026-12-21 18:24:05.201197814 +0000
+++ b/rtl/merge_encoder.sv	2026-12-21 18:25:21.271995397 +0000
@@ -66,24 +66,32 @@
     end
   end
 
+  // Nothing reads the command while m_valid_q is low, so it is held and the select stays still.
   always_ff @(posedge clk) begin
-    m_sub_q  <= m_sub;
-    m_kind_q <= m_kind;
+    if (m_valid) begin
+      m_sub_q  <= m_sub;
+      m_kind_q <= m_kind;
+    end
   end
 
-  // CLOCK GATE
-  logic merge_enable;
+  // CLOCK GATES
   logic merge_clk;
-
-  assign merge_enable = m_valid_q || s4_valid_q;
+  logic encoder_clk;
 
   clock_gate u_merge_gate (
     .clk         (clk),
-    .enable      (merge_enable),
+    .enable      (m_valid_q),
     .test_enable (scan_en),
     .gated_clk   (merge_clk)
   );
 
+  clock_gate u_encoder_gate (
+    .clk         (clk),
+    .enable      (s4_valid_q),
+    .test_enable (scan_en),
+    .gated_clk   (encoder_clk)
+  );
+
   // STAGE 4: MERGE AND PARITY CHECK
   logic         is_write;
   logic         is_rmw;
@@ -162,7 +170,7 @@
     end
   end
 
-  always_ff @(posedge merge_clk) begin
+  always_ff @(posedge encoder_clk) begin
     s5_sub_q   <= s4_sub_q;
     s5_beats_q <= to_beats(codewords);
   end
diff -ru a/rtl/read_queue.sv b/rtl/read_queue.sv
--- a/rtl/read_queue.sv	2026-12-21 18:24:05.201907331 +0000
+++ b/rtl/read_queue.sv	2026-12-21 18:25:39.631801389 +0000
@@ -48,12 +48,27 @@
   end
 
   // POISON BITS
-  // The bits sit on the free-running write clock because their reset is synchronous.
-  always_ff @(posedge wr_clk) begin
-    if (!wr_rst_n)
-      poison <= '0;
-    else if (wr_en)
-      poison[wr_addr] <= wr_poison;
+  // Each group of 32 rows has a gate of its own, which also opens while the write side is in
+  // reset, since the bits have a synchronous reset.
+  for (genvar group = 0; group < 4; group++) begin : g_poison
+    logic [31:0] bits_q;
+    logic        poison_clk;
+
+    clock_gate u_poison_gate (
+      .clk         (wr_clk),
+      .enable      (!wr_rst_n || wr_en && wr_addr[6:5] == 2'(group)),
+      .test_enable (scan_en),
+      .gated_clk   (poison_clk)
+    );
+
+    always_ff @(posedge poison_clk) begin
+      if (!wr_rst_n)
+        bits_q <= '0;
+      else if (wr_en && wr_addr[6:5] == 2'(group))
+        bits_q[wr_addr[4:0]] <= wr_poison;
+    end
+
+    assign poison[32*group +: 32] = bits_q;
   end
 
   // Read on the link clock, like the memory row, once the fill pointer covering it has crossed.
