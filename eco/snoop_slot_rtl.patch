diff -ruN a/rtl/iodc.sv b/rtl/iodc.sv
--- a/rtl/iodc.sv
+++ b/rtl/iodc.sv
@@ -151,6 +151,7 @@
   logic [NUM_BANKS-1:0]                snp_s1_bank_valid;
   snoop_op_t                           snp_s1_op;
   logic [NUM_BANKS-1:0]                snp_s0_notice;
+  logic [NUM_BANKS-1:0]                bank_read_held;
   snp_match_t                          snp_s1_match;
   c5_event_e [NUM_BANKS-1:0]           c5_kind;
   logic [NUM_BANKS-1:0][TAG_W-1:0]     c5_snp_tag;
@@ -445,7 +446,8 @@
       .err_tag_parity   (bank_tag_parity[b]),
       .err_state_parity (bank_state_parity[b]),
       .owned_zero       (bank_owned_zero[b]),
-      .evt_dir_hit      (bank_dir_hit[b])
+      .evt_dir_hit      (bank_dir_hit[b]),
+      .read_held        (bank_read_held[b])
     );
 
     assign c5_kind[b] = c5_event[b].kind;
@@ -470,6 +472,7 @@
     .snp_s1_bank_valid (snp_s1_bank_valid),
     .snp_s1_op         (snp_s1_op),
     .snp_s0_notice     (snp_s0_notice),
+    .read_held         (bank_read_held),
     .c5_kind           (c5_kind),
     .c5_snp_tag        (c5_snp_tag),
     .c5_rsp_type       (c5_rsp_type),
diff -ruN a/rtl/iodc_snoop_if.sv b/rtl/iodc_snoop_if.sv
--- a/rtl/iodc_snoop_if.sv
+++ b/rtl/iodc_snoop_if.sv
@@ -18,6 +18,7 @@
   output logic [NUM_BANKS-1:0]         snp_s1_bank_valid,
   output snoop_op_t                    snp_s1_op,
   output logic [NUM_BANKS-1:0]         snp_s0_notice,
+  input  logic [NUM_BANKS-1:0]         read_held,
 
   input  c5_event_e [NUM_BANKS-1:0]    c5_kind,
   input  logic [NUM_BANKS-1:0][TAG_W-1:0] c5_snp_tag,
@@ -101,6 +102,9 @@
   logic                 history_clk;
   logic                 s1_clk;
 
+  // request slots of each bank
+  logic [NUM_BANKS-1:0] slot_open;
+
   // responses
   logic                 immediate_valid;
   response_t            immediate;
@@ -237,7 +241,8 @@
   // and the table's lock of an entry is set and cleared in order
   assign issue = init_done & candidate_valid &
                  ~(snp_s1_valid & (snp_s1_op.addr == candidate.addr)) &
-                 ~(s2_valid & (s2_bank == candidate_bank));
+                 ~(s2_valid & (s2_bank == candidate_bank)) &
+                 ~slot_open[candidate_bank];
 
   assign fifo_pop = issue & (fifo_count != 4'd0);
   assign fifo_push = port_seen & ((fifo_count != 4'd0) | ~issue);
@@ -290,6 +295,57 @@
     end
   end
 
+  // While a bank's queue head is held off from its read, the snoops of that bank that move to S1
+  // within five cycles of each other form a run. After the third of a run the bank takes no snoop
+  // for five cycles or until the head reads, which leaves the head a cycle with no snoop read and no
+  // reserved write, so snoops at the full credit rate cannot starve it.
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_run
+    logic       moved;
+    logic [1:0] run_count;
+    logic [2:0] run_age;
+    logic [2:0] slot_left;
+    logic       run_clk;
+
+    assign moved = snp_s0_notice[b] & read_held[b];
+    assign slot_open[b] = slot_left != 3'd0;
+
+    iodc_clock_gate u_gate_run (
+      .clk         (clk),
+      .enable      (moved | (run_count != 2'd0) | slot_open[b] | rst),
+      .test_enable (scan_en),
+      .gclk        (run_clk)
+    );
+
+    always_ff @(posedge run_clk) begin
+      if (rst | ~read_held[b]) begin
+        run_count <= '0;
+        run_age <= '0;
+        slot_left <= '0;
+      end else begin
+        if (slot_open[b]) begin
+          slot_left <= slot_left - 3'd1;
+        end
+        if (moved) begin
+          run_age <= '0;
+          if ((run_count != 2'd0) & (run_age <= 3'd4)) begin
+            run_count <= run_count + 2'd1;
+            if (run_count == 2'd2) begin
+              run_count <= '0;
+              slot_left <= 3'd5;
+            end
+          end else begin
+            run_count <= 2'd1;
+          end
+        end else if (run_count != 2'd0) begin
+          if (run_age == 3'd4) begin
+            run_count <= '0;
+          end
+          run_age <= run_age + 3'd1;
+        end
+      end
+    end
+  end
+
   // the snoop that reads its bank in this cycle
   iodc_clock_gate u_gate_history (
     .clk         (clk),
diff -ruN a/rtl/iodc_tag_bank.sv b/rtl/iodc_tag_bank.sv
--- a/rtl/iodc_tag_bank.sv
+++ b/rtl/iodc_tag_bank.sv
@@ -41,7 +41,8 @@
   output logic                        err_tag_parity,
   output logic                        err_state_parity,
   output logic                        owned_zero,
-  output logic                        evt_dir_hit
+  output logic                        evt_dir_hit,
+  output logic                        read_held
 );
 
   localparam int QUEUE_DEPTH = 8;
@@ -216,6 +217,7 @@
   logic [SET_W-1:0]         c3_set;
   logic                     head_watch_hit;
   stage_t                   c4_next;
+  logic                     held_clk;
 
   // C4
   stage_t                   c4;
@@ -315,6 +317,22 @@
   assign c3_read = snoop_valid ? (snoop_op.type_ok & snoop_tracked) : (head_go & head_needs_read);
   assign c3_set = snoop_valid ? snoop_op.addr[9:2] : head_op.addr[9:2];
 
+  // the queue head waits for its read, for the request slots of the snoop interface
+  iodc_clock_gate u_gate_held (
+    .clk         (clk),
+    .enable      (head_valid | read_held | rst),
+    .test_enable (scan_en),
+    .gclk        (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    if (rst) begin
+      read_held <= 1'b0;
+    end else begin
+      read_held <= head_valid & head_needs_read & ~head_go;
+    end
+  end
+
   // bank queue pointers
   always_comb begin
     for (int i = 0; i < QUEUE_DEPTH; i++) begin
