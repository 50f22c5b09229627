module iodc_tag_bank
  import iodc_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0,
  // width of a main entry's index, which the bank queue stores
  parameter int ENTRY_W = IDX_W
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [9:0]                  cfg_home_mask,
  input  logic [9:0]                  cfg_home_match,

  input  logic                        op_offer,
  input  logic                        op_valid,
  input  bank_op_t                    op,
  output logic                        space,

  input  logic                        snp_s0_notice,
  input  logic                        snp_s1_valid,
  input  snoop_op_t                   snp_s1_op,
  input  snp_match_t                  snp_s1_match,

  output logic                        pin_valid,
  output logic [SET_W-1:0]            pin_set,
  input  logic [NUM_WAYS-1:0]         pin_mask,
  input  logic [RECALLS_PER_BANK-1:0] recall_free,

  output c5_event_t                   c5_event,

  input  logic                        bist_sel,
  input  logic                        bist_tag_ce,
  input  logic                        bist_tag_we,
  input  logic [7:0]                  bist_tag_addr,
  input  logic [127:0]                bist_tag_wdata,
  input  logic                        bist_state_ce,
  input  logic                        bist_state_we,
  input  logic [7:0]                  bist_state_addr,
  input  logic [31:0]                 bist_state_wdata,
  output logic [127:0]                tag_rdata,
  output logic [31:0]                 state_rdata,

  output logic                        err_tag_parity,
  output logic                        err_state_parity,
  output logic                        owned_zero,
  output logic                        evt_dir_hit,
  output logic                        read_held
);

  localparam int QUEUE_DEPTH = BANK_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  // snoop match as it is kept current between S1 and the decision
  typedef struct packed {
    snp_match_e kind;
    logic       waiter;
    logic [1:0] recall;
    logic       race;
  } watch_t;

  // operation in C4
  typedef struct packed {
    logic                valid;
    logic                snoop;
    logic                read;
    logic                same_set;
    logic                forward;
    logic [ADDR_W-1:0]   addr;
    bank_op_kind_e       kind;
    logic [3:0]          opcode;
    logic [STREAM_W-1:0] stream;
    logic [IDX_W-1:0]    entry;
    logic [1:0]          recall;
    logic                retry;
    logic                to_recall;
    logic [TAG_W-1:0]    snp_tag;
    logic [2:0]          snp_buf;
    logic                type_ok;
    logic                tracked;
    logic                locked;
    watch_t              watch;
  } stage_t;

  // a snoop or a request meets the victim or the recalled line of an operation in C5
  function automatic watch_t watch_update(watch_t current, c5_event_e kind, logic victim_valid,
                                          logic [ADDR_W-1:0] victim, logic [ADDR_W-1:0] event_line,
                                          logic [1:0] recall, logic [ADDR_W-1:0] line);
    watch_t next;
    logic   line_equal;
    logic   victim_equal;
    next = current;
    line_equal = event_line == line;
    victim_equal = victim_valid & (victim == line);
    case (kind)
      EV_REQ_ALLOC: begin
        if (victim_equal) begin
          next.kind = SM_RECALL;
          next.waiter = 1'b0;
          next.recall = recall;
        end else if (line_equal) begin
          next.kind = SM_OWN_WAIT;
        end
      end
      EV_REQ_HIT: begin
        if (line_equal) begin
          next.race = 1'b1;
        end
      end
      EV_SNP_RECALL, EV_SNP_WAIT: begin
        if (line_equal) begin
          next.kind = SM_RECALL;
          next.waiter = 1'b1;
          next.recall = recall;
        end
      end
      EV_SNP_DROP_NEW: begin
        if (line_equal) begin
          next.kind = SM_NONE;
        end
      end
      EV_WB_DONE: begin
        if (line_equal) begin
          next.kind = SM_WB;
        end
      end
      default: begin
      end
    endcase
    return next;
  endfunction

  function automatic logic [2:0] plru_touch(logic [2:0] plru, logic [1:0] way);
    logic [2:0] next;
    next = plru;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  function automatic logic [1:0] plru_victim(logic [2:0] plru, logic [3:0] allowed);
    logic       left;
    logic       right;
    logic       go_right;
    logic       pick_high;
    left = allowed[0] | allowed[1];
    right = allowed[2] | allowed[3];
    go_right = (left & right) ? plru[0] : right;
    if (go_right) begin
      pick_high = (allowed[2] & allowed[3]) ? plru[2] : allowed[3];
    end else begin
      pick_high = (allowed[0] & allowed[1]) ? plru[1] : allowed[1];
    end
    return {go_right, pick_high};
  endfunction

  function automatic logic [1:0] lowest(logic [3:0] bits);
    logic [1:0] index;
    index = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[1:0];
      end
    end
    return index;
  endfunction

  // bank queue
  typedef struct packed {
    bank_op_kind_e         kind;
    logic [2:0]            opcode;
    logic [STREAM_W-1:0]   stream;
    logic [ENTRY_W-1:0]    entry;
    logic [ADDR_W-1:2]     line;
  } queued_op_t;

  bank_op_t                 queue_op [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_valid;
  logic [QUEUE_DEPTH-1:0]   queue_retry;
  logic [QUEUE_DEPTH-1:0]   queue_to_recall;
  logic [1:0]               queue_recall [QUEUE_DEPTH];
  logic [PTR_W-1:0]         write_ptr;
  logic [PTR_W-1:0]         read_ptr;
  logic [PTR_W:0]           queue_count;

  logic [QUEUE_DEPTH-1:0]   queue_watch_hit;
  logic [QUEUE_DEPTH-1:0]   queue_load;
  logic [QUEUE_DEPTH-1:0]   queue_clk;
  logic                     queue_state_clk;
  logic                     queue_state_enable;
  logic [QUEUE_DEPTH-1:0]   queue_slot_open;
  logic [PTR_W:0]           queue_count_left;
  logic                     c5_recall_new;
  logic [ADDR_W-1:2]        c5_recall_line;

  // snoop in S2
  logic                     snoop_valid;
  snoop_op_t                snoop_op;
  logic                     snoop_tracked;
  logic                     snoop_locked;
  logic [IDX_W-1:0]         snoop_entry;
  watch_t                   snoop_watch;
  logic                     snoop_clk;
  watch_t                   s1_watch;

  // C3 selection
  bank_op_t                 head_op;
  logic                     head_valid;
  logic                     head_retry;
  logic                     head_to_recall;
  logic [1:0]               head_recall;
  logic                     head_needs_read;
  logic                     head_go;
  logic                     write_slot;
  logic                     c3_valid;
  logic                     c3_read;
  logic [SET_W-1:0]         c3_set;
  logic                     head_watch_hit;
  stage_t                   c4_next;
  logic                     held_clk;

  // C4
  stage_t                   c4;
  logic                     c4_clk;
  logic [127:0]             tag_word;
  logic [31:0]              state_word;
  logic [LINE_TAG_W-1:0]    way_tag [NUM_WAYS];
  logic [1:0]               way_state [NUM_WAYS];
  logic [STREAM_W-1:0]      way_stream [NUM_WAYS];
  logic [NUM_WAYS-1:0]      way_parity_ok;
  logic [NUM_WAYS-1:0]      way_owned;
  logic [NUM_WAYS-1:0]      way_invalid;
  logic [NUM_WAYS-1:0]      way_match;
  logic [NUM_WAYS-1:0]      way_pinned;
  logic [NUM_WAYS-1:0]      way_free;
  logic [NUM_WAYS-1:0]      way_evictable;
  logic [NUM_WAYS-1:0]      way_illegal;
  logic [2:0]               plru;
  logic                     state_parity_ok;
  logic                     hit;
  logic [1:0]               hit_way;
  logic [1:0]               free_way;
  logic [1:0]               victim_way;
  logic                     evict_recall_ok;
  logic                     snoop_recall_ok;
  logic [1:0]               evict_recall;
  logic [1:0]               snoop_recall;
  watch_t                   c4_watch;
  logic                     c4_watch_hit;
  logic                     c4_snapshot;
  logic [LINE_TAG_W-1:0]    new_tag;
  logic [1:0]               new_tag_parity;
  logic [NUM_WAYS-1:0]      hit_onehot;
  logic [NUM_WAYS-1:0]      victim_onehot;
  logic [30:0]              cleared_state_word;
  logic [STREAM_W-1:0]      hit_stream;
  logic [STREAM_W-1:0]      victim_stream;
  logic [LINE_TAG_W-1:0]    victim_tag;
  logic                     alloc_free;
  logic [1:0]               alloc_way;
  logic [NUM_WAYS-1:0]      alloc_onehot;
  logic [30:0]              alloc_state_way [NUM_WAYS];
  logic [30:0]              alloc_state_word;
  logic [127:0]             alloc_tag_word;

  // C5
  c5_event_t                c5_event_next;
  c5_event_t                c5_event_q;
  logic [127:0]             c5_tag_word;
  logic [30:0]              c5_state_word;
  logic [31:0]              c5_state_full;
  logic [127:0]             c5_tag_word_next;
  logic [30:0]              c5_state_word_next;
  logic                     c5_tag_we;
  logic                     c5_state_we;
  logic                     c5_tag_we_next;
  logic                     c5_state_we_next;
  logic                     c5_valid;
  logic                     c5_clk;
  logic                     c5_word_clk;
  logic                     owned_inc_next;
  logic                     owned_dec_next;
  logic                     err_tag_next;
  logic                     err_state_next;
  logic                     owned_inc;
  logic                     owned_dec;

  // owned ways
  logic [10:0]              owned_count;
  logic                     owned_clk;

  // SRAMs
  logic                     tag_ce;
  logic                     state_ce;
  logic [7:0]               sram_addr;
  logic [127:0]             tag_read;
  logic [31:0]              state_read;

  // A recall created in C5 is for the victim of an allocation or for the line of a snoop, never both, so each
  // watcher of the bank queue and of C4 compares one line. Every line of the bank has the bank's number in its
  // two low bits.
  assign c5_recall_new = ((c5_event.kind == EV_REQ_ALLOC) & c5_event.victim_valid) | (c5_event.kind == EV_SNP_RECALL);
  assign c5_recall_line = (c5_event.kind == EV_SNP_RECALL) ? c5_event.line[ADDR_W-1:2] : c5_event.victim[ADDR_W-1:2];

  // bank queue watchers
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_watch_hit[i] = queue_valid[i] & c5_recall_new & (c5_recall_line == queue_op[i].addr[ADDR_W-1:2]);
    end
  end

  assign head_op = queue_op[read_ptr];
  assign head_valid = queue_valid[read_ptr];
  assign head_retry = queue_retry[read_ptr];
  assign head_to_recall = queue_to_recall[read_ptr];
  assign head_recall = queue_recall[read_ptr];
  assign head_watch_hit = queue_watch_hit[read_ptr];
  assign head_needs_read = (head_op.kind != BOP_WB_RECALL) & ~head_to_recall & ~head_retry;

  // the snoop wins arbitration, and no read starts in a write slot
  assign write_slot = c5_tag_we | c5_state_we;
  assign head_go = head_valid & ~snoop_valid & (~head_needs_read | (~write_slot & ~snp_s0_notice));
  assign c3_valid = snoop_valid | head_go;
  assign c3_read = snoop_valid ? (snoop_op.type_ok & snoop_tracked) : (head_go & head_needs_read);
  assign c3_set = snoop_valid ? snoop_op.addr[9:2] : head_op.addr[9:2];

  // the queue head waits for its read, for the request slots of the snoop interface
  iodc_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (head_valid | read_held | rst),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      read_held <= 1'b0;
    end else begin
      read_held <= head_valid & head_needs_read & ~head_go;
    end
  end

  // bank queue pointers
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_slot_open[i] = space & (write_ptr == i[PTR_W-1:0]);
      queue_load[i] = op_valid & (write_ptr == i[PTR_W-1:0]);
    end
  end

  // op_valid comes late from dispatch, so the free slot is clocked whenever a queue head waits at dispatch
  // and op_valid is left to the last select of the pointers
  assign queue_count_left = queue_count - {{PTR_W{1'b0}}, head_go};
  assign queue_state_enable = op_offer | head_go | (|queue_watch_hit) | rst;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    iodc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((queue_slot_open[i] & op_offer) | rst),
      .test_enable (scan_en),
      .gclk        (queue_clk[i])
    );

    // Every operation of the bank has the bank's number in its two low address bits, an opcode below 8
    // (dispatch sends a reserved opcode to no bank) and an entry index of the main pool's width, so no more is
    // stored.
    queued_op_t stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= '{kind: op.kind, opcode: op.opcode[2:0], stream: op.stream, entry: op.entry[ENTRY_W-1:0],
                  line: op.addr[ADDR_W-1:2]};
    end

    assign queue_op[i] = '{kind: stored.kind, opcode: {1'b0, stored.opcode}, stream: stored.stream,
                           entry: IDX_W'(stored.entry), recall: queue_recall[i], retry: 1'b0,
                           addr: {stored.line, BANK}};
  end

  iodc_clock_gate u_gate_queue_state (
    .clk         (clk),
    .enable      (queue_state_enable),
    .test_enable (scan_en),
    .gclk        (queue_state_clk)
  );

  always_ff @(posedge queue_state_clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_retry <= '0;
      queue_to_recall <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      space <= 1'b1;
    end else begin
      // flags are cleared when their slot empties, so that the late op_valid only sets valid bits
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_watch_hit[i] & (queue_op[i].kind == BOP_LOOKUP)) begin
          queue_retry[i] <= 1'b1;
        end
        // an operation's recall index is kept with its flags, where a watcher that turns a writeback into a
        // recall's answer replaces it; a free slot takes it with the operation
        if (queue_slot_open[i] & op_offer) begin
          queue_recall[i] <= op.recall;
        end
        if (queue_watch_hit[i] & (queue_op[i].kind == BOP_WB_VOL) & ~queue_to_recall[i]) begin
          queue_to_recall[i] <= 1'b1;
          queue_recall[i] <= c5_event.recall;
        end
        if (head_go & (read_ptr == i[PTR_W-1:0])) begin
          queue_valid[i] <= 1'b0;
          queue_retry[i] <= 1'b0;
          queue_to_recall[i] <= 1'b0;
        end
        if (queue_load[i]) begin
          queue_valid[i] <= 1'b1;
        end
        // a parked request whose line was recalled meanwhile arrives marked for retry
        if (queue_load[i] & op.retry) begin
          queue_retry[i] <= 1'b1;
        end
      end
      if (op_valid) begin
        write_ptr <= (write_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_go) begin
        read_ptr <= (read_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      queue_count <= op_valid ? queue_count_left + 1'b1 : queue_count_left;
      space <= op_valid ? (queue_count_left != (PTR_W+1)'(QUEUE_DEPTH - 1)) : (queue_count_left != (PTR_W+1)'(QUEUE_DEPTH));
    end
  end

  // snoop S1 to S2, tracked lines only read the directory
  assign s1_watch = watch_update(
    '{kind: snp_s1_match.kind, waiter: snp_s1_match.waiter, recall: snp_s1_match.recall[1:0], race: 1'b0},
    c5_event.kind, c5_event.victim_valid, c5_event.victim, c5_event.line, c5_event.recall,
    snp_s1_op.addr);

  iodc_clock_gate u_gate_snoop (
    .clk         (clk),
    .enable      (snp_s1_valid | snoop_valid | rst),
    .test_enable (scan_en),
    .gclk        (snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= snp_s1_valid;
    end
    snoop_op <= snp_s1_op;
    snoop_tracked <= (snp_s1_op.addr[39:30] & cfg_home_mask) == cfg_home_match;
    snoop_locked <= snp_s1_match.locked;
    snoop_entry <= snp_s1_match.entry;
    snoop_watch <= s1_watch;
  end

  // C3 to C4
  always_comb begin
    c4_next = '0;
    c4_next.valid = c3_valid;
    c4_next.snoop = snoop_valid;
    c4_next.read = c3_read;
    c4_next.same_set = c4.valid & (c3_set == c4.addr[9:2]);
    c4_next.forward = c4.valid & c4.read & (c3_set == c4.addr[9:2]);
    if (snoop_valid) begin
      c4_next.addr = snoop_op.addr;
      c4_next.kind = BOP_LOOKUP;
      c4_next.snp_tag = snoop_op.tag;
      c4_next.snp_buf = snoop_op.buf_idx;
      c4_next.type_ok = snoop_op.type_ok;
      c4_next.tracked = snoop_tracked;
      c4_next.locked = snoop_locked;
      c4_next.entry = snoop_entry;
      c4_next.watch = watch_update(snoop_watch, c5_event.kind, c5_event.victim_valid, c5_event.victim,
                                   c5_event.line, c5_event.recall, snoop_op.addr);
    end else if (head_go) begin
      c4_next.addr = head_op.addr;
      c4_next.kind = head_op.kind;
      c4_next.opcode = head_op.opcode;
      c4_next.stream = head_op.stream;
      c4_next.entry = head_op.entry;
      c4_next.recall = head_recall;
      c4_next.retry = head_retry | (head_watch_hit & (head_op.kind == BOP_LOOKUP));
      c4_next.to_recall = head_to_recall | (head_watch_hit & (head_op.kind == BOP_WB_VOL));
      if (~head_to_recall & head_watch_hit & (head_op.kind == BOP_WB_VOL)) begin
        c4_next.recall = c5_event.recall;
      end
    end
  end

  iodc_clock_gate u_gate_c4 (
    .clk         (clk),
    .enable      (c3_valid | c4.valid | rst),
    .test_enable (scan_en),
    .gclk        (c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    if (rst) begin
      c4 <= '0;
    end else begin
      c4 <= c4_next;
    end
  end

  // C4 directory word, forwarded from C5 for the same set
  assign tag_word = c4.forward ? c5_tag_word : tag_read;
  assign state_word = c4.forward ? c5_state_full : state_read;
  assign plru = state_word[30:28];
  // a forwarded word carries parity made here, so only a word from the SRAM is checked
  assign state_parity_ok = c4.forward | (^state_read == 1'b0);

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_tag[w] = tag_word[32*w +: LINE_TAG_W];
      way_parity_ok[w] = (^tag_word[32*w +: 15] == tag_word[32*w+30]) & (^tag_word[32*w+15 +: 15] == tag_word[32*w+31]);
      way_state[w] = state_word[7*w +: 2];
      way_stream[w] = state_word[7*w+2 +: STREAM_W];
      way_owned[w] = way_state[w] != DIR_INVALID;
      way_invalid[w] = way_state[w] == DIR_INVALID;
      way_illegal[w] = way_state[w][1];
      way_match[w] = c4.read & way_owned[w] & way_parity_ok[w] & (way_tag[w] == c4.addr[39:10]);
      way_pinned[w] = pin_mask[w] | (c4.same_set & ((c5_event.kind == EV_REQ_HIT) | (c5_event.kind == EV_REQ_ALLOC)) & (c5_event.way == w[1:0]));
      way_free[w] = c4.read & way_invalid[w] & ~way_pinned[w];
      way_evictable[w] = c4.read & way_owned[w] & ~way_pinned[w];
    end
  end

  assign hit = |way_match;
  assign hit_way = lowest(way_match);
  assign free_way = lowest(way_free);
  assign victim_way = plru_victim(plru, way_evictable);

  assign evict_recall_ok = |recall_free[2:0];
  assign snoop_recall_ok = |recall_free;
  assign evict_recall = lowest({1'b0, recall_free[2:0]});
  assign snoop_recall = lowest(recall_free);

  assign c4_watch = watch_update(c4.watch, c5_event.kind, c5_event.victim_valid, c5_event.victim,
                                 c5_event.line, c5_event.recall, c4.addr);
  assign c4_watch_hit = c5_recall_new & (c5_recall_line == c4.addr[ADDR_W-1:2]);
  assign c4_snapshot = c4.opcode == OP_RDCUR;
  assign new_tag = c4.addr[39:10];
  assign new_tag_parity = {^new_tag[29:15], ^new_tag[14:0]};

  // way selects are one-hot, so that no way number is multiplied into a bit position
  always_comb begin
    cleared_state_word = state_word[30:0];
    hit_stream = '0;
    victim_stream = '0;
    victim_tag = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      hit_onehot[w] = hit & (hit_way == w[1:0]);
      victim_onehot[w] = victim_way == w[1:0];
      if (hit_onehot[w]) begin
        cleared_state_word[7*w +: 7] = '0;
      end
      hit_stream = hit_stream | ({STREAM_W{hit_onehot[w]}} & way_stream[w]);
      victim_stream = victim_stream | ({STREAM_W{victim_onehot[w]}} & way_stream[w]);
      victim_tag = victim_tag | ({LINE_TAG_W{victim_onehot[w]}} & way_tag[w]);
    end
  end

  // allocation words for each way are formed ahead, so the pinned ways only steer a select at the end
  assign alloc_free = |way_free;
  assign alloc_way = alloc_free ? free_way : victim_way;

  always_comb begin
    alloc_state_word = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      alloc_onehot[w] = alloc_way == w[1:0];
      alloc_state_way[w] = state_word[30:0];
      alloc_state_way[w][7*w +: 7] = {c4.stream, DIR_OWNED};
      alloc_state_way[w][30:28] = plru_touch(plru, w[1:0]);
      alloc_state_word = alloc_state_word | ({31{alloc_onehot[w]}} & alloc_state_way[w]);
      alloc_tag_word[32*w +: 32] = alloc_onehot[w] ? {new_tag_parity, new_tag} : tag_word[32*w +: 32];
    end
  end

  assign pin_valid = c4.valid & ~c4.snoop & (c4.kind == BOP_LOOKUP) & c4.read;
  assign pin_set = c4.addr[9:2];

  // C4 decision
  always_comb begin
    c5_event_next = '0;
    c5_event_next.line = c4.addr;
    c5_tag_word_next = tag_word;
    c5_state_word_next = state_word[30:0];
    c5_tag_we_next = 1'b0;
    c5_state_we_next = 1'b0;
    owned_inc_next = 1'b0;
    owned_dec_next = 1'b0;

    if (c4.valid & c4.snoop) begin
      c5_event_next.snp_tag = c4.snp_tag;
      c5_event_next.snp_buf = c4.snp_buf;
      c5_event_next.unlock = c4.locked;
      c5_event_next.unlock_entry = c4.entry;
      c5_event_next.kind = EV_SNP_RESPOND;
      c5_event_next.rsp_type = RSP_I;
      if (~c4.type_ok) begin
        c5_event_next.rsp_type = RSP_ERROR;
      end else if (c4_watch.kind == SM_RECALL) begin
        if (c4_watch.waiter) begin
          c5_event_next.rsp_type = RSP_RETRY;
        end else begin
          c5_event_next.kind = EV_SNP_WAIT;
          c5_event_next.recall = c4_watch.recall;
          c5_event_next.recall_valid = 1'b1;
        end
      end else if (c4_watch.kind == SM_WB) begin
        c5_event_next.rsp_type = RSP_WB_PEND;
      end else if (c4_watch.kind == SM_OWN_WAIT) begin
        c5_event_next.rsp_type = RSP_CONFLICT;
      end else if (c4.tracked & (c4_watch.kind == SM_HELD_NEW)) begin
        c5_event_next.kind = EV_SNP_DROP_NEW;
        c5_event_next.entry = c4.entry;
        c5_event_next.entry_valid = 1'b1;
        c5_event_next.way = hit_way;
        if (hit) begin
          c5_state_word_next = cleared_state_word;
          c5_state_we_next = 1'b1;
          owned_dec_next = 1'b1;
        end
      end else if (c4.tracked & hit) begin
        // a request hit the line after the snoop matched the table, so the snoop is retried
        if (c4_watch.race | ~snoop_recall_ok) begin
          c5_event_next.rsp_type = RSP_RETRY;
        end else begin
          c5_event_next.kind = EV_SNP_RECALL;
          c5_event_next.way = hit_way;
          c5_event_next.victim_stream = hit_stream;
          c5_event_next.recall = snoop_recall;
          c5_event_next.recall_valid = 1'b1;
          c5_event_next.entry = c4.entry;
          c5_event_next.entry_valid = c4_watch.kind == SM_HELD_OLD;
          c5_state_word_next = cleared_state_word;
          c5_state_we_next = 1'b1;
          owned_dec_next = 1'b1;
        end
      end
    end else if (c4.valid & (c4.kind == BOP_LOOKUP)) begin
      c5_event_next.entry = c4.entry;
      c5_event_next.entry_valid = 1'b1;
      if (c4.retry | c4_watch_hit) begin
        c5_event_next.kind = EV_REQ_RETRY;
      end else if (hit) begin
        c5_event_next.kind = EV_REQ_HIT;
        c5_event_next.way = hit_way;
        c5_state_word_next[30:28] = plru_touch(plru, hit_way);
        c5_state_we_next = c5_state_word_next[30:28] != plru;
      end else if (c4_snapshot) begin
        c5_event_next.kind = EV_REQ_MISS_READ;
      end else if (alloc_free | ((|way_evictable) & evict_recall_ok)) begin
        c5_event_next.kind = EV_REQ_ALLOC;
        c5_event_next.way = alloc_way;
        c5_tag_word_next = alloc_tag_word;
        c5_state_word_next = alloc_state_word;
        c5_tag_we_next = 1'b1;
        c5_state_we_next = 1'b1;
        owned_inc_next = alloc_free;
        if (~alloc_free) begin
          c5_event_next.victim_valid = 1'b1;
          c5_event_next.victim = {victim_tag, c4.addr[9:2], BANK};
          c5_event_next.victim_stream = victim_stream;
          c5_event_next.recall = evict_recall;
          c5_event_next.recall_valid = 1'b1;
        end
      end else begin
        c5_event_next.kind = EV_REQ_RETRY;
      end
    end else if (c4.valid) begin
      c5_event_next.kind = EV_WB_DONE;
      c5_event_next.entry = c4.entry;
      c5_event_next.entry_valid = 1'b1;
      c5_event_next.wb_release = c4.opcode == OP_RELEASE;
      if ((c4.kind == BOP_WB_RECALL) | c4.to_recall) begin
        c5_event_next.recall = c4.recall;
        c5_event_next.recall_valid = 1'b1;
      end else if (c4_watch_hit) begin
        c5_event_next.recall = c5_event.recall;
        c5_event_next.recall_valid = 1'b1;
      end else if (hit) begin
        c5_event_next.way = hit_way;
        c5_state_word_next = cleared_state_word;
        c5_state_we_next = 1'b1;
        owned_dec_next = 1'b1;
      end
    end
  end

  assign err_tag_next = c4.read & ~(&way_parity_ok);
  assign err_state_next = c4.read & (~state_parity_ok | (|way_illegal));

  // A victim lies in the set of the line that evicts it, and every line of the bank has the bank's number in its
  // two low bits, so the victim's set and the low bits are taken from the line's set and the bank's number.
  always_comb begin
    c5_event = c5_event_q;
    c5_event.line = {c5_event_q.line[ADDR_W-1:2], BANK};
    c5_event.victim = {c5_event_q.victim[ADDR_W-1:10], c5_event_q.line[9:2], BANK};
  end

  // C5 registers
  iodc_clock_gate u_gate_c5 (
    .clk         (clk),
    .enable      (c4.valid | c5_valid | rst),
    .test_enable (scan_en),
    .gclk        (c5_clk)
  );

  always_ff @(posedge c5_clk) begin
    if (rst) begin
      c5_valid <= 1'b0;
      c5_event_q <= '0;
      c5_tag_we <= 1'b0;
      c5_state_we <= 1'b0;
      owned_inc <= 1'b0;
      owned_dec <= 1'b0;
      err_tag_parity <= 1'b0;
      err_state_parity <= 1'b0;
      evt_dir_hit <= 1'b0;
    end else begin
      c5_valid <= c4.valid;
      c5_event_q <= c5_event_next;
      c5_tag_we <= c5_tag_we_next;
      c5_state_we <= c5_state_we_next;
      owned_inc <= owned_inc_next;
      owned_dec <= owned_dec_next;
      err_tag_parity <= err_tag_next;
      err_state_parity <= err_state_next;
      evt_dir_hit <= c4.valid & (c4.snoop | (c4.kind == BOP_LOOKUP)) & hit;
    end
  end

  // directory words are kept only for a read, to write back and to forward
  iodc_clock_gate u_gate_c5_word (
    .clk         (clk),
    .enable      (c4.read | rst),
    .test_enable (scan_en),
    .gclk        (c5_word_clk)
  );

  always_ff @(posedge c5_word_clk) begin
    c5_tag_word <= c5_tag_word_next;
    c5_state_word <= c5_state_word_next;
  end

  // the parity bit is formed behind the C5 register, out of the decision path
  assign c5_state_full = {^c5_state_word, c5_state_word};

  // owned ways
  iodc_clock_gate u_gate_owned (
    .clk         (clk),
    .enable      (owned_inc | owned_dec | rst),
    .test_enable (scan_en),
    .gclk        (owned_clk)
  );

  always_ff @(posedge owned_clk) begin
    if (rst) begin
      owned_count <= '0;
      owned_zero <= 1'b1;
    end else begin
      owned_count <= owned_count + {10'd0, owned_inc} - {10'd0, owned_dec};
      owned_zero <= (owned_count + {10'd0, owned_inc} - {10'd0, owned_dec}) == 11'd0;
    end
  end

  // one SRAM port for the C3 read and the C5 write, which never meet
  assign tag_ce = c3_read | c5_tag_we;
  assign state_ce = c3_read | c5_state_we;
  assign sram_addr = write_slot ? c5_event.line[9:2] : c3_set;

  iodc_sram_256x128 u_tag (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (c5_tag_we),
    .addr       (sram_addr),
    .wdata      (c5_tag_word),
    .rdata      (tag_read),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_tag_ce),
    .bist_we    (bist_tag_we),
    .bist_addr  (bist_tag_addr),
    .bist_wdata (bist_tag_wdata)
  );

  iodc_sram_256x32 u_state (
    .clk        (clk),
    .ce         (state_ce),
    .we         (c5_state_we),
    .addr       (sram_addr),
    .wdata      (c5_state_full),
    .rdata      (state_read),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_state_ce),
    .bist_we    (bist_state_we),
    .bist_addr  (bist_state_addr),
    .bist_wdata (bist_state_wdata)
  );

  assign tag_rdata = tag_read;
  assign state_rdata = state_read;

`ifndef SYNTHESIS
  // a snoop in S2 always finds the port free
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(snoop_valid && write_slot && snoop_op.type_ok && snoop_tracked));
      assert (!(op_valid && !space));
      assert (!(op_valid && !op_offer));
    end
  end
`endif

endmodule
