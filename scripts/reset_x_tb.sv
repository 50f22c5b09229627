`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.588 clk = ~clk;
  always #2.5 pclk = ~pclk;

  logic ios_req_ready;
  logic ios_cmp_valid;
  logic snp_req_crd;
  logic snp_rsp_valid;
  logic hom_req_valid;
  logic hom_cmp_crd;
  logic apb_ready;
  logic apb_slverr;

  // functional mode, no traffic
  iodc dut (
    .clk(clk), .rst_n(rst_n),
    .ios_req_valid(1'b0), .ios_req_ready(ios_req_ready), .ios_req_data(72'h0),
    .ios_cmp_valid(ios_cmp_valid), .ios_cmp_ready(1'b1), .ios_cmp_data(),
    .snp_req_valid(1'b0), .snp_req_data(64'h0), .snp_req_crd(snp_req_crd),
    .snp_rsp_valid(snp_rsp_valid), .snp_rsp_data(), .snp_rsp_crd(1'b0),
    .hom_req_valid(hom_req_valid), .hom_req_data(), .hom_req_crd(1'b0),
    .hom_cmp_valid(1'b0), .hom_cmp_data(24'h0), .hom_cmp_crd(hom_cmp_crd),
    .pclk(pclk), .presetn(presetn),
    .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr(12'h0), .apb_wdata(32'h0),
    .apb_rdata(), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'h0), .scan_out()
  );

  localparam int HOLD_CYCLES = 32;
  localparam int CHECK_FROM = 16;
  localparam int RUN_CYCLES = 800;

  int errors = 0;

  task automatic check(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (errors < 20) $display("FAIL %s is unknown in cycle %0d", name, cycle);
      errors++;
    end
  endtask

  // Both resets are asserted from the start with the clocks running; the
  // outputs are judged from the middle of reset on, through its release and
  // the directory clear that follows.
  initial begin
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == HOLD_CYCLES) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      if (cycle < CHECK_FROM) continue;
      check("ios_req_ready", ios_req_ready, cycle);
      check("ios_cmp_valid", ios_cmp_valid, cycle);
      check("snp_req_crd", snp_req_crd, cycle);
      check("snp_rsp_valid", snp_rsp_valid, cycle);
      check("hom_req_valid", hom_req_valid, cycle);
      check("hom_cmp_crd", hom_cmp_crd, cycle);
      check("apb_ready", apb_ready, cycle);
      check("apb_slverr", apb_slverr, cycle);
    end
    if (errors) begin
      $error("RESET FAIL: %0d unknown control outputs", errors);
    end else begin
      $display("RESET PASS: control outputs known from cycle %0d of reset to cycle %0d", CHECK_FROM, RUN_CYCLES);
    end
    $finish;
  end

endmodule
