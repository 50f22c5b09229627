`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN = 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // shift mode: both scan clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  iodc dut (
    .clk(clk), .rst_n(1'b1),
    .ios_req_valid(1'b0), .ios_req_ready(), .ios_req_data(72'h0),
    .ios_cmp_valid(), .ios_cmp_ready(1'b0), .ios_cmp_data(),
    .snp_req_valid(1'b0), .snp_req_data(64'h0), .snp_req_crd(),
    .snp_rsp_valid(), .snp_rsp_data(), .snp_rsp_crd(1'b0),
    .hom_req_valid(), .hom_req_data(), .hom_req_crd(1'b0),
    .hom_cmp_valid(1'b0), .hom_cmp_data(24'h0), .hom_cmp_crd(),
    .pclk(pclk), .presetn(1'b1),
    .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr(12'h0), .apb_wdata(32'h0),
    .apb_rdata(), .apb_ready(), .apb_slverr(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int delay [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][];
  int compared [CHAINS];
  int errors = 0;
  int cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_delay_%0d=%%d", chain), delay[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $error("no delay or polarity given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (delay[chain] + PATTERN > cycles) cycles = delay[chain] + PATTERN;
    end
    for (int chain = 0; chain < CHAINS; chain++) sent[chain] = new[cycles + 2];

    // the bit for edge 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][1] = $urandom;
      scan_in[chain] = sent[chain][1];
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = edge_count - delay[chain];
        if (source < 1) continue;
        compared[chain]++;
        if (scan_out[chain] !== (sent[chain][source] ^ invert[chain])) begin
          if (errors < 20)
            $display("FAIL chain %0d edge %0d: scan_out %b, bit %0d was %b", chain, edge_count,
                     scan_out[chain], source, sent[chain][source]);
          errors++;
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_count + 1] = $urandom;
        scan_in[chain] = sent[chain][edge_count + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: delay %0d, %0d bits compared", chain, delay[chain], compared[chain]);
    if (errors) begin
      $error("SCAN FAIL: %0d bits came out wrong", errors);
    end else begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
