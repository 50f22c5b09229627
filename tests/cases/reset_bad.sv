// a top with the ports of iodc whose request ready comes from a register
// that no reset reaches
module iodc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ios_req_valid,
  output logic        ios_req_ready,
  input  logic [71:0] ios_req_data,
  output logic        ios_cmp_valid,
  input  logic        ios_cmp_ready,
  output logic [23:0] ios_cmp_data,
  input  logic        snp_req_valid,
  input  logic [63:0] snp_req_data,
  output logic        snp_req_crd,
  output logic        snp_rsp_valid,
  output logic [23:0] snp_rsp_data,
  input  logic        snp_rsp_crd,
  output logic        hom_req_valid,
  output logic [71:0] hom_req_data,
  input  logic        hom_req_crd,
  input  logic        hom_cmp_valid,
  input  logic [23:0] hom_cmp_data,
  output logic        hom_cmp_crd,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic ready;

  always_ff @(posedge clk) begin
    ready <= ready ^ ios_req_valid;
  end

  assign ios_req_ready = ready;
  assign ios_cmp_valid = 1'b0;
  assign ios_cmp_data = '0;
  assign snp_req_crd = 1'b0;
  assign snp_rsp_valid = 1'b0;
  assign snp_rsp_data = '0;
  assign hom_req_valid = 1'b0;
  assign hom_req_data = '0;
  assign hom_cmp_crd = 1'b0;
  assign apb_rdata = '0;
  assign apb_ready = 1'b0;
  assign apb_slverr = 1'b0;
  assign scan_out = scan_in;

endmodule
