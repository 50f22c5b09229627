// Main entries' time in each phase, by kind, and the mean of free entries, from cycle 7,000 on (after the
// all_miss warm-up), bound into the bench beside the dispatch probes for run seeds-05. N is the main pool at
// TABLE_DEPTH 32. Built with the files of build/tb2/probes/files.f and this file, as the probe bench is built.
module iodc_life_probe;
  localparam int N = 54;
  longint unsigned cyc [2][6];
  longint unsigned claims [2];
  int unsigned c = 0;
  bit on = 0;
  for (genvar i = 0; i < N; i++) begin : g
    bit was = 0;
    always @(posedge iodc_tb.dut.clk) begin
      automatic bit v = iodc_tb.dut.u_table.g_entry[i].u_entry.valid_q;
      automatic int w = iodc_tb.dut.u_table.g_entry[i].u_entry.is_wb_q;
      automatic logic [2:0] ph = iodc_tb.dut.u_table.g_entry[i].u_entry.phase_q;
      automatic bit hs = iodc_tb.dut.u_table.g_entry[i].u_entry.home_sent_q;
      if (on && v) begin
        if (!was) claims[w]++;
        if (ph == 0) cyc[w][0]++;
        else if (ph == 1 && !hs) cyc[w][1]++;
        else if (ph == 1 && hs) cyc[w][2]++;
        else if (ph == 2 || ph == 3) cyc[w][3]++;
        else cyc[w][4]++;
      end
      was = v;
    end
  end
  longint unsigned full_cycles = 0, free_sum = 0;
  always @(posedge iodc_tb.dut.clk) begin
    c++;
    if (c == 7000) on = 1;
    if (on) begin
      automatic int n = 0;
      for (int k = 0; k < N; k++) n += iodc_tb.dut.u_table.entry_valid[k];
      free_sum += N - n;
    end
  end
  final begin
    for (int w = 0; w < 2; w++)
      $display("LIFE %s claims %0d claimed %0.2f home_queue %0.2f home_flight %0.2f held %0.2f done %0.2f", w ? "wb" : "general",
               claims[w], real'(cyc[w][0])/claims[w], real'(cyc[w][1])/claims[w], real'(cyc[w][2])/claims[w],
               real'(cyc[w][3])/claims[w], real'(cyc[w][4])/claims[w]);
    $display("LIFE mean free entries %0.2f over %0d cycles", real'(free_sum)/(c-7000), c-7000);
  end
endmodule
bind iodc_tb iodc_life_probe life_probe ();
