module iodc_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);
  import iodc_tb_pkg::*;

  int unsigned accesses = 0;
  int unsigned last_wait = 0;
  int unsigned wait_limit = 4000;

  initial begin
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
  end

  // one transfer; aborted when presetn falls while it runs
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit aborted);
    int unsigned waited;
    rdata = '0;
    slverr = 0;
    aborted = 0;
    waited = 0;
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : 32'(random32());
    @(negedge pclk);
    apb_enable = 1;
    forever begin
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_ready) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        check(0, $sformatf("APB access to %h never ended", addr));
        aborted = 1;
        break;
      end
      @(negedge pclk);
    end
    last_wait = waited;
    if (!aborted) begin
      @(negedge pclk);
      checks++;
    end
    apb_sel = 0;
    apb_enable = 0;
    accesses++;
  endtask

endmodule
