module iodc_rf_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr
);

  logic        rf_wen;
  logic [5:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_wmask;
  logic        rf_ren;
  logic [5:0]  rf_raddr;

  // the test writes every column
  assign rf_wen = bist_sel ? bist_wen : wen;
  assign rf_waddr = bist_sel ? bist_waddr : waddr;
  assign rf_wdata = bist_sel ? bist_wdata : wdata;
  assign rf_wmask = wmask | {64{bist_sel}};
  assign rf_ren = bist_sel ? bist_ren : ren;
  assign rf_raddr = bist_sel ? bist_raddr : raddr;

  fakeregfile_64x64 u_rf (
    .wclk      (clk),
    .wen_in    (rf_wen),
    .waddr_in  (rf_waddr),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask),
    .rclk      (clk),
    .ren_in    (rf_ren),
    .raddr_in  (rf_raddr),
    .rdata_out (rdata)
  );

endmodule
