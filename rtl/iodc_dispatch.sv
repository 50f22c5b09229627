module iodc_dispatch
  import iodc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [9:0]                  cfg_home_mask,
  input  logic [9:0]                  cfg_home_match,

  // queue heads
  input  logic                        gq_valid,
  input  req_t                        gq_req,
  input  logic                        gq_parity_err,
  output logic                        gq_pop,
  input  logic                        wq_valid,
  input  req_t                        wq_req,
  output logic                        wq_pop,

  // table match
  output logic [ADDR_W-1:0]           c2_addr,
  output logic [STREAM_W-1:0]         c2_stream,
  input  logic                        c2_hit_main,
  input  logic                        c2_hit_wb,
  input  logic                        c2_hit_recall,
  input  logic [3:0]                  c2_recall_idx,
  input  logic                        c2_stream_retrying,

  // table claim
  input  logic                        claim_ok_req,
  input  logic                        claim_ok_wb,
  input  logic [IDX_W-1:0]            claim_index,
  output logic                        claim_valid,
  output req_t                        claim_req,
  output logic                        claim_is_wb,
  output logic                        claim_tracked,
  output claim_outcome_e              claim_outcome,
  output logic                        claim_restart,

  // banks
  input  logic [NUM_BANKS-1:0]        bank_space,
  input  c5_event_t [NUM_BANKS-1:0]   c5_event,
  output logic [NUM_BANKS-1:0]        bank_op_valid,
  output bank_op_t                    bank_op,

  output logic                        err_opcode
);

  logic                   take_wb;
  logic                   head_valid;
  req_t                   head;
  logic [1:0]             bank;
  logic                   tracked;
  logic                   reserved_opcode;
  logic                   marker;
  logic                   c5_victim_hit;
  logic [1:0]             c5_victim_recall;
  logic                   line_busy;
  logic                   recall_hit;
  logic [1:0]             recall_index;
  logic                   room;
  logic                   err_opcode_q;
  logic                   err_gclk;

  // writebacks and releases go first
  assign take_wb = wq_valid;
  assign head_valid = wq_valid | gq_valid;
  assign head = take_wb ? wq_req : gq_req;
  assign bank = head.addr[1:0];
  assign tracked = ((head.addr[ADDR_W-1:30] & cfg_home_mask) == cfg_home_match);
  assign reserved_opcode = ~take_wb & (head.opcode > OP_WRPOSTED);
  assign marker = head.attr[0];

  assign c2_addr = head.addr;
  assign c2_stream = head.stream;

  // a recall made in C5 in this cycle reaches the table only in the next one, so its line is compared here
  always_comb begin
    c5_victim_hit = 1'b0;
    c5_victim_recall = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if ((c5_event[b].kind == EV_REQ_ALLOC) & c5_event[b].victim_valid & (c5_event[b].victim == head.addr)) begin
        c5_victim_hit = 1'b1;
        c5_victim_recall = c5_event[b].recall;
      end
      if ((c5_event[b].kind == EV_SNP_RECALL) & (c5_event[b].line == head.addr)) begin
        c5_victim_hit = 1'b1;
        c5_victim_recall = c5_event[b].recall;
      end
    end
  end

  assign recall_hit = c2_hit_recall | c5_victim_hit;
  assign recall_index = c2_hit_recall ? c2_recall_idx[1:0] : c5_victim_recall;
  assign line_busy = c2_hit_main | c2_hit_wb | recall_hit;

  // every general request takes an entry, whatever its outcome, so that it completes in stream order
  always_comb begin
    if (take_wb) begin
      claim_outcome = tracked ? CL_BANK : CL_HOME;
    end else if (reserved_opcode | gq_parity_err) begin
      claim_outcome = CL_ERROR;
    end else if (c2_stream_retrying & ~marker) begin
      claim_outcome = CL_RETRY;
    end else if (~tracked) begin
      claim_outcome = CL_HOME;
    end else if (line_busy) begin
      claim_outcome = CL_RETRY;
    end else begin
      claim_outcome = CL_BANK;
    end
  end

  // the bank queue is asked for room whenever the line is tracked, so that the claim does not wait for the match
  assign room = (take_wb ? claim_ok_wb : claim_ok_req) & (~tracked | bank_space[bank]);
  assign claim_valid = head_valid & room;
  assign claim_req = head;
  assign claim_is_wb = take_wb;
  assign claim_tracked = tracked;
  assign claim_restart = ~take_wb & marker & c2_stream_retrying & ~reserved_opcode & ~gq_parity_err;

  assign wq_pop = claim_valid & take_wb;
  assign gq_pop = claim_valid & ~take_wb;

  always_comb begin
    bank_op_valid = '0;
    bank_op_valid[bank] = claim_valid & (claim_outcome == CL_BANK);
  end

  always_comb begin
    bank_op.addr = head.addr;
    bank_op.opcode = head.opcode;
    bank_op.stream = head.stream;
    bank_op.entry = claim_index;
    bank_op.recall = recall_index;
    if (~take_wb) begin
      bank_op.kind = BOP_LOOKUP;
    end else if (recall_hit) begin
      bank_op.kind = BOP_WB_RECALL;
    end else begin
      bank_op.kind = BOP_WB_VOL;
    end
  end

  // reserved opcode flag
  iodc_clock_gate u_err_gate (
    .clk         (clk),
    .enable      (rst | err_opcode_q | gq_pop),
    .test_enable (scan_en),
    .gclk        (err_gclk)
  );

  always_ff @(posedge err_gclk) begin
    if (rst) begin
      err_opcode_q <= 1'b0;
    end else begin
      err_opcode_q <= gq_pop & reserved_opcode;
    end
  end

  assign err_opcode = err_opcode_q;

`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && head_valid && c2_hit_recall) begin
      assert (c2_recall_idx[3:2] == bank);
    end
  end
`endif

endmodule
