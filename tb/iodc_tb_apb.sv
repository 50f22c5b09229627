module iodc_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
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
  int unsigned rising_edges = 0;
  int unsigned ended_edge = 0;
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
        ended_edge = rising_edges;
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

  // apb_rdata once a presetn reset has acted: 0, then the read data of the last completed read, or 0 after a
  // write or an error. It has no meaning while apb_slverr is high, so that cycle is not judged. presetn is
  // caught asynchronously, so a pulse between two pclk edges counts too. The bridge is in reset from the first
  // pclk edge after presetn falls, so its registers take their reset values at the edge after that; in test
  // mode presetn drives the bridge reset directly, and they take them at an edge that sees it low.
  bit reset_edge = 0;
  bit reset_seen = 0;
  bit reset_caught = 0;
  bit access_phase = 0;
  bit rdata_known = 0;
  logic [31:0] rdata_held = '0;

  // set by the top from a clk reset until the block is ready again; an access that the bridge ends with
  // apb_slverr because of that reset leaves apb_rdata unchanged
  bit clk_reset_window = 0;

  always @(negedge presetn)
    reset_caught = 1;

  always @(posedge pclk) begin
    rising_edges++;
    reset_edge = test_mode ? !presetn : reset_seen;
    reset_seen = !presetn || reset_caught;
    reset_caught = 0;
    access_phase = apb_sel && apb_enable;
  end

  always @(negedge pclk) begin
    if (reset_edge) begin
      rdata_known = 1;
      rdata_held = '0;
    end
    if (rdata_known) begin
      if (access_phase && apb_ready === 1) begin
        if (apb_slverr === 1) begin
          if (!clk_reset_window)
            rdata_held = '0;
        end else if (apb_write) begin
          check(apb_rdata === 32'd0, $sformatf("APB write to %h completes with apb_rdata %h", apb_addr, apb_rdata));
          rdata_held = '0;
        end else begin
          check(!$isunknown(apb_rdata), $sformatf("APB read of %h completes with apb_rdata %h", apb_addr, apb_rdata));
          rdata_held = apb_rdata;
        end
      end else begin
        check(apb_rdata === rdata_held, $sformatf("apb_rdata %h between accesses, expected %h", apb_rdata, rdata_held));
      end
    end
  end

endmodule
