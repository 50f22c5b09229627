// main entries by what they wait for, averaged over the run, bound into the bench for the full-load seed study
module iodc_pool_probe;
  localparam int N = iodc_tb_pkg::MAIN_ENTRIES;

  longint unsigned cycles;
  longint unsigned full_cycles;
  longint unsigned home_wait;
  longint unsigned completion_wait;
  longint unsigned parked;
  longint unsigned other;
  longint unsigned injected;
  longint unsigned injected_retry;

  // home_wait: waiting for the home request port; completion_wait: decided and next in its stream, waiting for
  // the completion port; parked: waiting for its bank queue; other: in a bank pipeline, at the home or waiting
  // for an older completion of its stream
  always @(posedge iodc_tb.dut.clk) begin
    cycles++;
    if (iodc_tb.dut.u_dispatch.park_go) begin
      injected++;
      if (iodc_tb.dut.u_dispatch.wb_op.retry)
        injected_retry++;
    end
    if (!iodc_tb.dut.u_table.claim_ok_req)
      full_cycles++;
    for (int i = 0; i < N; i++)
      if (iodc_tb.dut.u_table.entry_valid[i]) begin
        if (iodc_tb.dut.u_table.home_eligible[i])
          home_wait++;
        else if (iodc_tb.dut.u_table.cmp_eligible[i])
          completion_wait++;
        else if (iodc_tb.dut.u_table.entry_parked[i])
          parked++;
        else
          other++;
      end
  end

  final begin
    $display("PROBE pool cycles %0d full %0d home_wait %0.2f completion_wait %0.2f parked %0.2f other %0.2f",
             cycles, full_cycles, real'(home_wait) / cycles, real'(completion_wait) / cycles, real'(parked) / cycles,
             real'(other) / cycles);
    $display("PROBE parked requests injected %0d, %0d of them marked for retry", injected, injected_retry);
  end
endmodule

bind iodc_tb iodc_pool_probe pool_probe ();
