package iodc_tb_mesh;
  import iodc_tb_pkg::*;
  import iodc_tb_ref::*;

  // knobs set by the test
  int unsigned home_round_trip = 47;
  bit snoop_on = 0;
  int unsigned snoop_period = 2;
  int unsigned snoop_per_mille = 1000;
  int unsigned snoop_owned_per_mille = 150;
  int unsigned snoop_error_per_mille = 0;
  bit snoop_one_per_line = 1;
  int snoop_bank = -1;
  int unsigned response_credit_limit = CREDIT_MAX;
  int unsigned request_credit_limit = CREDIT_MAX;
  int unsigned credit_per_mille = 1000;
  int unsigned credit_delay = 0;
  int unsigned snoop_untracked_per_mille = 0;
  bit [12:0] source_id = 0;
  int unsigned slow_extra [logic [39:0]];

  // credits
  int unsigned snoop_credits = 0;
  int unsigned home_cmp_credits = 0;
  int unsigned response_credits = 0;
  int unsigned request_credits = 0;
  int unsigned credit_start = 0;
  int unsigned snoop_credit_pulses = 0;
  int unsigned home_cmp_credit_pulses = 0;
  int unsigned response_credit_used [$];
  int unsigned request_credit_used [$];

  // home
  typedef struct {
    logic [19:0] tag;
    logic [39:0] line;
    logic [3:0] opcode;
    int unsigned arrival;
    int unsigned due;
  } home_request_t;
  home_request_t home_pending [$];
  bit home_tag_busy [logic [19:0]];
  int unsigned home_round_trip_min = 0;
  int unsigned home_round_trip_max = 0;
  int unsigned bad_completions_sent = 0;
  int bad_completions [$];

  // snoops to this block
  typedef struct {
    logic [39:0] line;
    logic [3:0] kind;
    int unsigned arrival;
    int unsigned serial;
    int unsigned low;
    int unsigned high;
    bit known;
    bit contended;
    bit recall_expected;
  } snoop_t;
  snoop_t snoops [logic [19:0]];
  bit [19:0] next_snoop_tag = 0;
  int unsigned last_snoop = 0;
  int unsigned snoops_window = 0;
  logic [39:0] resnoop_lines [$];
  int unsigned resnoop_due [$];
  logic [39:0] directed_snoops [$];
  logic [3:0] directed_kinds [$];
  int unsigned latency_max = 0;
  int unsigned latency_excused = 0;
  int unsigned latency_reason [6];
  bit bist_running = 0;
  int unsigned same_line_snoops = 0;
  int unsigned zero_credit_last = 0;
  int unsigned response_cycles [$];
  int unsigned response_grant_cycles [$];
  int unsigned recall_response_cycles [$];
  int response_credits_seen = 0;
  int unsigned answered_at [logic [39:0]];

  // response order: the decision cycle of each snoop is known from the snoop pipeline unless BIST held it
  typedef struct {
    int unsigned at;
    bit deferred;
    bit waited;
  } response_t;
  response_t responses [$];
  int unsigned unknown_snoops = 0;
  int unsigned unknown_last = 0;
  int unsigned last_immediate_decision = 0;
  int unsigned writeback_home_at [logic [39:0]];
  int unsigned order_immediate_judged = 0;
  int unsigned order_deferred_judged = 0;
  int unsigned deferred_waits = 0;
  int unsigned immediate_waits = 0;
  bit hold_response_credits = 0;

  // The snoop model keeps each snoop's move to S1, in arrival order, as the earliest and the latest cycle that
  // the rules allow. The two are equal wherever the ports fix the state of the snoop's bank; they differ where
  // the request slot may or may not have been open, because the bank's head request can't be timed.
  typedef struct {
    logic [19:0] tag;
    int bank;
    logic [39:0] line;
    int unsigned arrival;
    int unsigned low;
    int unsigned high;
    int writes;
    bit slot_held;
    bit slot_maybe;
  } move_t;
  move_t moves [$];
  int unsigned move_base = 1;
  int unsigned next_serial = 1;
  int unsigned low_next = 1;
  int unsigned high_next = 1;
  bit model_stale = 0;
  int unsigned slot_delayed = 0;
  int unsigned slot_delay_cycles = 0;
  int unsigned slot_maybe_delayed = 0;
  int unsigned decisions_exact = 0;
  int unsigned decisions_ranged = 0;
  int unsigned decision_range_max = 0;
  int unsigned answers_timed = 0;

  // runs of each bank while its head is held: exact, or only the chain of snoops that could form one
  int held_now [4];
  bit bank_exact [4];
  int unsigned run_count [4];
  int unsigned run_age [4];
  int unsigned run_last [4];
  int unsigned slot_left [4];
  int unsigned chain_count [4];
  int unsigned chain_end [4];

  // requests that may read their bank: timed from the transfer when nothing else is in flight, else known to
  // have passed only by their result
  typedef struct {
    int unsigned issued;
    logic [19:0] tag;
    logic [39:0] line;
    bit timed;
    bit writeback;
    int unsigned read;
  } bank_request_t;
  bank_request_t bank_requests [4][$];
  int unsigned timed_read [logic [19:0]];
  int unsigned timed_issued [logic [19:0]];
  int unsigned timed_writeback_read [logic [39:0]];
  int unsigned timed_writeback_issued [logic [39:0]];
  int unsigned timed_judged = 0;
  int unsigned timed_reads = 0;
  int unsigned timed_displaced = 0;
  int unsigned home_judged_at = 0;

  // cycles in which a home request was sent, for the timed requests that another one displaced
  localparam int unsigned HOME_SENT_HISTORY = 256;
  bit home_sent_in [int unsigned];

  // request latencies without contention
  localparam int unsigned MISS_CYCLES = 7;
  localparam int unsigned WRITEBACK_CYCLES = 7;
  localparam int unsigned HIT_CYCLES = 8;
  localparam int unsigned HOME_CMP_CYCLES = 3;
  int unsigned snapshot_judged = 0;
  int unsigned snapshot_after_read = 0;
  int unsigned snapshot_latency_max = 0;
  int unsigned snapshot_last_latency = 0;
  int unsigned ownership_judged = 0;
  int unsigned ownership_latency_max = 0;
  int unsigned writeback_judged = 0;
  int unsigned writeback_recall_judged = 0;
  int unsigned writeback_latency_max = 0;
  int unsigned hit_judged = 0;
  int unsigned hit_latency_max = 0;
  int unsigned home_cmp_judged = 0;
  int unsigned home_cmp_exempted = 0;
  int unsigned home_cmp_latency_max = 0;

  // snoops of a line that a request still has to complete, by arrival cycle
  localparam int unsigned LOCK_HISTORY = 65536;
  logic [39:0] lock_snoop_line [int unsigned];
  int unsigned lock_snoop_requests [int unsigned];
  logic [19:0] lock_snoop_tag [int unsigned];

  // request wait behind snoops of the bank; judged by kind: hits, misses, writebacks and releases
  localparam int unsigned SNOOP_WAIT_MAX = 12;
  int unsigned wait_judged [3];
  int unsigned wait_snooped = 0;
  int unsigned request_wait_max = 0;
  int unsigned request_wait_last = 0;
  int unsigned home_request_at [logic [39:0]];
  logic [19:0] home_request_tag [logic [39:0]];

  // home request credits as the block counts them
  int unsigned request_grant_cycles [$];
  int unsigned zero_request_credit_last = 0;

  function automatic void reset_state();
    snoop_credits = 0;
    home_cmp_credits = 0;
    response_credits = 0;
    request_credits = 0;
    credit_start = 32'hFFFF_FFFF;
    snoop_credit_pulses = 0;
    home_cmp_credit_pulses = 0;
    response_credit_used.delete();
    request_credit_used.delete();
    home_pending.delete();
    home_tag_busy.delete();
    home_round_trip_min = 32'hFFFF_FFFF;
    home_round_trip_max = 0;
    snoops.delete();
    directed_snoops.delete();
    directed_kinds.delete();
    resnoop_lines.delete();
    resnoop_due.delete();
    last_snoop = 0;
    model_clear();
    for (int b = 0; b < 4; b++) begin
      bank_requests[b].delete();
      held_now[b] = 0;
    end
    timed_read.delete();
    timed_issued.delete();
    timed_writeback_read.delete();
    timed_writeback_issued.delete();
    home_sent_in.delete();
    zero_credit_last = cycle;
    response_cycles.delete();
    response_grant_cycles.delete();
    recall_response_cycles.delete();
    response_credits_seen = 0;
    answered_at.delete();
    lock_snoop_line.delete();
    lock_snoop_requests.delete();
    lock_snoop_tag.delete();
    responses.delete();
    unknown_snoops = 0;
    unknown_last = cycle;
    last_immediate_decision = 0;
    writeback_home_at.delete();
    request_grant_cycles.delete();
    zero_request_credit_last = cycle;
    home_request_at.delete();
    home_request_tag.delete();
  endfunction

  function automatic int unsigned outstanding();
    return home_pending.size() + snoops.num() + directed_snoops.size() + resnoop_lines.size();
  endfunction

  // a test's own snoop, sent at the next chance
  function automatic void direct_snoop(logic [39:0] line, logic [3:0] kind);
    directed_snoops.push_back(line);
    directed_kinds.push_back(kind);
  endfunction

  function automatic void home_request_arrived(logic [71:0] data);
    home_request_t request;
    logic [39:0] line;
    logic [3:0] opcode;
    logic [19:0] tag;
    bit matched;
    line = data[39:0];
    opcode = home_opcode_of(data[43:40]);
    tag = data[71:52];
    count_home_request++;
    note($sformatf("hom_req %s line %h stream %0d tag %h", opcode_name(opcode), line, data[48:44], tag));
    check(request_credits > 0, "home request sent without a credit");
    if (request_credits > 0) begin
      request_credits--;
      if (credit_delay > 0)
        request_credit_used.push_back(cycle);
    end
    check(opcode != 4'hF, $sformatf("home request with code %b, which is no home opcode", data[43:40]));
    check((tag & home_tag_source_mask()) == home_tag_source(source_id),
          $sformatf("home request tag %h does not carry source id %h in its high bits", tag, source_id));
    check(int'(tag[TAG_INDEX_BITS-1:0]) < MAIN_ENTRIES,
          $sformatf("home request tag %h names entry %0d of %0d", tag, tag[TAG_INDEX_BITS-1:0], MAIN_ENTRIES));
    check(!home_tag_busy.exists(tag), $sformatf("home tag %h used twice while in flight", tag));
    matched = iodc_tb_stack::match_home_request(line, opcode, data[48:44], data[51:49], tag);
    check(matched, $sformatf("home request %s line %h stream %0d matches nothing the I/O stack sent", opcode_name(opcode),
                             line, data[48:44]));
    // an RspI that gives the line back may still wait for a response credit, and the two channels are not ordered
    if ((opcode == OP_RDOWN || opcode == OP_WRPOSTED) && tracked(line))
      check(!believed(line) || get(snoop_out, line) > 0,
            $sformatf("home request %s for line %h, which the home has granted to this block", opcode_name(opcode),
                      line));
    home_tag_busy[tag] = 1;
    home_request_at[line] = cycle;
    home_request_tag[line] = tag;
    note_home_sent();
    request.tag = tag;
    request.line = line;
    request.opcode = opcode;
    request.arrival = cycle;
    request.due = cycle + home_round_trip + (slow_extra.exists(line) ? slow_extra[line] : 0);
    home_pending.push_back(request);
    if (opcode == OP_WBMOD || opcode == OP_RELEASE) begin
      writeback_at_home_arrived(line);
      home_owned.delete(line);
      writeback_home_at[line] = cycle;
    end
    if (opcode <= OP_WRPOSTED && tracked(line))
      miss_latency(line, opcode, data[48:44], data[51:49]);
    if ((opcode == OP_WBMOD || opcode == OP_RELEASE) && tracked(line) && matched)
      writeback_latency(line, opcode);
  endfunction

  // No snoop of the bank can be decided from 2 to 10 cycles after the request's transfer, and none is held by
  // BIST. Decisions come three cycles after the move to S1.
  function automatic bit bank_clear(logic [39:0] line, int unsigned issued);
    if (unknown_last >= issued || model_stale)
      return 0;
    foreach (moves[i])
      if (moves[i].bank == bank_of(line) && moves[i].low != 0 && moves[i].low <= issued + 7 &&
          (moves[i].high == 0 || moves[i].high + 1 >= issued))
        return 0;
    return 1;
  endfunction

  // A request that meets no contention but snoops of its bank starts its bank read at most 12 cycles late, so
  // its latency exceeds the uncontended one by at most that much.
  function automatic void judge_wait(int kind, string what, int unsigned latency, int unsigned uncontended);
    int unsigned waited;
    if (latency < uncontended)
      return;
    waited = latency - uncontended;
    wait_judged[kind]++;
    request_wait_last = waited;
    if (waited > 0)
      wait_snooped++;
    if (waited > request_wait_max)
      request_wait_max = waited;
    check(waited <= SNOOP_WAIT_MAX,
          $sformatf("%s met no contention but snoops of its bank and waited %0d cycles behind them, more than %0d",
                    what, waited, SNOOP_WAIT_MAX));
  endfunction

  function automatic void note_home_sent();
    int unsigned oldest;
    home_sent_in[cycle] = 1;
    while (home_sent_in.first(oldest) && oldest + HOME_SENT_HISTORY < cycle)
      home_sent_in.delete(oldest);
  endfunction

  // A request that the model timed to its bank read keeps its uncontended latency from that read on.
  function automatic void judge_timed(logic [19:0] tag, int unsigned issued, string what, int unsigned latency,
                                      int unsigned uncontended, string result, bit home);
    if (!timed_read.exists(tag))
      return;
    if (timed_issued[tag] == issued)
      judge_read(timed_read[tag], issued, what, latency, uncontended, result, home);
    timed_read.delete(tag);
    timed_issued.delete(tag);
  endfunction

  // A late read can bring a request to the home picker together with a younger entry of another bank. The
  // picker passes one entry a cycle in an order that is free, so the home request goes in the first cycle, from
  // the one that its read gives, in which no other home request is sent.
  function automatic void judge_read(int unsigned read, int unsigned issued, string what, int unsigned latency,
                                     int unsigned uncontended, string result, bit home);
    int unsigned expected;
    int unsigned taken;
    expected = uncontended + read - (issued + 4);
    taken = 0;
    if (home)
      while (issued + expected + taken < cycle && home_sent_in.exists(issued + expected + taken))
        taken++;
    timed_judged++;
    if (home)
      home_judged_at = cycle;
    if (taken > 0 && latency == expected + taken)
      timed_displaced++;
    check(latency == expected + taken,
          $sformatf("%s read its bank at cycle %0d by the snoop model, %0d cycles late, and %s %0d cycles after its transfer, not %0d (%0d cycles taken by other home requests)",
                    what, read, read - (issued + 4), result, latency, expected + taken, taken));
  endfunction

  // the snapshot reads of the bank just before must have missed without contention too
  function automatic bit chain_clear(iodc_tb_stack::lookup_t record);
    for (int i = 0; i < record.chain; i++) begin
      logic [19:0] earlier;
      earlier = record.earlier_tag[i];
      if (!iodc_tb_stack::lookups.exists(earlier))
        return 0;
      if (iodc_tb_stack::lookups[earlier].issued != record.earlier_issued[i] ||
          iodc_tb_stack::lookups[earlier].home_at == 0 || !iodc_tb_stack::lookups[earlier].clear)
        return 0;
    end
    return 1;
  endfunction

  // A miss meets no contention when it is quiet at the port, no snoop of its bank reads within eight cycles
  // after it, the block holds a home request credit throughout, and any snapshot read of its bank in the two
  // cycles before it missed without contention too.
  function automatic void miss_latency(logic [39:0] line, logic [3:0] opcode, logic [4:0] stream,
                                       logic [2:0] attr);
    logic [19:0] tag;
    iodc_tb_stack::lookup_t record;
    int unsigned latency;
    bit clear;
    if (!iodc_tb_stack::lookup_home(line, opcode, stream, attr, tag))
      return;
    record = iodc_tb_stack::lookups[tag];
    latency = cycle - record.issued;
    if (opcode == OP_RDCUR) begin
      snapshot_last_latency = latency;
      if (latency > snapshot_latency_max)
        snapshot_latency_max = latency;
    end else if (latency > ownership_latency_max)
      ownership_latency_max = latency;
    check(latency >= MISS_CYCLES,
          $sformatf("%s of line %h sent its home request %0d cycles after its transfer, sooner than %0d",
                    opcode_name(opcode), line, latency, MISS_CYCLES));
    clear = record.quiet && zero_request_credit_last < record.issued && bank_clear(line, record.issued) &&
            chain_clear(record);
    if (clear) begin
      if (opcode == OP_RDCUR) begin
        snapshot_judged++;
        if (record.chain > 0)
          snapshot_after_read++;
      end else
        ownership_judged++;
      check(latency == MISS_CYCLES,
            $sformatf("%s of line %h missed without contention (%0d snapshot misses of its bank just before) and sent its home request %0d cycles after its transfer, not %0d",
                      opcode_name(opcode), line, record.chain, latency, MISS_CYCLES));
    end
    if (record.quiet && zero_request_credit_last < record.issued && record.chain == 0) begin
      judge_wait(1, $sformatf("%s miss of line %h", opcode_name(opcode), line), latency, MISS_CYCLES);
      judge_timed(tag, record.issued, $sformatf("%s miss of line %h", opcode_name(opcode), line), latency, MISS_CYCLES,
                  "sent its home request", 1);
    end
    iodc_tb_stack::lookups[tag].home_at = cycle;
    iodc_tb_stack::lookups[tag].clear = clear;
  endfunction

  // a writeback or release of a tracked line, from its transfer to its home request
  function automatic void writeback_latency(logic [39:0] line, logic [3:0] opcode);
    iodc_tb_stack::writeback_t sent;
    int unsigned latency;
    sent = iodc_tb_stack::writeback_matched;
    latency = cycle - sent.lookup.issued;
    if (latency > writeback_latency_max)
      writeback_latency_max = latency;
    check(latency >= WRITEBACK_CYCLES,
          $sformatf("%s of line %h sent its home request %0d cycles after its transfer, sooner than %0d",
                    opcode_name(opcode), line, latency, WRITEBACK_CYCLES));
    if (sent.lookup.quiet && zero_request_credit_last < sent.lookup.issued && bank_clear(line, sent.lookup.issued) &&
        chain_clear(sent.lookup)) begin
      writeback_judged++;
      if (sent.recall)
        writeback_recall_judged++;
      check(latency == WRITEBACK_CYCLES,
            $sformatf("%s of line %h (%s) met no contention and sent its home request %0d cycles after its transfer, not %0d",
                      opcode_name(opcode), line, sent.recall ? "recall answer" : "voluntary", latency,
                      WRITEBACK_CYCLES));
    end
    if (sent.lookup.quiet && zero_request_credit_last < sent.lookup.issued && sent.lookup.chain == 0) begin
      judge_wait(2, $sformatf("%s of line %h", opcode_name(opcode), line), latency, WRITEBACK_CYCLES);
      if (timed_writeback_read.exists(line) && timed_writeback_issued[line] == sent.lookup.issued)
        judge_read(timed_writeback_read[line], sent.lookup.issued, $sformatf("%s of line %h", opcode_name(opcode), line),
                   latency, WRITEBACK_CYCLES, "sent its home request", 1);
    end
    timed_writeback_read.delete(line);
    timed_writeback_issued.delete(line);
  endfunction

  // A completion meets no contention when no other beat is valid on ios_cmp_valid from the request's transfer
  // (or the home completion) until its own. A hit must also have been quiet at the port with its bank free of
  // snoops, and a completion after the home must meet no snoop of its line and no snoop of another request's
  // line in the two cycles before the home completion.
  function automatic void judge_completions();
    while (iodc_tb_stack::finished.size() > 0) begin
      iodc_tb_stack::finished_t done;
      int unsigned latency;
      done = iodc_tb_stack::finished.pop_front();
      if (done.hit) begin
        latency = done.valid_from - done.issued;
        if (latency > hit_latency_max)
          hit_latency_max = latency;
        check(latency >= HIT_CYCLES,
              $sformatf("%s: a directory hit valid on ios_cmp_valid %0d cycles after the request's transfer, sooner than %0d",
                        done.what, latency, HIT_CYCLES));
        if (done.looked_up && done.lookup.quiet && done.idle_before < done.issued &&
            bank_clear(done.line, done.issued) && chain_clear(done.lookup)) begin
          hit_judged++;
          check(latency == HIT_CYCLES,
                $sformatf("%s: a directory hit without contention, valid on ios_cmp_valid %0d cycles after the request's transfer, not %0d",
                          done.what, latency, HIT_CYCLES));
        end
        if (done.looked_up && done.lookup.quiet && done.lookup.chain == 0 && done.idle_before < done.issued) begin
          judge_wait(0, $sformatf("%s, a directory hit,", done.what), latency, HIT_CYCLES);
          judge_timed(done.tag, done.issued, $sformatf("%s, a directory hit,", done.what), latency, HIT_CYCLES,
                      "was valid on ios_cmp_valid", 0);
        end
      end else if (done.home_done != 0) begin
        latency = done.valid_from - done.home_done;
        if (latency > home_cmp_latency_max)
          home_cmp_latency_max = latency;
        check(latency >= HOME_CMP_CYCLES,
              $sformatf("%s: valid on ios_cmp_valid %0d cycles after its home completion, sooner than %0d", done.what,
                        latency, HOME_CMP_CYCLES));
        if (done.idle_before < done.home_done && !snooped_since(done.line, done.home_done > 8 ? done.home_done - 8 : 0)) begin
          if (lock_snooped(done.tag, done.home_done)) begin
            home_cmp_exempted++;
          end else begin
            home_cmp_judged++;
            check(latency == HOME_CMP_CYCLES,
                  $sformatf("%s: valid on ios_cmp_valid %0d cycles after its home completion without contention, not %0d",
                            done.what, latency, HOME_CMP_CYCLES));
          end
        end
      end
    end
  endfunction

  // A snoop that arrives in the two cycles before a home completion can lock the table entry of another request
  // of its line as that entry takes the completion pick, which holds the pick a cycle.
  function automatic bit lock_snooped(logic [19:0] tag, int unsigned home_done);
    for (int unsigned arrival = home_done > 2 ? home_done - 2 : 0; arrival < home_done; arrival++)
      if (lock_snoop_line.exists(arrival) && (lock_snoop_requests[arrival] > 1 || lock_snoop_tag[arrival] != tag))
        return 1;
    return 0;
  endfunction

  function automatic void note_lock_snoop(logic [39:0] line);
    int unsigned requests = 0;
    logic [19:0] tag = 0;
    int unsigned oldest;
    foreach (iodc_tb_stack::instances[other])
      if (iodc_tb_stack::instances[other].line == line) begin
        requests++;
        tag = 20'(other);
      end
    if (requests > 0) begin
      lock_snoop_line[cycle] = line;
      lock_snoop_requests[cycle] = requests;
      lock_snoop_tag[cycle] = tag;
    end
    while (lock_snoop_line.first(oldest) && oldest + LOCK_HISTORY < cycle) begin
      lock_snoop_line.delete(oldest);
      lock_snoop_requests.delete(oldest);
      lock_snoop_tag.delete(oldest);
    end
  endfunction

  // a snoop of the line outstanding, or answered, since the given cycle
  function automatic bit snooped_since(logic [39:0] line, int unsigned since);
    if (get(snoop_out, line) > 0)
      return 1;
    if (answered_at.exists(line) && answered_at[line] >= since)
      return 1;
    return 0;
  endfunction

  // a grant waits while a snoop of the same line is out, as a home serializes each line
  function automatic bit home_can_complete(home_request_t request);
    if (request.due > cycle)
      return 0;
    if ((request.opcode == OP_RDOWN || request.opcode == OP_WRPOSTED) && get(snoop_out, request.line) > 0)
      return 0;
    return 1;
  endfunction

  function automatic void home_complete(output bit valid, output logic [23:0] data);
    valid = 0;
    data = '0;
    if (home_cmp_credits == 0)
      return;

    if (bad_completions.size() > 0) begin
      logic [19:0] tag;
      logic [3:0] kind;
      int which;
      which = bad_completions.pop_front();
      tag = home_tag_source(source_id) | 20'(below(1 << (TAG_INDEX_BITS + 1)));
      kind = HCMP_GRANT;
      case (which)
        0: tag = home_tag_source(source_id ^ 13'(1 + below((1 << TAG_SOURCE_BITS) - 1))) |
                 (tag & ~home_tag_source_mask());
        1: kind = 4'd3 + 4'(below(13));
        2: begin
          while (home_tag_busy.exists(tag))
            tag = home_tag_source(source_id) | ((tag + 1) & ~home_tag_source_mask());
          kind = HCMP_DATA;
        end
        3: begin
          // a request at the home, answered with the wrong type
          if (home_pending.size() > 0) begin
            tag = home_pending[0].tag;
            kind = (home_pending[0].opcode == OP_RDCUR) ? HCMP_GRANT : HCMP_DATA;
          end else
            tag = home_tag_source(~source_id) | (tag & ~home_tag_source_mask());
        end
        default: begin
          // a request at the home, answered with the right type and the other generation
          if (home_pending.size() > 0) begin
            tag = home_pending[0].tag ^ (20'd1 << TAG_INDEX_BITS);
            kind = (home_pending[0].opcode == OP_RDCUR) ? HCMP_DATA : HCMP_GRANT;
          end else
            tag = home_tag_source(~source_id) | (tag & ~home_tag_source_mask());
        end
      endcase
      valid = 1;
      data = {tag, kind};
      home_cmp_credits--;
      bad_completions_sent++;
      return;
    end

    foreach (home_pending[i]) begin
      if (home_can_complete(home_pending[i])) begin
        home_request_t request;
        int unsigned trip;
        request = home_pending[i];
        home_pending.delete(i);
        home_tag_busy.delete(request.tag);
        trip = cycle - request.arrival;
        if (trip < home_round_trip_min)
          home_round_trip_min = trip;
        if (trip > home_round_trip_max)
          home_round_trip_max = trip;
        valid = 1;
        home_cmp_credits--;
        note($sformatf("hom_cmp for %s line %h tag %h", opcode_name(request.opcode), request.line, request.tag));
        case (request.opcode)
          OP_RDCUR: begin
            data = {request.tag, HCMP_DATA};
            iodc_tb_stack::home_completed(request.tag, request.line, 0);
          end
          OP_RDOWN, OP_WRPOSTED: begin
            data = {request.tag, HCMP_GRANT};
            if (tracked(request.line))
              home_owned[request.line] = 1;
            iodc_tb_stack::home_completed(request.tag, request.line, 1);
          end
          default: begin
            data = {request.tag, HCMP_WBACK};
            writeback_acknowledged(request.line);
          end
        endcase
        return;
      end
    end
  endfunction

  // a line the I/O stack holds for the share of snoops that recall, else a line of the same sets that the stack
  // never asks for, unless the test lets the other agent share the whole pool
  bit snoop_whole_pool = 0;

  function automatic logic [39:0] snoop_target();
    logic [39:0] line;
    for (int attempt = 0; attempt < 8; attempt++) begin
      line = iodc_tb_stack::pool_line();
      if (snoop_bank >= 0)
        line[1:0] = 2'(snoop_bank);
      if (chance(snoop_owned_per_mille)) begin
        int where;
        where = location(line, below(4));
        if (held_valid[where])
          line = held_line[where];
      end else if (!snoop_whole_pool)
        line[39:10] = 30'(iodc_tb_stack::pool_tag_base + iodc_tb_stack::pool_tags + below(64));
      if (snoop_untracked_per_mille > 0 && chance(snoop_untracked_per_mille))
        line[39:30] = iodc_tb_stack::untracked_high;
      if (!snoop_one_per_line || get(snoop_out, line) == 0)
        return line;
    end
    return line;
  endfunction

  // snoops of an untracked line that found two or more ownership requests of the line at the home
  int unsigned untracked_pair_snoops = 0;

  function automatic void note_untracked_snoop(logic [39:0] line);
    int unsigned waiting;
    if (tracked(line))
      return;
    waiting = 0;
    foreach (home_pending[i])
      if (home_pending[i].line == line && (home_pending[i].opcode == OP_RDOWN || home_pending[i].opcode == OP_WRPOSTED))
        waiting++;
    if (waiting >= 2)
      untracked_pair_snoops++;
  endfunction

  function automatic void send_snoop(output bit valid, output logic [63:0] data);
    snoop_t snoop;
    logic [39:0] line;
    logic [3:0] kind;
    valid = 0;
    data = '0;
    if (snoop_credits == 0)
      return;
    if (directed_snoops.size() > 0) begin
      line = directed_snoops.pop_front();
      kind = directed_kinds.pop_front();
    end else if (resnoop_lines.size() > 0 && resnoop_due[0] <= cycle && cycle - last_snoop >= snoop_period) begin
      line = resnoop_lines.pop_front();
      void'(resnoop_due.pop_front());
      kind = 4'(below(3));
    end else begin
      if (!snoop_on || cycle - last_snoop < snoop_period || !chance(snoop_per_mille))
        return;
      line = snoop_target();
      kind = chance(snoop_error_per_mille) ? 4'd3 + 4'(below(13)) : 4'(below(3));
    end
    while (snoops.exists(next_snoop_tag))
      next_snoop_tag++;
    snoop.line = line;
    snoop.kind = kind;
    snoop.arrival = cycle;
    note_lock_snoop(line);
    snoop.known = !bist_running && unknown_snoops == 0;
    snoop.contended = !snoop.known || (last_snoop != 0 && last_snoop + 1 == cycle);
    snoop.low = 0;
    snoop.high = 0;
    snoop.serial = 0;
    if (get(snoop_out, line) > 0)
      same_line_snoops++;
    if (snoop.known) begin
      model_add(next_snoop_tag, line);
      snoop.serial = next_serial - 1;
    end else begin
      unknown_snoops++;
      model_stale = 1;
    end
    snoop.recall_expected = holds(line) || recall_pending.exists(line) || get(writeback_to_block, line) > 0;
    note_untracked_snoop(line);
    snoops[next_snoop_tag] = snoop;
    snoop_credits--;
    last_snoop = cycle;
    snoops_window++;
    count_snoop++;
    snoop_out[line] = get(snoop_out, line) + 1;
    touch(line);
    valid = 1;
    data = {next_snoop_tag, kind, line};
    if (snoop.contended)
      note($sformatf("snp_req type %0d line %h tag %h (contended)", kind, line, next_snoop_tag));
    else
      note($sformatf("snp_req type %0d line %h tag %h", kind, line, next_snoop_tag));
    next_snoop_tag++;
  endfunction

  // snoop model
  function automatic void model_clear();
    moves.delete();
    move_base = next_serial;
    low_next = next_serial;
    high_next = next_serial;
    model_stale = 0;
    for (int b = 0; b < 4; b++)
      clear_runs(b);
  endfunction

  function automatic void clear_runs(int b);
    bank_exact[b] = 1;
    run_count[b] = 0;
    run_age[b] = 0;
    run_last[b] = 0;
    slot_left[b] = 0;
    chain_count[b] = 0;
    chain_end[b] = 0;
  endfunction

  // A snoop held by BIST is decided at least six cycles before the next snoop that the model times, so the
  // model starts again empty then.
  function automatic void model_add(logic [19:0] tag, logic [39:0] line);
    move_t entry;
    if (model_stale)
      model_clear();
    entry.tag = tag;
    entry.bank = bank_of(line);
    entry.line = line;
    entry.arrival = cycle;
    entry.low = 0;
    entry.high = 0;
    entry.slot_held = 0;
    entry.slot_maybe = 0;
    entry.writes = snoop_writes(line);
    moves.push_back(entry);
    next_serial++;
  endfunction

  // A snoop writes only when it invalidates a way: 0 when the directory holds no way for the line, 1 when it
  // holds the line owned with nothing else on it and a recall entry of the bank is certainly free, else 2.
  function automatic int snoop_writes(logic [39:0] line);
    int unsigned recalls;
    if (!tracked(line))
      return 0;
    if (!holds(line) && !believed(line) && get(request_out, line) == 0 && get(writeback_to_block, line) == 0 &&
        get(writeback_at_home, line) == 0 && !recall_pending.exists(line) && get(snoop_out, line) == 0)
      return 0;
    if (!holds(line) || get(request_out, line) != 0 || get(writeback_to_block, line) != 0 ||
        recall_pending.exists(line) || get(snoop_out, line) != 0 || set_pending[set_index(line)] != 0)
      return 2;
    recalls = 0;
    foreach (recall_pending[other])
      if (bank_of(other) == bank_of(line))
        recalls++;
    foreach (writeback_to_block[other])
      if (bank_of(other) == bank_of(line) && writeback_to_block[other] != 0)
        recalls++;
    foreach (snoops[tag])
      if (bank_of(snoops[tag].line) == bank_of(line) && snoops[tag].recall_expected)
        recalls++;
    return recalls <= 2 ? 1 : 2;
  endfunction

  // a request of a tracked line that may read its bank
  function automatic void take_requests();
    while (iodc_tb_stack::arrivals.size() > 0) begin
      iodc_tb_stack::arrival_t arrival;
      bank_request_t request;
      arrival = iodc_tb_stack::arrivals.pop_front();
      if (!tracked(arrival.line) && arrival.opcode <= OP_RELEASE)
        continue;
      // a writeback that answers a recall passes its bank without a read
      if (arrival.writeback && arrival.recall)
        continue;
      request.issued = arrival.issued;
      request.tag = arrival.tag;
      request.line = arrival.line;
      request.timed = arrival.timed;
      request.writeback = arrival.writeback;
      request.read = 0;
      bank_requests[bank_of(arrival.line)].push_back(request);
    end
  endfunction

  function automatic bit request_passed(bank_request_t request);
    if (request.timed)
      return request.read != 0;
    if (request.writeback) begin
      foreach (iodc_tb_stack::sent_writebacks[i])
        if (iodc_tb_stack::sent_writebacks[i].line == request.line &&
            iodc_tb_stack::sent_writebacks[i].lookup.issued == request.issued)
          return 0;
      return 1;
    end
    if (!iodc_tb_stack::instances.exists(request.tag))
      return 1;
    if (iodc_tb_stack::instances[request.tag].issued != request.issued)
      return 1;
    return iodc_tb_stack::passed_bank(iodc_tb_stack::instances[request.tag]);
  endfunction

  // read_held of the bank in this cycle: 1 when the head wanted its read in the cycle before and did not start
  // it, 0 when no request can be at the head, 2 when an untimed request may be held
  function automatic int head_held(int b);
    int held;
    while (bank_requests[b].size() > 0 && request_passed(bank_requests[b][0]))
      void'(bank_requests[b].pop_front());
    held = 0;
    foreach (bank_requests[b][i])
      if (bank_requests[b][i].issued + 5 <= cycle && !request_passed(bank_requests[b][i])) begin
        if (!bank_requests[b][i].timed)
          return 2;
        held = 1;
      end
    return held;
  endfunction

  function automatic void leave_exact(int b);
    bank_exact[b] = 0;
    if (slot_left[b] > 0)
      chain_count[b] = 3;
    else
      chain_count[b] = run_count[b];
    chain_end[b] = run_last[b];
  endfunction

  function automatic bit slot_possible(int b, int unsigned at);
    if (bank_exact[b])
      return slot_left[b] > 0;
    return chain_count[b] >= 3 && at <= chain_end[b] + 5;
  endfunction

  // the rules that keep the oldest snoop from moving, as certainly met or as possibly met
  function automatic bit move_blocked(int i, int unsigned at, bit certain);
    int b;
    b = moves[i].bank;
    for (int k = i - 1; k >= 0; k--) begin
      if (certain ? moves[k].low + 2 < at : moves[k].high + 2 < at)
        break;
      if (moves[k].bank == b && moves[k].low + 2 <= at && moves[k].high != 0 && moves[k].high + 2 >= at &&
          (!certain || moves[k].low == moves[k].high))
        return 1;
    end
    if (i > 0 && moves[i - 1].line == moves[i].line && moves[i - 1].low + 1 <= at && moves[i - 1].high != 0 &&
        moves[i - 1].high + 1 >= at && (!certain || moves[i - 1].low == moves[i - 1].high))
      return 1;
    // the slot of any bank stops every snoop
    for (int c = 0; c < 4; c++) begin
      if (certain && bank_exact[c] && slot_left[c] > 0) begin
        if (!moves[i].slot_held)
          slot_delayed++;
        moves[i].slot_held = 1;
        slot_delay_cycles++;
        return 1;
      end
      if (!certain && slot_possible(c, at)) begin
        moves[i].slot_maybe = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  // An immediate response leaves after its decision, so the snoop moved at the latest four cycles before it
  // and every older snoop a cycle earlier each. The latest timing takes that bound where it is lower.
  function automatic void answered_move(int unsigned serial);
    int i;
    int first;
    int unsigned bound;
    i = int'(serial - move_base);
    if (model_stale || serial < move_base || i >= moves.size() || cycle < 4)
      return;
    bound = cycle - 4;
    first = -1;
    for (int k = i; k >= 0 && bound >= moves[k].low && moves[k].low != 0; k--) begin
      if (moves[k].high != 0 && moves[k].high <= bound)
        break;
      if (moves[k].high == 0)
        first = k;
      moves[k].high = bound;
      note_move(k);
      bound--;
    end
    if (high_next <= serial && moves[i].high != 0)
      high_next = serial + 1;

    // Moves placed here were never moved by the latest timing, so they join the chains of their banks now.
    // Left out, a run that they complete goes unseen and the snoops behind its slot look late.
    if (first >= 0)
      for (int k = first; k <= i; k++)
        chain_add(k);
  endfunction

  // a move of a bank whose head may be held, in the chain of moves that could form a run
  function automatic void chain_add(int k);
    int b;
    b = moves[k].bank;
    if (bank_exact[b] || held_now[b] == 0)
      return;
    if (chain_count[b] == 0 || moves[k].low > chain_end[b] + 5)
      chain_count[b] = 1;
    else
      chain_count[b]++;
    if (moves[k].high > chain_end[b])
      chain_end[b] = moves[k].high;
  endfunction

  // a snoop of the bank may have moved, or certainly moved, in the given cycle
  function automatic bit moved_in(int b, int unsigned at, bit certain, bit writing);
    for (int k = int'(low_next - move_base) - 1; k >= 0; k--) begin
      if (moves[k].high != 0 && moves[k].high < at)
        break;
      if (moves[k].bank == b && moves[k].low <= at && (moves[k].high == 0 || moves[k].high >= at) &&
          (!writing || (certain ? moves[k].writes == 1 : moves[k].writes != 0)) &&
          (!certain || moves[k].low == moves[k].high))
        return 1;
    end
    return 0;
  endfunction

  function automatic void note_move(int i);
    if (snoops.exists(moves[i].tag) && snoops[moves[i].tag].arrival == moves[i].arrival) begin
      snoops[moves[i].tag].low = moves[i].low;
      snoops[moves[i].tag].high = moves[i].high;
    end
  endfunction

  // One cycle of the model: the oldest snoop moves in the earliest timing unless a rule certainly holds it,
  // and in the latest timing unless one may hold it; then the runs and the timed heads of each bank.
  function automatic void advance_model();
    int i;
    take_requests();
    for (int b = 0; b < 4; b++) begin
      held_now[b] = head_held(b);
      if (held_now[b] == 2 && bank_exact[b])
        leave_exact(b);
    end

    i = int'(low_next - move_base);
    if (i < moves.size() && moves[i].arrival + 2 <= cycle && !move_blocked(i, cycle, 1)) begin
      moves[i].low = cycle;
      low_next++;
      note_move(i);
    end
    i = int'(high_next - move_base);
    if (i < moves.size() && moves[i].arrival + 2 <= cycle && !move_blocked(i, cycle, 0)) begin
      moves[i].high = cycle;
      high_next++;
      note_move(i);
      if (moves[i].slot_maybe && !moves[i].slot_held)
        slot_maybe_delayed++;
      if (moves[i].low == cycle)
        note($sformatf("snoop of line %h moves to S1 at cycle %0d", moves[i].line, cycle));
      else
        note($sformatf("snoop of line %h moves to S1 at cycle %0d at the latest, %0d at the earliest", moves[i].line,
                       cycle, moves[i].low));
    end

    for (int b = 0; b < 4; b++) begin
      count_runs(b);
      head_read(b);
    end

    while (moves.size() > 0 && move_base < high_next && moves[0].high + 128 < cycle) begin
      void'(moves.pop_front());
      move_base++;
    end
  endfunction

  // The runs as the snoop interface keeps them while the head is held: the third snoop of a run within five
  // cycles of the one before opens the slot for five cycles. A cycle without a held head clears them at its
  // end, so the slot still holds the cycle after the head's read.
  function automatic void count_runs(int b);
    bit moved;
    bit unsure;
    if (held_now[b] == 0) begin
      clear_runs(b);
      return;
    end
    moved = 0;
    unsure = 0;
    for (int k = int'(low_next - move_base) - 1; k >= 0; k--) begin
      if (moves[k].high != 0 && moves[k].high < cycle)
        break;
      if (moves[k].bank == b) begin
        if (moves[k].low == cycle && moves[k].high == cycle)
          moved = 1;
        else
          unsure = 1;
      end
    end
    if (bank_exact[b] && unsure)
      leave_exact(b);
    if (bank_exact[b]) begin
      if (slot_left[b] > 0)
        slot_left[b]--;
      if (moved) begin
        if (run_count[b] != 0 && run_age[b] <= 4) begin
          if (run_count[b] == 2)
            slot_left[b] = 5;
          run_count[b] = (run_count[b] + 1) % 3;
        end else
          run_count[b] = 1;
        run_age[b] = 0;
        run_last[b] = cycle;
      end else if (run_count[b] != 0) begin
        if (run_age[b] == 4)
          run_count[b] = 0;
        run_age[b]++;
      end
    end else begin
      int k;
      k = int'(high_next - move_base) - 1;
      if (k >= 0 && moves[k].high == cycle && moves[k].bank == b)
        chain_add(k);
    end
  endfunction

  // A timed head reads in the first cycle from its fourth after the transfer in which no snoop of the bank
  // moves to S1, none moved two cycles before, and none that moved four cycles before writes. When the model
  // can't tell, the head is known from then on only by its result.
  function automatic void head_read(int b);
    foreach (bank_requests[b][i]) begin
      if (bank_requests[b][i].timed && bank_requests[b][i].read == 0 && bank_requests[b][i].issued + 4 <= cycle) begin
        if (!moved_in(b, cycle, 0, 0) && !moved_in(b, cycle - 2, 0, 0) && !moved_in(b, cycle - 4, 0, 1)) begin
          bank_requests[b][i].read = cycle;
          if (bank_requests[b][i].writeback) begin
            timed_writeback_read[bank_requests[b][i].line] = cycle;
            timed_writeback_issued[bank_requests[b][i].line] = bank_requests[b][i].issued;
          end else begin
            timed_read[bank_requests[b][i].tag] = cycle;
            timed_issued[bank_requests[b][i].tag] = bank_requests[b][i].issued;
          end
          timed_reads++;
          note($sformatf("request of line %h reads its bank at cycle %0d", bank_requests[b][i].line, cycle));
        end else if (!moved_in(b, cycle, 1, 0) && !moved_in(b, cycle - 2, 1, 0) && !moved_in(b, cycle - 4, 1, 1)) begin
          bank_requests[b][i].timed = 0;
          note($sformatf("request of line %h may read its bank at cycle %0d", bank_requests[b][i].line, cycle));
        end
        return;
      end
    end
  endfunction

  // 0 when nothing excuses a late answer, else the first reason found
  function automatic int answer_contended(snoop_t snoop);
    if (snoop.contended)
      return 1;
    if (zero_credit_last >= snoop.arrival)
      return 2;
    foreach (response_cycles[i])
      if (response_cycles[i] >= snoop.arrival + 5 && response_cycles[i] < cycle)
        return 4;
    foreach (recall_response_cycles[i])
      if (recall_response_cycles[i] >= snoop.arrival + 3 && recall_response_cycles[i] < cycle)
        return 5;
    return 0;
  endfunction

  // A snoop is decided three cycles after its move to S1, and its immediate response is ready then. Where the
  // model gives a snoop two moves, the earliest is held against early responses and the latest decides which
  // responses certainly waited. A deferred response is ready by the cycle after the first cycle of its
  // writeback's home request at the latest.
  function automatic void judge_order(snoop_t snoop, bit deferred, string what);
    response_t current;
    bit crossed;
    int unsigned oldest;
    current.at = cycle;
    current.deferred = deferred;
    current.waited = 0;
    crossed = 0;
    if (!deferred && snoop.known && snoop.low != 0) begin
      int unsigned decided;
      decided = snoop.low + 3;
      check(cycle > decided, $sformatf("%s: sent before the cycle after its decision at cycle %0d", what, decided));
      check(decided > last_immediate_decision,
            $sformatf("%s: decided at cycle %0d and sent after an immediate response decided at cycle %0d", what,
                      decided, last_immediate_decision));
      last_immediate_decision = decided;
      if (snoop.high != 0)
        decided = snoop.high + 3;
      else
        decided = cycle;
      current.waited = cycle > decided + 1;
      if (current.waited) begin
        immediate_waits++;
        for (int i = 0; i < responses.size(); i++)
          if (responses[i].deferred && responses[i].at > decided)
            crossed = 1;
        for (int i = 1; i < responses.size(); i++)
          if (responses[i - 1].deferred && responses[i].deferred && responses[i - 1].at > decided) begin
            check(0, $sformatf("%s: waited from cycle %0d while deferred responses went at cycles %0d and %0d in a row",
                               what, decided + 1, responses[i - 1].at, responses[i].at));
            break;
          end
        if (crossed)
          order_immediate_judged++;
      end
    end
    if (deferred && writeback_home_at.exists(snoop.line)) begin
      int unsigned ready;
      ready = writeback_home_at[snoop.line] + 1;
      if (ready > snoop.arrival && cycle > ready + 1) begin
        deferred_waits++;
        for (int i = 0; i < responses.size(); i++)
          if (!responses[i].deferred && responses[i].at > ready)
            crossed = 1;
        for (int i = 1; i < responses.size(); i++)
          if (responses[i - 1].waited && !responses[i].deferred && responses[i].at > ready) begin
            check(0, $sformatf("%s: ready by cycle %0d, but an immediate response that had waited (cycle %0d) was followed by another (cycle %0d)",
                               what, ready, responses[i - 1].at, responses[i].at));
            break;
          end
        if (crossed)
          order_deferred_judged++;
      end
    end
    responses.push_back(current);

    // no later response can wait from before the oldest snoop still unanswered
    oldest = cycle;
    foreach (snoops[tag])
      if (snoops[tag].arrival < oldest)
        oldest = snoops[tag].arrival;
    while (responses.size() > 0 && responses[0].at < oldest)
      void'(responses.pop_front());
  endfunction

  // An immediate response is ready in its decision cycle and leaves in the next one when the block holds a
  // response credit and no other response goes first. Judged only where the model timed the decision exactly,
  // before the answer itself bounds the latest timing.
  function automatic void judge_answer_cycle(snoop_t snoop, logic [3:0] kind);
    int unsigned decided;
    if (!snoop.known || snoop.low == 0 || snoop.low != snoop.high)
      return;
    decided = snoop.low + 3;
    if (cycle <= decided || zero_credit_last >= snoop.arrival)
      return;
    foreach (response_cycles[i])
      if (response_cycles[i] > decided && response_cycles[i] < cycle)
        return;
    answers_timed++;
    check(cycle == decided + 1,
          $sformatf("%s for snoop type %0d of line %h (arrived cycle %0d): decided at cycle %0d by the snoop model, with a response credit held and no other response sent since, but sent at cycle %0d",
                    response_name(kind), snoop.kind, snoop.line, snoop.arrival, decided, cycle));
  endfunction

  function automatic void response_arrived(logic [23:0] data);
    logic [3:0] kind;
    logic [19:0] tag;
    snoop_t snoop;
    logic [39:0] line;
    int unsigned since;
    int unsigned latency;
    int reason;
    string what;
    kind = data[3:0];
    tag = data[23:4];
    count_response[kind]++;
    note($sformatf("snp_rsp %s tag %h", response_name(kind), tag));
    check(response_credits > 0, "snoop response sent without a credit");
    if (response_credits > 0) begin
      response_credits--;
      if (credit_delay > 0)
        response_credit_used.push_back(cycle);
    end
    if (!snoops.exists(tag)) begin
      check(0, $sformatf("snoop response %s with tag %h matches no snoop", response_name(kind), tag));
      return;
    end
    if (kind != RSP_IWB && kind != RSP_IREL && snoops[tag].serial != 0) begin
      judge_answer_cycle(snoops[tag], kind);
      answered_move(snoops[tag].serial);
    end
    snoop = snoops[tag];
    snoops.delete(tag);
    line = snoop.line;
    if (snoop.high != snoop.arrival + 2)
      snoop.contended = 1;
    if (kind != RSP_IWB && kind != RSP_IREL && snoop.serial != 0) begin
      if (snoop.low == snoop.high)
        decisions_exact++;
      else begin
        decisions_ranged++;
        if (snoop.high > snoop.low + decision_range_max)
          decision_range_max = snoop.high - snoop.low;
      end
    end
    answered_at[line] = cycle;
    snoop_out[line] = get(snoop_out, line) - 1;
    touch(line);
    since = snoop.arrival > 40 ? snoop.arrival - 40 : 0;
    latency = cycle - snoop.arrival;
    what = $sformatf("%s for snoop type %0d of line %h (arrived cycle %0d)", response_name(kind), snoop.kind, line,
                     snoop.arrival);

    if (snoop.kind > SNP_CUR) begin
      check(kind == RSP_ERROR, $sformatf("%s: an unknown snoop type gets RspError", what));
    end else begin
      case (kind)
        RSP_I: begin
          check(!(believed(line) && (holds(line) || recall_pending.exists(line) ||
                  get(writeback_to_block, line) > 0)),
                $sformatf("%s: the I/O stack holds the line and the home believes it", what));
        end
        RSP_IWB, RSP_IREL: begin
          check(tracked(line), $sformatf("%s: an untracked line is never recalled", what));
          check(last_writeback_opcode.exists(line) && last_writeback_time[line] >= since &&
                last_writeback_opcode[line] == (kind == RSP_IWB ? OP_WBMOD : OP_RELEASE),
                $sformatf("%s: the I/O stack gave up the line in no matching way", what));
          count_snoop_recall++;
        end
        RSP_CONFLICT: begin
          check(get(ownership_out, line) > 0 || recent(ownership_end, line, snoop.arrival),
                $sformatf("%s: no ownership request of the I/O stack was in flight", what));
        end
        RSP_WBPEND: begin
          check(get(writeback_to_block, line) > 0 || get(writeback_at_home, line) > 0 ||
                recent(writeback_end, line, snoop.arrival > 8 ? snoop.arrival - 8 : 0),
                $sformatf("%s: no writeback of the line was in flight", what));
        end
        RSP_RETRY: begin
          check(tracked(line) && (snoop.recall_expected || holds(line) || recall_pending.exists(line) ||
                get(writeback_to_block, line) > 0 || recent(last_writeback_time, line, since) ||
                (believed(line) && get(ownership_out, line) > 0)),
                $sformatf("%s: the line needed no recall", what));
        end
        default: check(0, $sformatf("%s: undefined response type", what));
      endcase
    end

    // latency bound for snoops that need no recall
    if (kind != RSP_IWB && kind != RSP_IREL) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency <= 6)
        count_latency_checked++;
      else begin
        reason = answer_contended(snoop);
        if (reason == 0) begin
          count_latency_checked++;
          check(0, $sformatf("%s: answered %0d cycles after arrival without contention, bound 6", what, latency));
        end else begin
          latency_excused++;
          latency_reason[reason]++;
        end
      end
    end

    judge_order(snoop, kind == RSP_IWB || kind == RSP_IREL, what);
    if (!snoop.known)
      unknown_snoops--;

    // the home's view
    if (kind == RSP_I || kind == RSP_IWB || kind == RSP_IREL) begin
      home_owned.delete(line);
      iodc_tb_stack::revoke_grants(line);
    end

    // the home snoops again after RspRetry, and after RspConflict when it had already granted the line here
    if (kind == RSP_RETRY || (kind == RSP_CONFLICT && believed(line))) begin
      resnoop_lines.push_back(line);
      resnoop_due.push_back(cycle + 16 + below(16));
    end
  endfunction

  // A credit that the block has used goes back credit_delay cycles after the use. Credits not yet granted
  // since the reset go at once.
  function automatic bit credit_returns(int unsigned held, int unsigned limit, ref int unsigned used [$]);
    if (credit_delay == 0 || held + used.size() < limit)
      return 1;
    if (used.size() > 0 && used[0] + credit_delay <= cycle) begin
      void'(used.pop_front());
      return 1;
    end
    return 0;
  endfunction

  function automatic void step(input bit snp_req_crd, input bit snp_rsp_valid, input logic [23:0] snp_rsp_data,
                               input bit hom_req_valid, input logic [71:0] hom_req_data, input bit hom_cmp_crd,
                               output bit snp_req_valid, output logic [63:0] snp_req_data, output bit snp_rsp_crd,
                               output bit hom_req_crd, output bit hom_cmp_valid, output logic [23:0] hom_cmp_data);
    advance_model();
    judge_completions();

    // credits returned by the block
    if (snp_req_crd) begin
      snoop_credits++;
      snoop_credit_pulses++;
      check(snoop_credits <= SNOOP_BUFFERS, "more snoop credits returned than the block has buffers");
    end
    if (hom_cmp_crd) begin
      home_cmp_credits++;
      home_cmp_credit_pulses++;
      check(home_cmp_credits <= HOME_CMP_BUFFERS, "more home completion credits returned than the block has buffers");
    end

    if (snp_rsp_valid) begin
      response_arrived(snp_rsp_data);
      response_cycles.push_back(cycle);
      while (response_cycles.size() > 0 && response_cycles[0] + 64 < cycle)
        void'(response_cycles.pop_front());
      if (snp_rsp_data[3:0] == RSP_IWB || snp_rsp_data[3:0] == RSP_IREL)
        recall_response_cycles.push_back(cycle);
      while (recall_response_cycles.size() > 0 && recall_response_cycles[0] + 64 < cycle)
        void'(recall_response_cycles.pop_front());
    end
    if (hom_req_valid)
      home_request_arrived(hom_req_data);

    home_complete(hom_cmp_valid, hom_cmp_data);
    send_snoop(snp_req_valid, snp_req_data);

    // credits granted to the block
    snp_rsp_crd = 0;
    hom_req_crd = 0;
    if (cycle >= credit_start) begin
      if (!hold_response_credits && response_credits < response_credit_limit &&
          chance(credit_per_mille) && credit_returns(response_credits, response_credit_limit, response_credit_used)) begin
        snp_rsp_crd = 1;
        response_credits++;
        note("snp_rsp_crd");
      end
      if (request_credits < request_credit_limit &&
          chance(credit_per_mille) && credit_returns(request_credits, request_credit_limit, request_credit_used)) begin
        hom_req_crd = 1;
        request_credits++;
        note("hom_req_crd");
      end
    end
    // the block counts a credit pulse a few edges after the bench drives it
    if (snp_rsp_crd)
      response_grant_cycles.push_back(cycle);
    while (response_grant_cycles.size() > 0 && response_grant_cycles[0] + 3 <= cycle)
      void'(response_grant_cycles.pop_front());
    response_credits_seen = int'(response_credits) - response_grant_cycles.size();
    if (response_credits_seen <= 0)
      zero_credit_last = cycle;
    if (hom_req_crd)
      request_grant_cycles.push_back(cycle);
    while (request_grant_cycles.size() > 0 && request_grant_cycles[0] + 3 <= cycle)
      void'(request_grant_cycles.pop_front());
    if (int'(request_credits) - int'(request_grant_cycles.size()) <= 0)
      zero_request_credit_last = cycle;
    if (bist_running || unknown_snoops > 0)
      unknown_last = cycle;
  endfunction

endpackage
