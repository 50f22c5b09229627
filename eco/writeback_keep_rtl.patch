diff -ruN a/rtl/iodc_txn_table.sv b/rtl/iodc_txn_table.sv
--- a/rtl/iodc_txn_table.sv
+++ b/rtl/iodc_txn_table.sv
@@ -716,7 +716,8 @@
     end else begin
       free_count_q <= free_count_d;
       claim_index_q <= claim_index_d;
-      claim_ok_req_q <= (free_count_d >= COUNT_W'(3));
+      // a general request leaves one entry free, which only a writeback or release can take
+      claim_ok_req_q <= (free_count_d >= COUNT_W'(2));
       claim_ok_wb_q <= (free_count_d != '0);
     end
   end
