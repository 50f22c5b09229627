module iodc_txn_table
  import iodc_pkg::*;
#(
  parameter int TABLE_DEPTH = 48
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [12:0]                         cfg_source_id,

  // inbound match at C2
  input  logic [ADDR_W-1:0]                   c2_addr,
  input  logic [STREAM_W-1:0]                 c2_stream,
  output logic                                c2_hit_main,
  output logic                                c2_hit_wb,
  output logic                                c2_hit_recall,
  output logic [3:0]                          c2_recall_idx,
  output logic                                c2_stream_retrying,
  input  logic [ADDR_W-1:0]                   wb_c2_addr,
  output logic                                wb_hit_recall,
  output logic [3:0]                          wb_recall_idx,

  // claims at C2, a general request and a writeback or release
  output logic                                claim_ok_req,
  output logic                                claim_ok_wb,
  output logic [IDX_W-1:0]                    claim_index,
  output logic [IDX_W-1:0]                    wb_claim_index,
  input  logic                                claim_valid,
  input  req_t                                claim_req,
  input  claim_outcome_e                      claim_outcome,
  input  logic                                claim_restart,
  input  logic                                wb_claim_valid,
  input  req_t                                wb_claim_req,
  input  logic                                wb_claim_tracked,
  input  logic                                claim_park,

  // parked requests, checked on the snoop match port and injected through dispatch
  input  logic [NUM_BANKS-1:0]                bank_space,
  input  logic                                s1_free,
  output logic                                park_borrow,
  output logic                                park_check,
  output logic [ADDR_W-1:0]                   park_addr,
  output logic [3:0]                          park_opcode,
  output logic [STREAM_W-1:0]                 park_stream,
  output logic [IDX_W-1:0]                    park_index,
  output logic                                park_hit_wb,
  output logic                                park_hit_recall,
  input  logic                                park_go,

  // snoop match at S1
  input  logic                                snp_s1_valid,
  input  logic [3:0][ADDR_W-1:0]              snp_s1_addr,
  output snp_match_t                          snp_s1_match,

  // pinned ways at C4
  input  logic [NUM_BANKS-1:0]                pin_valid,
  input  logic [NUM_BANKS-1:0][SET_W-1:0]     pin_set,
  output logic [NUM_BANKS-1:0][NUM_WAYS-1:0]  pin_mask,
  output logic [NUM_RECALLS-1:0]              recall_free,

  // bank results at C5
  input  c5_event_t [NUM_BANKS-1:0]           c5_event,

  // home requests and completions
  output logic                                hreq_valid,
  output req_t                                hreq,
  input  logic                                hreq_ready,
  input  logic                                hcmp_valid,
  input  logic [3:0]                          hcmp_type,
  input  logic [TAG_W-1:0]                    hcmp_tag,

  // completions to the I/O stack
  output logic                                cmp_valid,
  output logic [23:0]                         cmp_data,
  input  logic                                cmp_ready,

  // snoop responses sent on behalf of waiting snoops
  output logic                                drsp_valid,
  output logic [3:0]                          drsp_type,
  output logic [TAG_W-1:0]                    drsp_tag,
  input  logic                                drsp_ready,

  // status
  output logic                                table_empty,
  output logic                                err_home_cmp,
  output logic [2:0]                          evt_retry,
  output logic [2:0]                          evt_completion,
  output logic [2:0]                          evt_home_request,
  output logic [2:0]                          evt_eviction,
  output logic [2:0]                          evt_snoop_recall
);

  localparam int N_MAIN = main_entries(TABLE_DEPTH);
  localparam int NUM_STREAMS = 1 << STREAM_W;
  localparam int INDEX_W = $clog2(N_MAIN);
  localparam int COUNT_W = INDEX_W + 1;
  localparam int SOURCE_W = TAG_W - 1 - INDEX_W;

  // per-entry signals
  logic [N_MAIN-1:0]                          entry_valid;
  logic [N_MAIN-1:0]                          entry_parked;
  logic [N_MAIN-1:0]                          park_issue;
  req_t                                       entry_req [N_MAIN];
  logic [N_MAIN-1:0]                          entry_generation;
  logic [N_MAIN-1:0]                          entry_retry;
  logic [N_MAIN-1:0]                          entry_granted;
  logic [N_MAIN-1:0]                          entry_error;
  logic [N_MAIN-1:0]                          entry_held;
  logic [1:0]                                 entry_way [N_MAIN];
  logic [N_MAIN-1:0]                          entry_lock;
  logic [N_MAIN-1:0]                          cmp_eligible;
  logic [N_MAIN-1:0]                          cmp_soon;
  logic [N_MAIN-1:0]                          home_eligible;
  logic [N_MAIN-1:0]                          hcmp_apply;
  logic [N_MAIN-1:0]                          wb_free;
  logic [N_MAIN-1:0]                          c2_main;
  logic [N_MAIN-1:0]                          c2_wb;
  logic [N_MAIN-1:0]                          snp_general;
  logic [N_MAIN-1:0]                          snp_lock;
  logic [N_MAIN-1:0]                          snp_own_wait;
  logic [N_MAIN-1:0]                          snp_held_new;
  logic [N_MAIN-1:0]                          snp_held_old;
  logic [N_MAIN-1:0]                          snp_wb;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]         pin_hit [N_MAIN];

  logic [N_MAIN-1:0]                          claim_hit;
  logic [N_MAIN-1:0]                          wb_claim_hit;
  logic [N_MAIN-1:0]                          event_dir_hit;
  logic [N_MAIN-1:0]                          event_read_miss;
  logic [N_MAIN-1:0]                          event_alloc;
  logic [N_MAIN-1:0]                          event_retry;
  logic [N_MAIN-1:0]                          event_wb_done;
  logic [N_MAIN-1:0]                          event_drop_new;
  logic [N_MAIN-1:0]                          event_snoop_recall;
  logic [1:0]                                 event_way [N_MAIN];
  logic [N_MAIN-1:0]                          unlock_hit;
  logic [N_MAIN-1:0]                          hcmp_hit;
  logic [N_MAIN-1:0]                          cmp_issue;
  logic [N_MAIN-1:0]                          home_issue;

  // per-recall signals
  logic [NUM_RECALLS-1:0]                     rec_valid;
  logic [NUM_RECALLS-1:0]                     rec_beat_eligible;
  logic [NUM_RECALLS-1:0]                     rec_rsp_eligible;
  logic [NUM_RECALLS-1:0]                     rec_c2_hit;
  logic [NUM_RECALLS-1:0]                     rec_wb_hit;
  logic [NUM_RECALLS-1:0]                     rec_snp_hit;
  logic [NUM_RECALLS-1:0]                     rec_waiter;
  logic [ADDR_W-1:0]                          rec_addr [NUM_RECALLS];
  logic [1:0]                                 rec_way [NUM_RECALLS];
  logic [STREAM_W-1:0]                        rec_stream [NUM_RECALLS];
  logic [NUM_RECALLS-1:0]                     rec_by_snoop;
  logic [TAG_W-1:0]                           rec_tag [NUM_RECALLS];
  logic [3:0]                                 rec_rsp_type [NUM_RECALLS];
  logic [NUM_RECALLS-1:0]                     rec_alloc;
  logic [NUM_RECALLS-1:0]                     rec_beat_issue;
  logic [NUM_RECALLS-1:0]                     rec_rsp_issue;

  // bank events
  logic [NUM_BANKS-1:0]                       act_dir_hit;
  logic [NUM_BANKS-1:0]                       act_read_miss;
  logic [NUM_BANKS-1:0]                       act_alloc;
  logic [NUM_BANKS-1:0]                       act_retry;
  logic [NUM_BANKS-1:0]                       act_wb_done;
  logic [NUM_BANKS-1:0]                       act_drop_new;
  logic [NUM_BANKS-1:0]                       act_snoop_recall;
  logic [NUM_BANKS-1:0]                       ev_cascade;
  logic [N_MAIN-1:0]                          ev_target [NUM_BANKS];
  logic [NUM_BANKS-1:0]                       src_retry;
  logic [STREAM_W-1:0]                        src_stream [NUM_BANKS];
  logic [NUM_BANKS-1:0]                       src_fire;
  logic [NUM_BANKS-1:0]                       src_fire_q;
  logic [STREAM_W-1:0]                        src_stream_q [NUM_BANKS];
  logic                                       src_restart_q;
  logic [STREAM_W-1:0]                        src_restart_stream_q;
  logic                                       src_restart_late_q;
  logic [STREAM_W-1:0]                        src_restart_late_stream_q;
  logic                                       cascade_we;
  logic                                       cascade_gclk;

  // claim and stream order
  logic                                       general_claim;
  logic [INDEX_W-1:0]                         tail_idx_q [NUM_STREAMS];
  logic [NUM_STREAMS-1:0]                     tail_valid_q;
  logic [NUM_STREAMS-1:0]                     tail_issuing;
  logic [INDEX_W-1:0]                         claim_prev;
  logic                                       claim_prev_valid;
  logic                                       restart_claim;
  logic                                       restart_mark_q;
  logic [STREAM_W-1:0]                        restart_stream_q;
  logic                                       restart_gclk;
  logic [NUM_STREAMS-1:0]                     stream_claim;
  logic [NUM_STREAMS-1:0]                     source_set;
  logic [NUM_STREAMS-1:0]                     retrying_q;
  logic [NUM_STREAMS-1:0]                     retrying_d;
  logic                                       retrying_we;
  logic                                       retrying_gclk;

  // free entries
  logic [COUNT_W-1:0]                         free_count_q;
  logic [COUNT_W-1:0]                         free_count_d;
  logic [INDEX_W-1:0]                         claim_index_q;
  logic [INDEX_W-1:0]                         claim_index_d;
  logic [INDEX_W-1:0]                         wb_index_q;
  logic [INDEX_W-1:0]                         wb_index_d;
  logic                                       claim_ok_req_q;
  logic                                       claim_ok_wb_q;
  logic [N_MAIN-1:0]                          free_now;
  logic [N_MAIN-1:0]                          free_after;
  logic [N_MAIN-1:0]                          free_reversed;
  logic [N_MAIN-1:0]                          free_low_prefix;
  logic [N_MAIN-1:0]                          free_high_prefix;
  logic [N_MAIN-1:0]                          free_lowest;
  logic [N_MAIN-1:0]                          free_highest;
  logic                                       any_wb_free;
  logic                                       free_we;
  logic                                       free_gclk;

  // home completion
  logic                                       hcmp_source_ok;
  logic                                       hcmp_generation;
  logic [INDEX_W-1:0]                      hcmp_index;

  // parked requests
  logic                                       ppick_valid_q;
  logic [N_MAIN-1:0]                          ppick_q;
  logic [INDEX_W-1:0]                         ppick_index_q;
  logic                                       park_check_q;
  logic                                       ppick_free;
  logic                                       ppick_we;
  logic                                       ppick_gclk;
  logic [N_MAIN-1:0]                          park_request;
  logic [N_MAIN-1:0]                          park_grant;
  logic                                       park_any;
  logic [INDEX_W-1:0]                         park_grant_index;

  // completion picker
  logic                                       cpick_valid_q;
  logic                                       cpick_recall_q;
  logic [N_MAIN-1:0]                          cpick_main_q;
  logic [NUM_RECALLS-1:0]                     cpick_rec_q;
  logic [INDEX_W-1:0]                         cpick_index_q;
  logic                                       cpick_load;
  logic                                       cpick_we;
  logic                                       cpick_gclk;
  logic [N_MAIN-1:0]                          main_request;
  logic                                       soon_any;
  logic [N_MAIN-1:0]                          main_grant;
  logic                                       main_any;
  logic [NUM_RECALLS-1:0]                     rec_request;
  logic [NUM_RECALLS-1:0]                     rec_prefix;
  logic [NUM_RECALLS-1:0]                     rec_grant;
  logic                                       rec_any;
  logic [INDEX_W-1:0]                         main_grant_index;
  logic                                       sel_lock;
  logic                                       sel_rec_ok;
  logic                                       cmp_fire;
  logic                                       issue_valid;
  logic [TAG_W-1:0]                           issue_tag;
  logic [STREAM_W-1:0]                        issue_stream;
  logic                                       issue_retry;
  logic                                       issue_granted;
  logic                                       issue_error;
  logic                                       issue_held;
  logic                                       issue_posted;
  logic                                       issue_snapshot;
  logic [1:0]                                 issue_way;
  logic [3:0]                                 issue_type;
  logic [ADDR_W-1:0]                          beat_addr;
  logic [1:0]                                 beat_way;
  logic [STREAM_W-1:0]                        beat_stream;
  logic                                       beat_by_snoop;
  logic                                       beat_fire;

  // home picker
  logic                                       hpick_valid_q;
  logic [N_MAIN-1:0]                          hpick_q;
  logic [INDEX_W-1:0]                      hpick_index_q;
  logic                                       hpick_load;
  logic                                       hpick_we;
  logic                                       hpick_gclk;
  logic [N_MAIN-1:0]                          home_request;
  logic [N_MAIN-1:0]                          home_soon;
  logic                                       home_soon_any;
  logic [INDEX_W-1:0]                      home_soon_index;
  logic [N_MAIN-1:0]                          home_grant;
  logic                                       home_any;
  logic [INDEX_W-1:0]                      home_grant_index;
  logic                                       hreq_fire;
  logic [3:0]                                 hreq_opcode;
  logic                                       hreq_generation;

  // deferred responses
  logic [NUM_RECALLS-1:0]                     rsp_prefix;
  logic [NUM_RECALLS-1:0]                     rsp_grant;

  // status
  logic                                       table_empty_q;
  logic                                       err_home_cmp_q;
  logic [2:0]                                 evt_retry_q;
  logic [2:0]                                 evt_completion_q;
  logic [2:0]                                 evt_home_request_q;
  logic [2:0]                                 evt_eviction_q;
  logic [2:0]                                 evt_snoop_recall_q;
  logic                                       table_empty_d;
  logic                                       err_home_cmp_d;
  logic [2:0]                                 evt_eviction_d;
  logic [2:0]                                 evt_snoop_recall_d;
  logic                                       status_we;
  logic                                       status_gclk;

  // each bank's result is decoded once, then routed to the entry it names
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      act_dir_hit[b] = (c5_event[b].kind == EV_REQ_HIT);
      act_read_miss[b] = (c5_event[b].kind == EV_REQ_MISS_READ);
      act_alloc[b] = (c5_event[b].kind == EV_REQ_ALLOC);
      act_retry[b] = (c5_event[b].kind == EV_REQ_RETRY);
      act_wb_done[b] = (c5_event[b].kind == EV_WB_DONE);
      act_drop_new[b] = (c5_event[b].kind == EV_SNP_DROP_NEW) & c5_event[b].entry_valid;
      act_snoop_recall[b] = (c5_event[b].kind == EV_SNP_RECALL) & c5_event[b].entry_valid;
      ev_cascade[b] = act_retry[b] | act_drop_new[b] | act_snoop_recall[b];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < N_MAIN; i++) begin
        ev_target[b][i] = (c5_event[b].entry == IDX_W'(i));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N_MAIN; i++) begin
      event_dir_hit[i] = 1'b0;
      event_read_miss[i] = 1'b0;
      event_alloc[i] = 1'b0;
      event_retry[i] = 1'b0;
      event_wb_done[i] = 1'b0;
      event_drop_new[i] = 1'b0;
      event_snoop_recall[i] = 1'b0;
      event_way[i] = 2'd0;
      unlock_hit[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        event_dir_hit[i] = event_dir_hit[i] | (ev_target[b][i] & act_dir_hit[b]);
        event_read_miss[i] = event_read_miss[i] | (ev_target[b][i] & act_read_miss[b]);
        event_alloc[i] = event_alloc[i] | (ev_target[b][i] & act_alloc[b]);
        event_retry[i] = event_retry[i] | (ev_target[b][i] & act_retry[b]);
        event_wb_done[i] = event_wb_done[i] | (ev_target[b][i] & act_wb_done[b]);
        event_drop_new[i] = event_drop_new[i] | (ev_target[b][i] & act_drop_new[b]);
        event_snoop_recall[i] = event_snoop_recall[i] | (ev_target[b][i] & act_snoop_recall[b]);
        event_way[i] = event_way[i] | ({2{ev_target[b][i] & (act_dir_hit[b] | act_alloc[b])}} & c5_event[b].way);
        unlock_hit[i] = unlock_hit[i] | (c5_event[b].unlock & (c5_event[b].unlock_entry == IDX_W'(i)));
      end
    end
  end

  // a retried entry already bound to retry starts no new cascade
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      src_retry[b] = 1'b0;
      src_stream[b] = '0;
      for (int i = 0; i < N_MAIN; i++) begin
        src_retry[b] = src_retry[b] | (ev_target[b][i] & entry_retry[i]);
        src_stream[b] = src_stream[b] | ({STREAM_W{ev_target[b][i]}} & entry_req[i].stream);
      end
      src_fire[b] = ev_cascade[b] & ~src_retry[b];
    end
  end

  // claim
  assign general_claim = claim_valid;
  assign restart_claim = general_claim & claim_restart;

  // a restart marks every older entry of its stream for retry in the next cycle, off the claim path; those
  // entries all follow the stream's retried request and complete with a retry in any case, and the mark only
  // keeps a bank retry of one of them from retrying the stream again after the restart
  iodc_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (rst | claim_valid | restart_mark_q),
    .test_enable (scan_en),
    .gclk        (restart_gclk)
  );

  always_ff @(posedge restart_gclk) begin
    if (rst) begin
      restart_mark_q <= 1'b0;
      restart_stream_q <= '0;
    end else begin
      restart_mark_q <= restart_claim;
      restart_stream_q <= claim_req.stream;
    end
  end

  always_comb begin
    for (int i = 0; i < N_MAIN; i++) begin
      claim_hit[i] = claim_valid & (claim_index_q == INDEX_W'(i));
      wb_claim_hit[i] = wb_claim_valid & (wb_index_q == INDEX_W'(i));
    end
  end

  // the stream's last entry may complete in the cycle of the claim behind it; if it completes with a retry, the
  // stream is already retrying, so the claim needs no retry passed on
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      tail_issuing[s] = issue_valid & tail_valid_q[s] & (issue_stream == STREAM_W'(s)) & (tail_idx_q[s] == cpick_index_q);
    end
  end

  assign claim_prev = tail_idx_q[claim_req.stream];
  assign claim_prev_valid = tail_valid_q[claim_req.stream] & ~tail_issuing[claim_req.stream];

  // tail of each stream
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_tail
    logic tail_gclk;
    logic tail_claim;
    logic tail_clear;
    logic [INDEX_W-1:0] index_q;
    logic valid_q;

    assign tail_claim = general_claim & (claim_req.stream == STREAM_W'(s));
    assign tail_clear = tail_issuing[s];

    iodc_clock_gate u_gate (
      .clk         (clk),
      .enable      (tail_claim | tail_clear | rst),
      .test_enable (scan_en),
      .gclk        (tail_gclk)
    );

    always_ff @(posedge tail_gclk) begin
      if (rst) begin
        index_q <= '0;
        valid_q <= 1'b0;
      end else if (tail_claim) begin
        index_q <= claim_index_q;
        valid_q <= 1'b1;
      end else begin
        valid_q <= 1'b0;
      end
    end

    assign tail_idx_q[s] = index_q;
    assign tail_valid_q[s] = valid_q;
  end

  // a bank's retry reaches the stream state one cycle late, to keep the event path short; a claim in between is
  // linked behind the retried entry and takes the retry from it when that entry completes
  assign cascade_we = rst | (|src_fire) | (|src_fire_q);

  iodc_clock_gate u_cascade_gate (
    .clk         (clk),
    .enable      (cascade_we),
    .test_enable (scan_en),
    .gclk        (cascade_gclk)
  );

  always_ff @(posedge cascade_gclk) begin
    if (rst) begin
      src_fire_q <= '0;
      src_restart_q <= 1'b0;
      src_restart_stream_q <= '0;
      src_restart_late_q <= 1'b0;
      src_restart_late_stream_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        src_stream_q[b] <= '0;
      end
    end else begin
      src_fire_q <= src_fire;
      src_restart_q <= restart_claim;
      src_restart_stream_q <= claim_req.stream;
      src_restart_late_q <= restart_mark_q;
      src_restart_late_stream_q <= restart_stream_q;
      for (int b = 0; b < NUM_BANKS; b++) begin
        src_stream_q[b] <= src_stream[b];
      end
    end
  end

  // streams waiting for their restart marker; a bank source captured in the cycle of its stream's restart, or
  // in the next one before the restart's mark reaches the entries, is older than the restart and is dropped
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_claim[s] = general_claim & (claim_req.stream == STREAM_W'(s));
      source_set[s] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        source_set[s] = source_set[s] | (src_fire_q[b] & (src_stream_q[b] == STREAM_W'(s)));
      end
      source_set[s] = source_set[s] & ~(src_restart_q & (src_restart_stream_q == STREAM_W'(s)));
      source_set[s] = source_set[s] & ~(src_restart_late_q & (src_restart_late_stream_q == STREAM_W'(s)));
    end
  end

  // a restart clears the stream unless it is retried itself, and wins over a bank source, which is older
  always_comb begin
    retrying_d = retrying_q;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (stream_claim[s] & (claim_outcome == CL_RETRY)) begin
        retrying_d[s] = 1'b1;
      end else if (stream_claim[s] & claim_restart) begin
        retrying_d[s] = 1'b0;
      end else if (source_set[s]) begin
        retrying_d[s] = 1'b1;
      end
    end
  end

  assign retrying_we = rst | (|src_fire_q) | general_claim;

  iodc_clock_gate u_retrying_gate (
    .clk         (clk),
    .enable      (retrying_we),
    .test_enable (scan_en),
    .gclk        (retrying_gclk)
  );

  always_ff @(posedge retrying_gclk) begin
    if (rst) begin
      retrying_q <= '0;
    end else begin
      retrying_q <= retrying_d;
    end
  end

  assign c2_stream_retrying = retrying_q[c2_stream];

  // home completions
  assign hcmp_source_ok = hcmp_valid & (hcmp_tag[TAG_W-1:INDEX_W+1] == cfg_source_id[SOURCE_W-1:0]);
  assign hcmp_generation = hcmp_tag[INDEX_W];
  assign hcmp_index = hcmp_tag[INDEX_W-1:0];

  always_comb begin
    for (int i = 0; i < N_MAIN; i++) begin
      hcmp_hit[i] = hcmp_source_ok & (hcmp_index == INDEX_W'(i));
    end
  end

  // main entries
  for (genvar i = 0; i < N_MAIN; i++) begin : g_entry
    iodc_txn_entry #(
      .INDEX_W (INDEX_W),
      .GENERAL (i < N_MAIN - 2)
    ) u_entry (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .claim_hit        (claim_hit[i]),
      .claim_req        (claim_req),
      .claim_outcome    (claim_outcome),
      .wb_claim_hit     (wb_claim_hit[i]),
      .wb_claim_req     (wb_claim_req),
      .wb_claim_tracked (wb_claim_tracked),
      .claim_restart    (claim_restart),
      .claim_prev       (claim_prev),
      .claim_prev_valid (claim_prev_valid),
      .claim_park       (claim_park),
      .park_issue       (park_issue[i]),
      .mark_valid       (restart_mark_q),
      .mark_stream      (restart_stream_q),
      .event_dir_hit    (event_dir_hit[i]),
      .event_read_miss  (event_read_miss[i]),
      .event_alloc      (event_alloc[i]),
      .event_retry      (event_retry[i]),
      .event_wb_done    (event_wb_done[i]),
      .event_drop_new   (event_drop_new[i]),
      .event_snoop_recall (event_snoop_recall[i]),
      .event_way        (event_way[i]),
      .unlock_hit       (unlock_hit[i]),
      .hcmp_hit         (hcmp_hit[i]),
      .hcmp_generation  (hcmp_generation),
      .hcmp_type        (hcmp_type),
      .home_issue       (home_issue[i]),
      .cmp_issue        (cmp_issue[i]),
      .issue_valid      (issue_valid),
      .issue_index      (cpick_index_q),
      .issue_retry      (issue_retry),
      .c2_addr          (c2_addr),
      .snp_addr         (snp_s1_addr[i % 4]),
      .snp_valid        (snp_s1_valid),
      .pin_set          (pin_set),
      .valid            (entry_valid[i]),
      .parked           (entry_parked[i]),
      .req              (entry_req[i]),
      .generation       (entry_generation[i]),
      .retry            (entry_retry[i]),
      .granted          (entry_granted[i]),
      .error            (entry_error[i]),
      .held             (entry_held[i]),
      .way              (entry_way[i]),
      .lock             (entry_lock[i]),
      .cmp_eligible     (cmp_eligible[i]),
      .cmp_soon         (cmp_soon[i]),
      .home_eligible    (home_eligible[i]),
      .hcmp_apply       (hcmp_apply[i]),
      .wb_free          (wb_free[i]),
      .c2_hit_main      (c2_main[i]),
      .c2_hit_wb        (c2_wb[i]),
      .snp_hit_general  (snp_general[i]),
      .snp_lock_general (snp_lock[i]),
      .snp_own_wait     (snp_own_wait[i]),
      .snp_held_new     (snp_held_new[i]),
      .snp_held_old     (snp_held_old[i]),
      .snp_hit_wb       (snp_wb[i]),
      .pin_hit          (pin_hit[i])
    );
  end

  // recall entries, four per bank
  for (genvar r = 0; r < NUM_RECALLS; r++) begin : g_recall
    localparam int BANK = r / RECALLS_PER_BANK;
    localparam logic [1:0] LOCAL = 2'(r % RECALLS_PER_BANK);

    logic alloc_victim;
    logic alloc_snoop;
    logic wait_hit;
    logic wb_done;

    assign alloc_victim = (c5_event[BANK].kind == EV_REQ_ALLOC) & c5_event[BANK].victim_valid & (c5_event[BANK].recall == LOCAL);
    assign alloc_snoop = (c5_event[BANK].kind == EV_SNP_RECALL) & (c5_event[BANK].recall == LOCAL);
    assign wait_hit = (c5_event[BANK].kind == EV_SNP_WAIT) & (c5_event[BANK].recall == LOCAL);
    assign wb_done = (c5_event[BANK].kind == EV_WB_DONE) & c5_event[BANK].recall_valid & (c5_event[BANK].recall == LOCAL);
    assign rec_alloc[r] = alloc_victim | alloc_snoop;

    iodc_txn_recall #(
      .BANK (2'(BANK))
    ) u_recall (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .alloc         (rec_alloc[r]),
      .alloc_addr    (alloc_snoop ? c5_event[BANK].line : c5_event[BANK].victim),
      .alloc_way     (c5_event[BANK].way),
      .alloc_stream  (c5_event[BANK].victim_stream),
      .alloc_waiter  (alloc_snoop),
      .wait_hit      (wait_hit),
      .snp_tag       (c5_event[BANK].snp_tag),
      .wb_done       (wb_done),
      .wb_release    (c5_event[BANK].wb_release),
      .beat_issue    (rec_beat_issue[r]),
      .rsp_issue     (rec_rsp_issue[r]),
      .c2_addr       (c2_addr),
      .wb_addr       (wb_c2_addr),
      .snp_addr      (snp_s1_addr[BANK]),
      .valid         (rec_valid[r]),
      .beat_eligible (rec_beat_eligible[r]),
      .rsp_eligible  (rec_rsp_eligible[r]),
      .c2_hit        (rec_c2_hit[r]),
      .wb_hit        (rec_wb_hit[r]),
      .snp_hit       (rec_snp_hit[r]),
      .waiter        (rec_waiter[r]),
      .addr          (rec_addr[r]),
      .way           (rec_way[r]),
      .stream        (rec_stream[r]),
      .by_snoop      (rec_by_snoop[r]),
      .waiter_tag    (rec_tag[r]),
      .rsp_type      (rec_rsp_type[r])
    );
  end

  assign recall_free = ~rec_valid & ~rec_alloc;

  // inbound match
  assign c2_hit_main = |c2_main;
  assign c2_hit_wb = |c2_wb;
  assign c2_hit_recall = |rec_c2_hit;

  assign wb_hit_recall = |rec_wb_hit;

  // at most one recall entry holds a line, so the index is an or of the hits
  always_comb begin
    c2_recall_idx = '0;
    wb_recall_idx = '0;
    for (int r = 0; r < NUM_RECALLS; r++) begin
      c2_recall_idx = c2_recall_idx | ({4{rec_c2_hit[r]}} & 4'(r));
      wb_recall_idx = wb_recall_idx | ({4{rec_wb_hit[r]}} & 4'(r));
    end
  end

  // snoop match
  always_comb begin
    snp_s1_match = '0;
    if (|rec_snp_hit) begin
      snp_s1_match.kind = SM_RECALL;
    end else if (|snp_wb) begin
      snp_s1_match.kind = SM_WB;
    end else if (|(snp_general & snp_own_wait)) begin
      snp_s1_match.kind = SM_OWN_WAIT;
    end else if (|(snp_general & snp_held_new)) begin
      snp_s1_match.kind = SM_HELD_NEW;
    end else if (|(snp_general & snp_held_old)) begin
      snp_s1_match.kind = SM_HELD_OLD;
    end else begin
      snp_s1_match.kind = SM_NONE;
    end
    snp_s1_match.waiter = |(rec_snp_hit & rec_waiter);
    snp_s1_match.locked = |snp_lock;
    for (int r = 0; r < NUM_RECALLS; r++) begin
      snp_s1_match.recall = snp_s1_match.recall | ({4{rec_snp_hit[r]}} & 4'(r));
    end
    for (int i = 0; i < N_MAIN; i++) begin
      snp_s1_match.entry = snp_s1_match.entry | ({IDX_W{snp_lock[i]}} & IDX_W'(i));
    end
  end

  // pinned ways
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        pin_mask[b][w] = 1'b0;
        for (int i = 0; i < N_MAIN; i++) begin
          pin_mask[b][w] = pin_mask[b][w] | pin_hit[i][b][w];
        end
        pin_mask[b][w] = pin_mask[b][w] & pin_valid[b];
      end
    end
  end

  // free entries are counted and found one cycle ahead; a general request takes the lowest free entry
  // and a writeback the highest, which differ whenever both may claim
  assign any_wb_free = |wb_free;
  assign free_now = ~entry_valid | cmp_issue | wb_free;
  assign free_after = free_now & ~claim_hit & ~wb_claim_hit;

  always_comb begin
    for (int i = 0; i < N_MAIN; i++) begin
      free_reversed[i] = free_after[N_MAIN-1-i];
    end
  end

  iodc_txn_prefix_or #(.N(N_MAIN)) u_free_low_prefix (
    .in  (free_after),
    .out (free_low_prefix)
  );

  iodc_txn_prefix_or #(.N(N_MAIN)) u_free_high_prefix (
    .in  (free_reversed),
    .out (free_high_prefix)
  );

  assign free_lowest = free_after & ~{free_low_prefix[N_MAIN-2:0], 1'b0};

  always_comb begin
    free_highest[N_MAIN-1] = free_after[N_MAIN-1];
    for (int i = 0; i < N_MAIN - 1; i++) begin
      free_highest[i] = free_after[i] & ~free_high_prefix[N_MAIN-2-i];
    end
  end

  always_comb begin
    claim_index_d = '0;
    wb_index_d = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      claim_index_d = claim_index_d | ({INDEX_W{free_lowest[i]}} & INDEX_W'(i));
      wb_index_d = wb_index_d | ({INDEX_W{free_highest[i]}} & INDEX_W'(i));
    end
  end

  assign free_count_d = free_count_q + COUNT_W'(issue_valid) + COUNT_W'(any_wb_free)
                      - COUNT_W'(claim_valid) - COUNT_W'(wb_claim_valid);
  assign free_we = rst | claim_valid | wb_claim_valid | issue_valid | any_wb_free;

  iodc_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (free_we),
    .test_enable (scan_en),
    .gclk        (free_gclk)
  );

  // a general request leaves two entries free, which only writebacks and releases take
  always_ff @(posedge free_gclk) begin
    if (rst) begin
      free_count_q <= COUNT_W'(N_MAIN);
      claim_index_q <= '0;
      wb_index_q <= INDEX_W'(N_MAIN - 1);
      claim_ok_req_q <= 1'b1;
      claim_ok_wb_q <= 1'b1;
    end else begin
      free_count_q <= free_count_d;
      claim_index_q <= claim_index_d;
      wb_index_q <= wb_index_d;
      claim_ok_req_q <= (free_count_d >= COUNT_W'(3));
      claim_ok_wb_q <= (free_count_d != '0);
    end
  end

  assign claim_index = IDX_W'(claim_index_q);
  assign wb_claim_index = IDX_W'(wb_index_q);
  assign claim_ok_req = claim_ok_req_q;
  assign claim_ok_wb = claim_ok_wb_q;

  // completion picker, recall beats first; the pick is registered and issued in the next cycle
  always_comb begin
    sel_lock = 1'b0;
    issue_tag = '0;
    issue_stream = '0;
    issue_retry = 1'b0;
    issue_granted = 1'b0;
    issue_error = 1'b0;
    issue_held = 1'b0;
    issue_posted = 1'b0;
    issue_snapshot = 1'b0;
    issue_way = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      sel_lock = sel_lock | (cpick_main_q[i] & entry_lock[i]);
      issue_tag = issue_tag | ({TAG_W{cpick_main_q[i]}} & entry_req[i].tag);
      issue_stream = issue_stream | ({STREAM_W{cpick_main_q[i]}} & entry_req[i].stream);
      issue_retry = issue_retry | (cpick_main_q[i] & entry_retry[i]);
      issue_granted = issue_granted | (cpick_main_q[i] & entry_granted[i]);
      issue_error = issue_error | (cpick_main_q[i] & entry_error[i]);
      issue_held = issue_held | (cpick_main_q[i] & entry_held[i]);
      issue_posted = issue_posted | (cpick_main_q[i] & (entry_req[i].opcode == OP_WRPOSTED));
      issue_snapshot = issue_snapshot | (cpick_main_q[i] & (entry_req[i].opcode == OP_RDCUR));
      issue_way = issue_way | ({2{cpick_main_q[i]}} & entry_way[i]);
    end
  end

  always_comb begin
    sel_rec_ok = 1'b0;
    beat_addr = '0;
    beat_way = '0;
    beat_stream = '0;
    beat_by_snoop = 1'b0;
    for (int r = 0; r < NUM_RECALLS; r++) begin
      sel_rec_ok = sel_rec_ok | (cpick_rec_q[r] & rec_beat_eligible[r]);
      beat_addr = beat_addr | ({ADDR_W{cpick_rec_q[r]}} & rec_addr[r]);
      beat_way = beat_way | ({2{cpick_rec_q[r]}} & rec_way[r]);
      beat_stream = beat_stream | ({STREAM_W{cpick_rec_q[r]}} & rec_stream[r]);
      beat_by_snoop = beat_by_snoop | (cpick_rec_q[r] & rec_by_snoop[r]);
    end
  end

  always_comb begin
    if (issue_error) begin
      issue_type = CMP_ERROR;
    end else if (issue_retry & issue_granted) begin
      issue_type = CMP_RETRY_GRANTED | {2'b00, issue_way};
    end else if (issue_retry) begin
      issue_type = CMP_RETRY;
    end else if (issue_held & issue_posted) begin
      issue_type = CMP_COMMIT | {2'b00, issue_way};
    end else if (issue_held & ~issue_snapshot) begin
      issue_type = CMP_GRANT | {2'b00, issue_way};
    end else begin
      issue_type = CMP_DONE;
    end
  end

  // a snoop may lock the picked entry, or its writeback may end the picked recall, before it leaves
  assign cmp_valid = cpick_valid_q & (cpick_recall_q ? sel_rec_ok : ~sel_lock);
  assign cmp_fire = cmp_valid & cmp_ready;
  assign issue_valid = cmp_fire & ~cpick_recall_q;
  assign cmp_issue = {N_MAIN{cmp_ready & ~cpick_recall_q}} & cpick_main_q & ~entry_lock;
  assign rec_beat_issue = {NUM_RECALLS{beat_fire}} & cpick_rec_q;

  always_comb begin
    if (cpick_recall_q) begin
      cmp_data = {3'b000, beat_stream, beat_addr[1:0], beat_addr[SET_W+1:2], beat_way, CMP_RECALL};
    end else begin
      cmp_data = {issue_tag, issue_type};
    end
  end

  // the entry in the pick register is left out; it either leaves now or is held there
  assign rec_request = rec_beat_eligible & ~cpick_rec_q;

  iodc_txn_prefix_or #(.N(NUM_RECALLS)) u_rec_prefix (
    .in  (rec_request),
    .out (rec_prefix)
  );

  assign rec_grant = rec_request & ~{rec_prefix[NUM_RECALLS-2:0], 1'b0};
  assign rec_any = rec_prefix[NUM_RECALLS-1];

  assign main_request = cmp_eligible & ~cpick_main_q;

  // an entry whose home completion arrives now is taken straight into the pick register when nothing older waits;
  // its index is the completion's own
  assign soon_any = |cmp_soon;
  assign cpick_load = ~(cmp_valid & ~cmp_ready);

  iodc_txn_picker #(.N(N_MAIN)) u_cmp_picker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (main_request),
    .last       (cpick_main_q),
    .last_valid (cpick_valid_q & ~cpick_recall_q),
    .grant      (main_grant),
    .any        (main_any)
  );

  always_comb begin
    main_grant_index = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      main_grant_index = main_grant_index | ({INDEX_W{main_grant[i]}} & INDEX_W'(i));
    end
  end

  assign cpick_we = rst | (cpick_load & (cpick_valid_q | rec_any | main_any | soon_any));

  iodc_clock_gate u_cpick_gate (
    .clk         (clk),
    .enable      (cpick_we),
    .test_enable (scan_en),
    .gclk        (cpick_gclk)
  );

  always_ff @(posedge cpick_gclk) begin
    if (rst) begin
      cpick_valid_q <= 1'b0;
      cpick_recall_q <= 1'b0;
      cpick_main_q <= '0;
      cpick_rec_q <= '0;
      cpick_index_q <= '0;
    end else begin
      cpick_valid_q <= rec_any | main_any | soon_any;
      cpick_recall_q <= rec_any;
      cpick_rec_q <= rec_grant;
      if (rec_any) begin
        cpick_main_q <= '0;
      end else if (main_any) begin
        cpick_main_q <= main_grant;
      end else begin
        cpick_main_q <= cmp_soon;
      end
      cpick_index_q <= main_any ? main_grant_index : hcmp_index;
    end
  end

  // Parked requests. One at a time is picked among those whose bank queue has room, its line is put on
  // the snoop match port in a cycle that no snoop takes, and in the next cycle dispatch injects it
  // through the writeback lane if its bank queue still has room. Either way the pick is then made again.
  always_comb begin
    for (int i = 0; i < N_MAIN; i++) begin
      park_request[i] = entry_parked[i] & ~ppick_q[i] & bank_space[entry_req[i].addr[1:0]];
    end
  end

  iodc_txn_picker #(.N(N_MAIN)) u_park_picker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (park_request),
    .last       (ppick_q),
    .last_valid (ppick_valid_q),
    .grant      (park_grant),
    .any        (park_any)
  );

  always_comb begin
    park_grant_index = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      park_grant_index = park_grant_index | ({INDEX_W{park_grant[i]}} & INDEX_W'(i));
    end
  end

  always_comb begin
    park_addr = '0;
    park_opcode = '0;
    park_stream = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      park_addr = park_addr | ({ADDR_W{ppick_q[i]}} & entry_req[i].addr);
      park_opcode = park_opcode | ({4{ppick_q[i]}} & entry_req[i].opcode);
      park_stream = park_stream | ({STREAM_W{ppick_q[i]}} & entry_req[i].stream);
    end
  end

  assign ppick_free = ~ppick_valid_q | park_check_q;
  assign park_borrow = ppick_valid_q & ~park_check_q;
  assign park_check = park_check_q;
  assign park_index = IDX_W'(ppick_index_q);
  assign park_issue = {N_MAIN{park_go}} & ppick_q;
  assign park_hit_wb = |snp_wb;
  assign park_hit_recall = |rec_snp_hit;
  assign ppick_we = rst | (ppick_free & (ppick_valid_q | park_any)) | park_borrow | park_check_q;

  iodc_clock_gate u_ppick_gate (
    .clk         (clk),
    .enable      (ppick_we),
    .test_enable (scan_en),
    .gclk        (ppick_gclk)
  );

  always_ff @(posedge ppick_gclk) begin
    if (rst) begin
      ppick_valid_q <= 1'b0;
      ppick_q <= '0;
      ppick_index_q <= '0;
      park_check_q <= 1'b0;
    end else begin
      if (ppick_free) begin
        ppick_valid_q <= park_any;
        ppick_q <= park_grant;
        ppick_index_q <= park_grant_index;
      end
      park_check_q <= park_borrow & s1_free;
    end
  end

  // home request picker
  assign hreq_valid = hpick_valid_q;
  assign hreq_fire = hpick_valid_q & hreq_ready;
  assign home_issue = {N_MAIN{hreq_fire}} & hpick_q;

  always_comb begin
    hreq_opcode = '0;
    hreq_generation = 1'b0;
    hreq = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      hreq.addr = hreq.addr | ({ADDR_W{hpick_q[i]}} & entry_req[i].addr);
      hreq_opcode = hreq_opcode | ({4{hpick_q[i]}} & entry_req[i].opcode);
      hreq.stream = hreq.stream | ({STREAM_W{hpick_q[i]}} & entry_req[i].stream);
      hreq.attr = hreq.attr | ({3{hpick_q[i]}} & entry_req[i].attr);
      hreq_generation = hreq_generation | (hpick_q[i] & entry_generation[i]);
    end
    case (hreq_opcode)
      OP_RDCUR: hreq.opcode = HOP_RDCUR;
      OP_RDOWN: hreq.opcode = HOP_RDOWN;
      OP_WRPOSTED: hreq.opcode = HOP_WRPOSTED;
      OP_WBMOD: hreq.opcode = HOP_WBMOD;
      default: hreq.opcode = HOP_RELEASE;
    endcase
    hreq.tag = {cfg_source_id[SOURCE_W-1:0], hreq_generation, hpick_index_q};
  end

  assign home_request = home_eligible & ~hpick_q;

  // an entry that a bank result sends to the home now is taken straight into the pick register when nothing
  // older waits, the lowest such bank first; its index is the one in the bank result
  always_comb begin
    home_soon_any = 1'b0;
    home_soon = '0;
    home_soon_index = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (act_read_miss[b] | act_alloc[b] | act_wb_done[b]) begin
        home_soon_any = 1'b1;
        home_soon = ev_target[b];
        home_soon_index = c5_event[b].entry[INDEX_W-1:0];
      end
    end
  end
  assign hpick_load = ~(hpick_valid_q & ~hreq_ready);

  iodc_txn_picker #(.N(N_MAIN)) u_home_picker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (home_request),
    .last       (hpick_q),
    .last_valid (hpick_valid_q),
    .grant      (home_grant),
    .any        (home_any)
  );

  always_comb begin
    home_grant_index = '0;
    for (int i = 0; i < N_MAIN; i++) begin
      home_grant_index = home_grant_index | ({INDEX_W{home_grant[i]}} & INDEX_W'(i));
    end
  end

  assign hpick_we = rst | (hpick_load & (hpick_valid_q | home_any | home_soon_any));

  iodc_clock_gate u_hpick_gate (
    .clk         (clk),
    .enable      (hpick_we),
    .test_enable (scan_en),
    .gclk        (hpick_gclk)
  );

  always_ff @(posedge hpick_gclk) begin
    if (rst) begin
      hpick_valid_q <= 1'b0;
      hpick_q <= '0;
      hpick_index_q <= '0;
    end else begin
      hpick_valid_q <= home_any | home_soon_any;
      hpick_q <= home_any ? home_grant : home_soon;
      hpick_index_q <= home_any ? home_grant_index : home_soon_index;
    end
  end

  // deferred snoop responses
  iodc_txn_prefix_or #(.N(NUM_RECALLS)) u_rsp_prefix (
    .in  (rec_rsp_eligible),
    .out (rsp_prefix)
  );

  assign rsp_grant = rec_rsp_eligible & ~{rsp_prefix[NUM_RECALLS-2:0], 1'b0};
  assign drsp_valid = rsp_prefix[NUM_RECALLS-1];
  assign rec_rsp_issue = {NUM_RECALLS{drsp_ready}} & rsp_grant;

  always_comb begin
    drsp_type = '0;
    drsp_tag = '0;
    for (int r = 0; r < NUM_RECALLS; r++) begin
      drsp_type = drsp_type | ({4{rsp_grant[r]}} & rec_rsp_type[r]);
      drsp_tag = drsp_tag | ({TAG_W{rsp_grant[r]}} & rec_tag[r]);
    end
  end

  // status and events
  assign table_empty_d = ~(|entry_valid) & ~(|rec_valid);
  assign err_home_cmp_d = hcmp_valid & ~(|hcmp_apply);

  // recalls are counted as their beats leave; one that a crossing writeback ended first was never sent
  assign beat_fire = cmp_fire & cpick_recall_q;
  assign evt_eviction_d = {2'b00, beat_fire & ~beat_by_snoop};
  assign evt_snoop_recall_d = {2'b00, beat_fire & beat_by_snoop};

  assign status_we = rst
    | (table_empty_d != table_empty_q)
    | err_home_cmp_d | err_home_cmp_q
    | cmp_fire | (|evt_completion_q)
    | hreq_fire | (|evt_home_request_q)
    | (|evt_eviction_d) | (|evt_eviction_q)
    | (|evt_snoop_recall_d) | (|evt_snoop_recall_q);

  iodc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_we),
    .test_enable (scan_en),
    .gclk        (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (rst) begin
      table_empty_q <= 1'b1;
      err_home_cmp_q <= 1'b0;
      evt_retry_q <= '0;
      evt_completion_q <= '0;
      evt_home_request_q <= '0;
      evt_eviction_q <= '0;
      evt_snoop_recall_q <= '0;
    end else begin
      table_empty_q <= table_empty_d;
      err_home_cmp_q <= err_home_cmp_d;
      evt_retry_q <= {2'b00, issue_valid & issue_retry & ~issue_error};
      evt_completion_q <= 3'(cmp_fire);
      evt_home_request_q <= 3'(hreq_fire);
      evt_eviction_q <= evt_eviction_d;
      evt_snoop_recall_q <= evt_snoop_recall_d;
    end
  end

  assign table_empty = table_empty_q;
  assign err_home_cmp = err_home_cmp_q;
  assign evt_retry = evt_retry_q;
  assign evt_completion = evt_completion_q;
  assign evt_home_request = evt_home_request_q;
  assign evt_eviction = evt_eviction_q;
  assign evt_snoop_recall = evt_snoop_recall_q;

  // checks
`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (claim_valid) begin
        assert (!(|(entry_valid & claim_hit)));
      end
      if (wb_claim_valid) begin
        assert (!(|(entry_valid & wb_claim_hit)));
      end
      if (claim_valid && wb_claim_valid) begin
        assert (claim_index_q != wb_index_q);
      end
      assert ($onehot0(rec_snp_hit));
      assert ($onehot0(snp_lock));
      assert ($onehot0(rec_c2_hit));
      assert ($onehot0(rec_wb_hit));
      assert (free_low_prefix[N_MAIN-1] == (free_count_d != '0));
      assert ((free_count_d >= COUNT_W'(2)) == (claim_index_d != wb_index_d));
    end
  end
`endif

endmodule
