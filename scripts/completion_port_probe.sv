// Completion port use and the general completions that wait for it, from cycle 7,000 on, with each cycle in
// which no beat leaves put down to its cause, bound into the bench for run seeds-05. N is the main pool at
// TABLE_DEPTH 32. Built with the files of build/tb2/probes/files.f, scripts/entry_life_probe.sv and this file.
module iodc_port_probe;
  localparam int N = 54;
  int unsigned c = 0;
  longint unsigned sent = 0, idle_none = 0, idle_order = 0, idle_lock = 0, idle_pick = 0, idle_other = 0, idle_cmpq = 0;
  longint unsigned rec_beats = 0, waiting_sum = 0, rec_wait_sum = 0;
  bit [N-1:0] w, bo, bl;
  for (genvar k = 0; k < N; k++) begin : g
    assign w[k] = iodc_tb.dut.u_table.entry_valid[k] && (iodc_tb.dut.u_table.g_entry[k].u_entry.phase_q == 4 ||
                  iodc_tb.dut.u_table.entry_held[k]) && !iodc_tb.dut.u_table.g_entry[k].u_entry.is_wb_q;
    assign bo[k] = iodc_tb.dut.u_table.g_entry[k].u_entry.prev_valid_q;
    assign bl[k] = iodc_tb.dut.u_table.g_entry[k].u_entry.lock_q;
  end
  always @(posedge iodc_tb.dut.clk) begin
    c++;
    if (c > 7000) begin
      waiting_sum += $countones(w);
      rec_wait_sum += $countones(iodc_tb.dut.u_table.rec_beat_eligible);
      if (iodc_tb.dut.u_table.cmp_valid && iodc_tb.dut.u_table.cmp_ready) begin
        sent++;
        if (iodc_tb.dut.u_table.cpick_recall_q) rec_beats++;
      end else if (iodc_tb.dut.u_table.cpick_valid_q && !iodc_tb.dut.u_table.cmp_valid) idle_pick++;
      else if (iodc_tb.dut.u_table.cpick_valid_q && !iodc_tb.dut.u_table.cmp_ready) idle_cmpq++;
      else if (w == 0) idle_none++;
      else if ((w & ~bo & ~bl) == 0 && (w & bo) != 0) idle_order++;
      else if ((w & ~bo & ~bl) == 0) idle_lock++;
      else idle_other++;
    end
  end
  final $display("PORT sent %0d recall_beats %0d idle_none %0d idle_order %0d idle_lock %0d wasted_pick %0d cmpq_full %0d idle_other %0d mean_waiting %0.2f mean_recall_beats_waiting %0.2f",
                 sent, rec_beats, idle_none, idle_order, idle_lock, idle_pick, idle_cmpq, idle_other, real'(waiting_sum)/(c-7000), real'(rec_wait_sum)/(c-7000));
endmodule
bind iodc_tb iodc_port_probe port_probe ();
