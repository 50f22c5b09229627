// invariants behind the mutants argued equivalent, checked over the bench's runs
module iodc_invariant_probe;
  int unsigned claim_limit;
  int unsigned claims_high;
  int unsigned held_high;
  int unsigned wb_held_new;
  int unsigned illegal_state;
  initial if (!$value$plusargs("claim_limit=%d", claim_limit)) claim_limit = 44;
  always @(posedge iodc_tb.dut.clk) begin
    if (iodc_tb.dut.u_table.claim_valid && iodc_tb.dut.u_table.claim_index_q >= claim_limit)
      claims_high++;
    if (iodc_tb.dut.u_table.entry_held[44] || iodc_tb.dut.u_table.entry_held[45])
      held_high++;
  end
  for (genvar i = 0; i < 46; i++) begin : g_entry
    always @(posedge iodc_tb.dut.clk)
      if (iodc_tb.dut.u_table.g_entry[i].u_entry.valid_q && iodc_tb.dut.u_table.g_entry[i].u_entry.is_wb_q
          && iodc_tb.dut.u_table.g_entry[i].u_entry.phase_q == 3'd2)
        wb_held_new++;
  end
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always @(posedge iodc_tb.dut.clk)
      if (iodc_tb.dut.g_bank[b].u_bank.c4.read)
        for (int w = 0; w < 4; w++)
          if (iodc_tb.dut.g_bank[b].u_bank.way_state[w][1] === 1'b1)
            illegal_state++;
  end
  final
    $display("INVARIANTS general_claims_at_or_above %0d: %0d, entries_44_45_held %0d, writeback_held_new %0d, illegal_state_at_c4 %0d",
             claim_limit, claims_high, held_high, wb_held_new, illegal_state);
endmodule

bind iodc_tb iodc_invariant_probe invariant_probe ();
