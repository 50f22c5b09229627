module iodc_txn_recall
  import iodc_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  alloc,
  input  logic [ADDR_W-1:0]     alloc_addr,
  input  logic [1:0]            alloc_way,
  input  logic [STREAM_W-1:0]   alloc_stream,
  input  logic                  alloc_waiter,
  input  logic                  wait_hit,
  input  logic [TAG_W-1:0]      snp_tag,
  input  logic                  wb_done,
  input  logic                  wb_release,
  input  logic                  beat_issue,
  input  logic                  rsp_issue,

  input  logic [ADDR_W-1:0]     c2_addr,
  input  logic [ADDR_W-1:0]     wb_addr,
  input  logic [ADDR_W-1:0]     snp_addr,

  output logic                  valid,
  output logic                  beat_eligible,
  output logic                  rsp_eligible,
  output logic                  c2_hit,
  output logic                  wb_hit,
  output logic                  snp_hit,
  output logic                  waiter,
  output logic [ADDR_W-1:0]     addr,
  output logic [1:0]            way,
  output logic [STREAM_W-1:0]   stream,
  output logic                  by_snoop,
  output logic [TAG_W-1:0]      waiter_tag,
  output logic [3:0]            rsp_type
);

  logic                 payload_gclk;
  logic                 state_gclk;
  logic                 state_we;

  logic [ADDR_W-1:2]    addr_q;
  logic [1:0]           way_q;
  logic [STREAM_W-1:0]  stream_q;
  logic                 by_snoop_q;

  logic                 valid_q;
  logic                 beat_sent_q;
  logic                 waiter_q;
  logic [TAG_W-1:0]     tag_q;
  logic                 rsp_pending_q;
  logic                 release_q;

  logic                 valid_d;
  logic                 beat_sent_d;
  logic                 waiter_d;
  logic [TAG_W-1:0]     tag_d;
  logic                 rsp_pending_d;
  logic                 release_d;

  logic                 visible;

  // victim location
  iodc_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (alloc | rst),
    .test_enable (scan_en),
    .gclk        (payload_gclk)
  );

  always_ff @(posedge payload_gclk) begin
    addr_q <= alloc_addr[ADDR_W-1:2];
    way_q <= alloc_way;
    stream_q <= alloc_stream;
    by_snoop_q <= alloc_waiter;
  end

  // once the writeback has arrived only the waiting response is left, so the line no longer matches
  assign visible = valid_q & ~rsp_pending_q;
  // the entry serves one bank, whose number every line of the bank has in its two low bits
  assign c2_hit = visible & (c2_addr[1:0] == BANK) & (addr_q == c2_addr[ADDR_W-1:2]);
  assign wb_hit = visible & (wb_addr[1:0] == BANK) & (addr_q == wb_addr[ADDR_W-1:2]);
  assign snp_hit = visible & (snp_addr[1:0] == BANK) & (addr_q == snp_addr[ADDR_W-1:2]);
  assign beat_eligible = visible & ~beat_sent_q;
  assign rsp_eligible = valid_q & rsp_pending_q;

  assign state_we = rst | alloc | wait_hit | wb_done | beat_issue | rsp_issue;

  always_comb begin
    valid_d = valid_q;
    beat_sent_d = beat_sent_q;
    waiter_d = waiter_q;
    tag_d = tag_q;
    rsp_pending_d = rsp_pending_q;
    release_d = release_q;

    if (alloc) begin
      valid_d = 1'b1;
      beat_sent_d = 1'b0;
      waiter_d = alloc_waiter;
      tag_d = snp_tag;
      rsp_pending_d = 1'b0;
      release_d = 1'b0;
    end else begin
      if (wait_hit) begin
        waiter_d = 1'b1;
        tag_d = snp_tag;
      end

      if (beat_issue) begin
        beat_sent_d = 1'b1;
      end

      // the writeback or release ends the recall; a waiting snoop is answered first
      if (wb_done) begin
        if (waiter_q) begin
          rsp_pending_d = 1'b1;
          release_d = wb_release;
        end else begin
          valid_d = 1'b0;
        end
      end

      if (rsp_issue) begin
        valid_d = 1'b0;
      end
    end
  end

  iodc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_we),
    .test_enable (scan_en),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (rst) begin
      valid_q <= 1'b0;
      beat_sent_q <= 1'b0;
      waiter_q <= 1'b0;
      tag_q <= '0;
      rsp_pending_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      valid_q <= valid_d;
      beat_sent_q <= beat_sent_d;
      waiter_q <= waiter_d;
      tag_q <= tag_d;
      rsp_pending_q <= rsp_pending_d;
      release_q <= release_d;
    end
  end

  assign valid = valid_q;
  assign waiter = waiter_q;
  assign addr = {addr_q, BANK};
  assign way = way_q;
  assign stream = stream_q;
  assign by_snoop = by_snoop_q;
  assign waiter_tag = tag_q;
  assign rsp_type = release_q ? RSP_I_REL : RSP_I_WB;

endmodule
