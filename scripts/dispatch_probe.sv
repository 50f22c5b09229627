// dispatch stalls and general queue depth, bound into the bench for the full-load seed study
module iodc_dispatch_probe;
  int unsigned pool_stalls;
  int unsigned bank_stalls;
  int unsigned writeback_stalls;
  int unsigned queue_max;

  always @(posedge iodc_tb.dut.clk) begin
    if (iodc_tb.dut.u_dispatch.head_valid && !iodc_tb.dut.u_dispatch.room) begin
      if (iodc_tb.dut.u_dispatch.take_wb)
        writeback_stalls++;
      else if (!iodc_tb.dut.u_dispatch.claim_ok_req)
        pool_stalls++;
      else
        bank_stalls++;
    end
    if (iodc_tb.dut.u_req_queue.rf_count > queue_max)
      queue_max = iodc_tb.dut.u_req_queue.rf_count;
  end

  final
    $display("PROBE dispatch_stalls pool %0d bank %0d writeback %0d general_queue_max %0d",
             pool_stalls, bank_stalls, writeback_stalls, queue_max);
endmodule

bind iodc_tb iodc_dispatch_probe dispatch_probe ();
