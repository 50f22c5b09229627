// general queue and dispatch holds from the start of the bench's measured window, which the bench marks by
// clearing its count of requests accepted in the window
module iodc_window_probe;
  int unsigned last_accepted = 0;
  bit in_window = 0;
  int unsigned queue_max = 0;
  int unsigned pool_holds = 0;
  int unsigned bank_holds = 0;

  always @(posedge iodc_tb.dut.clk) begin
    if (iodc_tb_stack::accepted_window < last_accepted) begin
      in_window = 1;
      queue_max = 0;
      pool_holds = 0;
      bank_holds = 0;
    end
    last_accepted = iodc_tb_stack::accepted_window;
    if (in_window) begin
      if (iodc_tb.dut.u_req_queue.gq_depth > queue_max)
        queue_max = iodc_tb.dut.u_req_queue.gq_depth;
      if (iodc_tb.dut.u_dispatch.gq_valid && !iodc_tb.dut.u_dispatch.claim_valid) begin
        if (!iodc_tb.dut.u_dispatch.claim_ok_req)
          pool_holds++;
        else
          bank_holds++;
      end
    end
  end

  final
    $display("PROBE window %0d general_queue_max %0d pool %0d other %0d", in_window, queue_max, pool_holds, bank_holds);
endmodule

bind iodc_tb iodc_window_probe window_probe ();
