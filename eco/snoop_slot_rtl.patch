diff -ruN a/rtl/iodc_snoop_if.sv b/rtl/iodc_snoop_if.sv
--- a/rtl/iodc_snoop_if.sv
+++ b/rtl/iodc_snoop_if.sv
@@ -101,6 +101,9 @@
   logic                 history_clk;
   logic                 s1_clk;
 
+  // request slots of each bank
+  logic [NUM_BANKS-1:0] slot_open;
+
   // responses
   logic                 immediate_valid;
   response_t            immediate;
@@ -237,7 +240,8 @@
   // and the table's lock of an entry is set and cleared in order
   assign issue = init_done & candidate_valid &
                  ~(snp_s1_valid & (snp_s1_op.addr == candidate.addr)) &
-                 ~(s2_valid & (s2_bank == candidate_bank));
+                 ~(s2_valid & (s2_bank == candidate_bank)) &
+                 ~slot_open[candidate_bank];
 
   assign fifo_pop = issue & (fifo_count != 4'd0);
   assign fifo_push = port_seen & ((fifo_count != 4'd0) | ~issue);
@@ -290,6 +294,55 @@
     end
   end
 
+  // Snoops of one bank that move to S1 within five cycles of each other form a run. After the
+  // fourth of a run the bank takes no snoop for five cycles, which leaves its queue head a cycle
+  // with no snoop read and no reserved write, so snoops at the full credit rate cannot starve it.
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_run
+    logic       moved;
+    logic [1:0] run_count;
+    logic [2:0] run_age;
+    logic [2:0] slot_left;
+    logic       run_clk;
+
+    assign moved = snp_s0_notice[b];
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
+      if (rst) begin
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
+            if (run_count == 2'd3) begin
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
