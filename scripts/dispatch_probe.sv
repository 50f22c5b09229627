// dispatch holds by cause and general queue depth, bound into the bench for the full-load seed study
module iodc_dispatch_probe;
  int unsigned pool_holds;
  int unsigned bank_holds;
  int unsigned shared_bank_holds;
  int unsigned order_holds;
  int unsigned writeback_holds;
  int unsigned writebacks;
  int unsigned queue_max;

  always @(posedge iodc_tb.dut.clk) begin
    if (iodc_tb.dut.u_dispatch.gq_valid && !iodc_tb.dut.u_dispatch.claim_valid) begin
      if (!iodc_tb.dut.u_dispatch.claim_ok_req)
        pool_holds++;
      else if (iodc_tb.dut.u_dispatch.wq_older)
        order_holds++;
      else if (iodc_tb.dut.u_dispatch.bank_taken)
        shared_bank_holds++;
      else
        bank_holds++;
    end
    if (iodc_tb.dut.u_dispatch.wq_valid && !iodc_tb.dut.u_dispatch.wb_claim_valid)
      writeback_holds++;
    if (iodc_tb.dut.u_dispatch.wb_claim_valid)
      writebacks++;
    if (iodc_tb.dut.u_req_queue.gq_depth > queue_max)
      queue_max = iodc_tb.dut.u_req_queue.gq_depth;
  end

  final
    $display("PROBE dispatch_holds pool %0d bank %0d shared_bank %0d older_writeback %0d writeback %0d writebacks %0d general_queue_max %0d",
             pool_holds, bank_holds, shared_bank_holds, order_holds, writeback_holds, writebacks, queue_max);
endmodule

bind iodc_tb iodc_dispatch_probe dispatch_probe ();
