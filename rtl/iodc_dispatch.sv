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
  input  logic                        wq_older,
  output logic                        wq_pop,

  // table match of the general head
  output logic [ADDR_W-1:0]           c2_addr,
  output logic [STREAM_W-1:0]         c2_stream,
  input  logic                        c2_hit_main,
  input  logic                        c2_hit_wb,
  input  logic                        c2_hit_recall,
  input  logic [3:0]                  c2_recall_idx,
  input  logic                        c2_stream_retrying,

  // recall match of the writeback head
  output logic [ADDR_W-1:0]           wb_c2_addr,
  input  logic                        wb_hit_recall,
  input  logic [3:0]                  wb_recall_idx,

  // table claims
  input  logic                        claim_ok_req,
  input  logic                        claim_ok_wb,
  input  logic [IDX_W-1:0]            claim_index,
  input  logic [IDX_W-1:0]            wb_claim_index,
  output logic                        claim_valid,
  output req_t                        claim_req,
  output claim_outcome_e              claim_outcome,
  output logic                        claim_restart,
  output logic                        wb_claim_valid,
  output req_t                        wb_claim_req,
  output logic                        wb_claim_tracked,

  // parked operation whose line the snoop match port compares in this cycle
  input  logic                        park_check,
  input  logic [ADDR_W-1:0]           park_addr,
  input  logic [3:0]                  park_opcode,
  input  logic [STREAM_W-1:0]         park_stream,
  input  logic [IDX_W-1:0]            park_index,
  input  logic                        park_hit_wb,
  input  logic                        park_hit_recall,
  output logic                        park_go,
  output logic                        claim_park,

  // banks
  input  logic [NUM_BANKS-1:0]        bank_space,
  input  c5_event_t [NUM_BANKS-1:0]   c5_event,
  output logic [NUM_BANKS-1:0]        bank_op_valid,
  output bank_op_t                    bank_op,
  output logic [NUM_BANKS-1:0]        wb_op_valid,
  output bank_op_t                    wb_op,

  output logic                        err_opcode
);

  logic                   tracked;
  logic [1:0]             bank;
  logic                   reserved_opcode;
  logic                   marker;
  logic                   c5_victim_hit;
  logic [NUM_BANKS-1:0]   c5_recall_new;
  logic [ADDR_W-1:2]      c5_recall_line [NUM_BANKS];
  logic [1:0]             c5_victim_recall;
  logic                   line_busy;
  logic                   recall_hit;
  logic [1:0]             recall_index;
  logic                   bank_taken;
  logic                   room;

  logic                   wb_tracked;
  logic [1:0]             wb_bank;
  logic                   wb_c5_hit;
  logic [1:0]             wb_c5_recall;
  logic                   wb_recall;
  logic [1:0]             wb_recall_index;
  logic                   wb_room;
  logic                   wb_direct;

  logic [1:0]             park_bank;
  logic                   park_c5_hit;
  logic                   direct;

  logic                   err_opcode_q;
  logic                   err_gclk;

  // A writeback or release and a general request can be dispatched in the same cycle. A general
  // request whose bank queue is full, or taken in this cycle by the lane beside it, is claimed and
  // parked in its entry instead of waiting at the head of the general queue, and the table injects
  // it later through the writeback lane, so that no bank queue holds the general queue back. A
  // general request still waits while a writeback that reached the port before it is queued, so it
  // always finds an older writeback of its line in the table.

  // writeback head
  assign wb_tracked = ((wq_req.addr[ADDR_W-1:30] & cfg_home_mask) == cfg_home_match);
  assign wb_bank = wq_req.addr[1:0];
  assign wb_c2_addr = wq_req.addr;

  // general head
  assign tracked = ((gq_req.addr[ADDR_W-1:30] & cfg_home_mask) == cfg_home_match);
  assign bank = gq_req.addr[1:0];
  assign reserved_opcode = gq_req.opcode > OP_WRPOSTED;
  assign marker = gq_req.attr[0];
  assign c2_addr = gq_req.addr;
  assign c2_stream = gq_req.stream;

  // A recall made in C5 in this cycle reaches the table only in the next one, so its line is compared here. A
  // bank's recall in C5 is for the victim of an allocation or for the line of a snoop, never both, and every line
  // of bank b has b in its two low bits.
  always_comb begin
    c5_victim_hit = 1'b0;
    c5_victim_recall = '0;
    wb_c5_hit = 1'b0;
    wb_c5_recall = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      c5_recall_new[b] = ((c5_event[b].kind == EV_REQ_ALLOC) & c5_event[b].victim_valid) |
                         (c5_event[b].kind == EV_SNP_RECALL);
      c5_recall_line[b] = (c5_event[b].kind == EV_SNP_RECALL) ? c5_event[b].line[ADDR_W-1:2] :
                                                                 c5_event[b].victim[ADDR_W-1:2];
      if (c5_recall_new[b] & (gq_req.addr[1:0] == 2'(b)) & (c5_recall_line[b] == gq_req.addr[ADDR_W-1:2])) begin
        c5_victim_hit = 1'b1;
        c5_victim_recall = c5_event[b].recall;
      end
      if (c5_recall_new[b] & (wq_req.addr[1:0] == 2'(b)) & (c5_recall_line[b] == wq_req.addr[ADDR_W-1:2])) begin
        wb_c5_hit = 1'b1;
        wb_c5_recall = c5_event[b].recall;
      end
    end
  end

  // parked request; the match port saw the recall entries as of the last cycle, so a recall made in
  // C5 now is compared here, as for the queue heads
  assign park_bank = park_addr[1:0];
  assign park_c5_hit = c5_recall_new[park_bank] & (c5_recall_line[park_bank] == park_addr[ADDR_W-1:2]);
  assign park_go = park_check & bank_space[park_bank];

  // writebacks and releases are never retried
  assign wb_recall = wb_hit_recall | wb_c5_hit;
  assign wb_recall_index = wb_hit_recall ? wb_recall_idx[1:0] : wb_c5_recall;

  // a parked request takes the writeback lane first
  assign wb_direct = bank_space[wb_bank] & ~park_go;
  assign wb_room = claim_ok_wb & (~wb_tracked | wb_direct);
  assign wb_claim_valid = wq_valid & wb_room;
  assign wb_claim_req = wq_req;
  assign wb_claim_tracked = wb_tracked;
  assign wq_pop = wb_claim_valid;

  always_comb begin
    wb_op_valid = '0;
    if (park_go) begin
      wb_op_valid[park_bank] = 1'b1;
    end else begin
      wb_op_valid[wb_bank] = wb_claim_valid & wb_tracked & wb_direct;
    end
  end

  // a parked request retries if its line was recalled or written back since its claim, as a queued one
  // does when its watcher sees the recall
  always_comb begin
    if (park_go) begin
      wb_op.addr = park_addr;
      wb_op.opcode = park_opcode;
      wb_op.stream = park_stream;
      wb_op.entry = park_index;
      wb_op.recall = '0;
      wb_op.retry = park_hit_recall | park_c5_hit | park_hit_wb;
      wb_op.kind = BOP_LOOKUP;
    end else begin
      wb_op.addr = wq_req.addr;
      wb_op.opcode = wq_req.opcode;
      wb_op.stream = wq_req.stream;
      wb_op.entry = wb_claim_index;
      wb_op.recall = wb_recall_index;
      wb_op.retry = 1'b0;
      wb_op.kind = wb_recall ? BOP_WB_RECALL : BOP_WB_VOL;
    end
  end

  // general request; every one takes an entry, whatever its outcome, so that it completes in stream order
  assign recall_hit = c2_hit_recall | c5_victim_hit;
  assign recall_index = c2_hit_recall ? c2_recall_idx[1:0] : c5_victim_recall;
  assign line_busy = c2_hit_main | c2_hit_wb | recall_hit;

  always_comb begin
    if (reserved_opcode | gq_parity_err) begin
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

  // a request for a bank queue that is full or taken by the second lane is parked
  assign bank_taken = park_go ? (park_bank == bank) : (wb_claim_valid & wb_tracked & wb_direct & (wb_bank == bank));
  assign direct = bank_space[bank] & ~bank_taken;
  assign room = claim_ok_req & ~wq_older;
  assign claim_valid = gq_valid & room;
  assign claim_req = gq_req;
  assign claim_restart = marker & c2_stream_retrying & ~reserved_opcode & ~gq_parity_err;
  assign claim_park = (claim_outcome == CL_BANK) & ~direct;
  assign gq_pop = claim_valid;

  always_comb begin
    bank_op_valid = '0;
    bank_op_valid[bank] = claim_valid & (claim_outcome == CL_BANK) & direct;
  end

  always_comb begin
    bank_op.addr = gq_req.addr;
    bank_op.opcode = gq_req.opcode;
    bank_op.stream = gq_req.stream;
    bank_op.entry = claim_index;
    bank_op.recall = recall_index;
    bank_op.retry = 1'b0;
    bank_op.kind = BOP_LOOKUP;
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
    end else if (reset_seen) begin
      if (gq_valid && c2_hit_recall) begin
        assert (c2_recall_idx[3:2] == bank);
      end
      if (wq_valid && wb_hit_recall) begin
        assert (wb_recall_idx[3:2] == wb_bank);
      end
      if (claim_valid && wb_claim_valid) begin
        assert (claim_index != wb_claim_index);
      end
      assert ((bank_op_valid & wb_op_valid) == '0);
    end
  end
`endif

endmodule
