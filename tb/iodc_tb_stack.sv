package iodc_tb_stack;
  import iodc_tb_pkg::*;
  import iodc_tb_ref::*;

  localparam int STREAMS = 32;
  localparam int PROGRAM_SIZE = 512;
  localparam int PROGRAM_AHEAD = 192;

  // knobs set by the test
  bit issue_on = 0;
  bit writeback_on = 0;
  int unsigned stream_count = 8;
  int unsigned stream_base = 0;
  int unsigned mix_rdcur = 300;
  int unsigned mix_rdown = 400;
  int unsigned mix_wrposted = 300;
  int unsigned mix_reserved = 0;
  int unsigned hit_per_mille = 200;
  int unsigned issue_per_mille = 1000;
  int unsigned writeback_per_mille = 10;
  int unsigned release_per_mille = 500;
  int unsigned cmp_ready_per_mille = 1000;
  int unsigned recall_delay_min = 0;
  int unsigned recall_delay_max = 0;
  int unsigned untracked_per_mille = 0;
  int unsigned pool_banks = 4;
  int unsigned pool_sets = 16;
  int unsigned pool_set_base = 0;
  int unsigned pool_set_stride = 1;
  int unsigned pool_tags = 10;
  int unsigned pool_tag_base = 1;
  bit avoid_busy = 1;
  bit allocate = 1;
  logic [9:0] untracked_high = 10'h3FF;

  // per-stream programs, reissued from the oldest retried request
  logic [3:0] program_opcode [STREAMS][PROGRAM_SIZE];
  logic [39:0] program_line [STREAMS][PROGRAM_SIZE];
  logic [1:0] program_attr [STREAMS][PROGRAM_SIZE];
  bit program_marker [STREAMS][PROGRAM_SIZE];
  int unsigned program_order [STREAMS][PROGRAM_SIZE];
  int unsigned program_count = 0;
  int unsigned program_end [STREAMS];
  int unsigned issue_index [STREAMS];
  int unsigned done_index [STREAMS];
  int unsigned epoch [STREAMS];
  bit need_marker [STREAMS];
  int unsigned stream_tags [STREAMS][$];

  typedef struct {
    int stream;
    int unsigned index;
    int unsigned epoch;
    logic [3:0] opcode;
    logic [39:0] line;
    logic [2:0] attr;
    int unsigned issued;
    bit tracked;
  } instance_t;
  instance_t instances [int unsigned];
  int unsigned next_tag = 0;

  // general requests that a test follows, by tag, with the completion of each
  bit follow_on = 0;
  instance_t followed [int unsigned];
  logic [3:0] followed_kind [int unsigned];

  // home requests of general requests; the home tag names a table entry, so a record is tied to a request only
  // when that request completes: the oldest record of the same line, opcode, stream and attributes sent after it
  typedef struct {
    logic [39:0] line;
    logic [3:0] opcode;
    logic [4:0] stream;
    logic [2:0] attr;
    logic [19:0] tag;
    int unsigned arrival;
    bit answered;
    int unsigned answered_at;
    bit granted;
    bit revoked;
  } home_record_t;
  home_record_t home_records [$];

  // general requests of tracked lines, for the latency from their lookup to the home request or completion
  typedef struct {
    int unsigned issued;
    logic [39:0] line;
    logic [3:0] opcode;
    logic [4:0] stream;
    logic [2:0] attr;
    bit quiet;
    int unsigned chain;
    logic [19:0] earlier_tag [2];
    int unsigned earlier_issued [2];
    int unsigned home_at;
    bit clear;
  } lookup_t;

  // writebacks waiting for the port: recall answers first, in arrival order
  typedef struct {
    logic [39:0] line;
    logic [3:0] opcode;
    logic [4:0] stream;
    int unsigned due;
    bit recall;
    logic [2:0] attr;
    lookup_t lookup;
  } writeback_t;
  writeback_t recall_answers [$];
  logic [39:0] forced_writebacks [$];
  writeback_t sent_writebacks [$];
  bit given_up_valid [4096];
  int unsigned given_up_time [4096];
  logic [39:0] given_up_line [4096];
  int unsigned recent_writeback [logic [39:0]];

  // request on the port, held until accepted
  bit port_valid = 0;
  logic [71:0] port_data = 0;
  bit port_is_writeback = 0;
  writeback_t port_writeback;
  int port_stream = 0;

  int unsigned accepted_total = 0;
  int unsigned accepted_window = 0;
  int unsigned ready_low_cycles = 0;
  int unsigned limit_hold_cycles = 0;
  int unsigned offer_idle_cycles = 0;
  int unsigned life_count = 0;
  longint unsigned life_sum = 0;
  int unsigned life_max = 0;
  int unsigned life_over_limit = 0;
  int unsigned general_out_max = 0;

  lookup_t lookups [logic [19:0]];
  int unsigned beat_at [$];
  logic [19:0] beat_tag [$];
  logic [39:0] beat_line [$];
  bit beat_snapshot [$];
  writeback_t writeback_matched;

  // completions performed without a retry, judged for latency by the mesh stop, which sees the snoops
  typedef struct {
    string what;
    logic [19:0] tag;
    logic [39:0] line;
    bit hit;
    bit looked_up;
    lookup_t lookup;
    int unsigned issued;
    int unsigned home_done;
    int unsigned valid_from;
    int unsigned idle_before;
  } finished_t;
  finished_t finished [$];

  // Requests as they transfer, for the snoop model. A general request is timed when nothing else is in flight
  // on its line, in its stream or ahead of it, so that it is the head of its bank queue from its fourth cycle.
  typedef struct {
    int unsigned issued;
    logic [19:0] tag;
    logic [39:0] line;
    logic [3:0] opcode;
    bit writeback;
    bit recall;
    bit timed;
  } arrival_t;
  arrival_t arrivals [$];

  // The oldest request of a stream waits for nothing but the completion port once the home has answered it, so
  // one that has not completed long after that has hung. The wait counts from the later of its home completion
  // and the first check that found it oldest.
  localparam int unsigned STALL_CYCLES = 2000;
  bit stall_reported [logic [19:0]];
  logic [19:0] oldest_tag [STREAMS];
  int unsigned oldest_from [STREAMS];
  bit oldest_known [STREAMS];
  int unsigned stall_wait_max = 0;
  string stall_wait_what = "";

  // the completion register as seen at the port
  bit cmp_waiting = 0;
  int unsigned cmp_valid_from = 0;
  int unsigned cmp_idle_before = 0;
  int unsigned cmp_last_valid = 0;

  function automatic void reset_state();
    for (int s = 0; s < STREAMS; s++) begin
      program_end[s] = 0;
      issue_index[s] = 0;
      done_index[s] = 0;
      epoch[s] = 0;
      need_marker[s] = 0;
      stream_tags[s].delete();
      oldest_known[s] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      given_up_valid[i] = 0;
      given_up_time[i] = 0;
      given_up_line[i] = '0;
    end
    instances.delete();
    follow_on = 0;
    followed.delete();
    followed_kind.delete();
    home_records.delete();
    recall_answers.delete();
    forced_writebacks.delete();
    sent_writebacks.delete();
    recent_writeback.delete();
    port_valid = 0;
    port_is_writeback = 0;
    lookups.delete();
    stall_reported.delete();
    finished.delete();
    cmp_waiting = 0;
    cmp_last_valid = 0;
    beat_at.delete();
    beat_tag.delete();
    beat_line.delete();
    beat_snapshot.delete();
    arrivals.delete();
  endfunction

  function automatic int unsigned outstanding();
    int unsigned n;
    n = instances.num() + recall_answers.size();
    if (port_valid)
      n++;
    for (int s = 0; s < STREAMS; s++)
      n += program_end[s] - issue_index[s];
    return n;
  endfunction

  function automatic bit line_busy(logic [39:0] line);
    if (get(request_out, line) > 0 || recall_pending.exists(line) || get(snoop_out, line) > 0)
      return 1;
    if (recent_writeback.exists(line) && recent_writeback[line] + 64 > cycle)
      return 1;
    if (port_valid && port_data[39:0] == line)
      return 1;
    return 0;
  endfunction

  function automatic logic [39:0] pool_line();
    int bank;
    int set;
    int tag;
    bank = below(pool_banks);
    set = pool_set_base + below(pool_sets) * pool_set_stride;
    tag = pool_tag_base + below(pool_tags);
    return make_line(bank, set, tag);
  endfunction

  // a held line from the pool, or none
  function automatic bit pick_held(output logic [39:0] line);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int where;
      logic [39:0] probe;
      probe = pool_line();
      where = location(probe, below(4));
      if (held_valid[where] && !line_busy(held_line[where])) begin
        line = held_line[where];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [3:0] pick_opcode();
    int unsigned total;
    int unsigned draw;
    total = mix_rdcur + mix_rdown + mix_wrposted + mix_reserved;
    draw = below(total);
    if (draw < mix_rdcur)
      return OP_RDCUR;
    if (draw < mix_rdcur + mix_rdown)
      return OP_RDOWN;
    if (draw < mix_rdcur + mix_rdown + mix_wrposted)
      return OP_WRPOSTED;
    return 4'd5 + 4'(below(11));
  endfunction

  function automatic logic [39:0] pick_line();
    logic [39:0] line;
    if (chance(hit_per_mille) && pick_held(line))
      return line;
    for (int attempt = 0; attempt < 8; attempt++) begin
      line = pool_line();
      if (chance(untracked_per_mille))
        line[39:30] = untracked_high;
      if (!avoid_busy || !line_busy(line))
        return line;
    end
    return line;
  endfunction

  function automatic void extend_program(int s, logic [3:0] opcode, logic [39:0] line);
    int slot;
    slot = program_end[s] % PROGRAM_SIZE;
    program_opcode[s][slot] = opcode;
    program_line[s][slot] = line;
    program_attr[s][slot] = 2'(below(4));
    program_marker[s][slot] = 0;
    program_order[s][slot] = program_count++;
    program_end[s]++;
  endfunction

  function automatic bit stream_can_issue(int s);
    return issue_index[s] - done_index[s] < PROGRAM_AHEAD;
  endfunction

  // build the next general request of a stream, from its program
  function automatic void issue_from(int s);
    int slot;
    logic [2:0] attr;
    if (issue_index[s] == program_end[s]) begin
      logic [3:0] opcode;
      logic [39:0] line;
      opcode = pick_opcode();
      line = pick_line();

      // without allocation an ownership request takes a held line, else an untracked one
      if (!allocate && (opcode == OP_RDOWN || opcode == OP_WRPOSTED) && tracked(line) && !holds(line))
        if (!pick_held(line))
          line[39:30] = untracked_high;
      extend_program(s, opcode, line);
    end
    slot = issue_index[s] % PROGRAM_SIZE;
    attr = {program_attr[s][slot], need_marker[s] | program_marker[s][slot]};
    port_valid = 1;
    port_is_writeback = 0;
    port_stream = s;
    port_data = pack_request(program_line[s][slot], program_opcode[s][slot], 5'(s), attr, 20'(next_tag));
  endfunction

  function automatic void next_free_tag();
    do
      next_tag = (next_tag + 1) % (1 << 20);
    while (instances.exists(next_tag));
  endfunction

  function automatic void choose_request();
    // recall answers first
    if (recall_answers.size() > 0 && recall_answers[0].due <= cycle) begin
      port_writeback = recall_answers.pop_front();
      port_valid = 1;
      port_is_writeback = 1;
      port_writeback.attr = 3'(below(8));
      port_data = pack_request(port_writeback.line, port_writeback.opcode, port_writeback.stream,
                               port_writeback.attr, 20'(random32()));
      return;
    end

    // voluntary writeback of a line with nothing of ours outstanding
    if (forced_writebacks.size() > 0 || (writeback_on && chance(writeback_per_mille))) begin
      logic [39:0] line;
      bit found;
      if (forced_writebacks.size() > 0) begin
        line = forced_writebacks.pop_front();
        found = holds(line);
      end else
        found = pick_held(line);
      if (found && get(request_out, line) == 0 && !recall_pending.exists(line)) begin
        int where;
        where = held_location[line];
        port_writeback.line = line;
        port_writeback.opcode = chance(release_per_mille) ? OP_RELEASE : OP_WBMOD;
        port_writeback.stream = 5'((stream_base + below(stream_count)) % STREAMS);
        port_writeback.recall = 0;
        given_up_valid[where] = 1;
        given_up_time[where] = 0;
        given_up_line[where] = line;
        give_up(where);
        port_valid = 1;
        port_is_writeback = 1;
        port_writeback.attr = 3'(below(8));
        port_data = pack_request(line, port_writeback.opcode, port_writeback.stream, port_writeback.attr,
                                 20'(random32()));
        return;
      end
    end

    if (!chance(issue_per_mille))
      return;

    // the obligation on general requests outstanding, from the port transfer to the completion's transfer
    if (instances.num() >= GENERAL_LIMIT) begin
      if (has_general_work())
        limit_hold_cycles++;
      return;
    end

    // streams with requests to resend or directed requests go first, oldest first
    begin
      int pick;
      pick = -1;
      for (int s = 0; s < STREAMS; s++)
        if (issue_index[s] != program_end[s] && stream_can_issue(s))
          if (pick < 0 || program_order[s][issue_index[s] % PROGRAM_SIZE] <
                          program_order[pick][issue_index[pick] % PROGRAM_SIZE])
            pick = s;
      if (pick >= 0) begin
        issue_from(pick);
        return;
      end
    end

    // new work
    if (issue_on) begin
      int start;
      start = below(stream_count);
      for (int k = 0; k < stream_count; k++) begin
        int s;
        s = (stream_base + (start + k) % stream_count) % STREAMS;
        if (stream_can_issue(s)) begin
          issue_from(s);
          return;
        end
      end
    end
  endfunction

  // general request life at the ports, from the request's transfer to its completion's
  function automatic void note_life(int unsigned life);
    life_count++;
    life_sum += life;
    if (life > life_max)
      life_max = life;
    if (life >= GENERAL_LIMIT)
      life_over_limit++;
  endfunction

  function automatic bit has_general_work();
    if (issue_on)
      return 1;
    for (int s = 0; s < STREAMS; s++)
      if (issue_index[s] != program_end[s] && stream_can_issue(s))
        return 1;
    return 0;
  endfunction

  function automatic void queue_writeback(logic [39:0] line);
    forced_writebacks.push_back(line);
  endfunction

  // a test's own request, sent once the stream's earlier requests have gone
  function automatic void direct(int stream, logic [3:0] opcode, logic [39:0] line, bit marker = 0);
    extend_program(stream, opcode, line);
    program_marker[stream][(program_end[stream] - 1) % PROGRAM_SIZE] = marker;
  endfunction

  function automatic bit holds_given_up(logic [39:0] line);
    return given_up_where(line) >= 0;
  endfunction

  function automatic int given_up_where(logic [39:0] line);
    for (int way = 0; way < 4; way++) begin
      int where;
      where = location(line, 2'(way));
      if (given_up_valid[where] && given_up_line[where] == line)
        return where;
    end
    return -1;
  endfunction

  // a request has passed its bank once it has completed or its home request has been seen
  function automatic bit passed_bank(instance_t inst);
    foreach (home_records[i])
      if (same_request(inst, home_records[i].line, home_records[i].opcode, 5'(home_records[i].stream),
                       home_records[i].attr) && home_records[i].arrival > inst.issued)
        return 1;
    return 0;
  endfunction

  // A request is quiet when everything sent before it has passed its bank, except snapshot reads of the same
  // bank in the two cycles before, and the table has room. Those reads are kept so that the latency checks can
  // ask whether they missed without contention too.
  function automatic lookup_t quiet_record(logic [39:0] line);
    lookup_t record;
    record.issued = cycle;
    record.line = line;
    record.quiet = writebacks_in_block == 0 &&
                   instances.num() + writebacks_at_home <= MAIN_ENTRIES - 6;
    record.chain = 0;
    record.home_at = 0;
    record.clear = 0;
    foreach (beat_at[i])
      if (beat_at[i] + 2 >= cycle) begin
        if (!beat_snapshot[i] || bank_of(beat_line[i]) != bank_of(line) || record.chain == 2)
          record.quiet = 0;
        else begin
          record.earlier_tag[record.chain] = beat_tag[i];
          record.earlier_issued[record.chain] = beat_at[i];
          record.chain++;
        end
      end
    foreach (instances[other])
      if (instances[other].issued + 2 < cycle && !passed_bank(instances[other]))
        record.quiet = 0;
    return record;
  endfunction

  function automatic void note_lookup(logic [19:0] tag, instance_t inst);
    lookup_t record;
    record = quiet_record(inst.line);
    record.opcode = inst.opcode;
    record.stream = 5'(inst.stream);
    record.attr = inst.attr;
    lookups[tag] = record;
  endfunction

  function automatic void note_beat(logic [19:0] tag, logic [39:0] line, bit snapshot);
    beat_at.push_back(cycle);
    beat_tag.push_back(tag);
    beat_line.push_back(line);
    beat_snapshot.push_back(snapshot);
    while (beat_at.size() > 0 && beat_at[0] + 2 < cycle) begin
      void'(beat_at.pop_front());
      void'(beat_tag.pop_front());
      void'(beat_line.pop_front());
      void'(beat_snapshot.pop_front());
    end
  endfunction

  // the lookup whose home request this is: the oldest of that line, opcode, stream and attributes still waiting
  function automatic bit lookup_home(logic [39:0] line, logic [3:0] opcode, logic [4:0] stream, logic [2:0] attr,
                                     output logic [19:0] tag);
    int unsigned oldest;
    bit found;
    found = 0;
    oldest = 0;
    tag = '0;
    // nested tests, because a read of an absent key of an associative array may create it
    foreach (lookups[t])
      if (lookups[t].home_at == 0 && lookups[t].line == line && lookups[t].opcode == opcode &&
          lookups[t].stream == stream && lookups[t].attr == attr && instances.exists(t))
        if (instances[t].issued == lookups[t].issued && (!found || lookups[t].issued < oldest)) begin
          tag = t;
          oldest = lookups[t].issued;
          found = 1;
        end
    return found;
  endfunction

  function automatic void accept_request();
    note($sformatf("ios_req %s line %h stream %0d attr %b tag %h", opcode_name(port_data[43:40]), port_data[39:0],
                   port_data[48:44], port_data[51:49], port_data[71:52]));
    accepted_total++;
    accepted_window++;
    if (port_is_writeback) begin
      arrival_t arrival;
      port_writeback.lookup = quiet_record(port_writeback.line);

      // A voluntary writeback reads its bank unless a recall of the line crosses it, which needs a snoop of
      // the line or a full set.
      arrival.issued = cycle;
      arrival.tag = '0;
      arrival.line = port_writeback.line;
      arrival.opcode = port_writeback.opcode;
      arrival.writeback = 1;
      arrival.recall = port_writeback.recall;
      arrival.timed = !port_writeback.recall && tracked(port_writeback.line) && port_writeback.lookup.quiet &&
                      port_writeback.lookup.chain == 0 && get(snoop_out, port_writeback.line) == 0 &&
                      !recall_pending.exists(port_writeback.line) && get(request_out, port_writeback.line) == 0 &&
                      set_held[set_index(port_writeback.line)] + set_pending[set_index(port_writeback.line)] < 4;
      arrivals.push_back(arrival);
      writeback_accepted(port_writeback.line, port_writeback.opcode);
      recent_writeback[port_writeback.line] = cycle;
      if (!port_writeback.recall && holds_given_up(port_writeback.line))
        given_up_time[given_up_where(port_writeback.line)] = cycle;
      sent_writebacks.push_back(port_writeback);
      note_beat('0, port_writeback.line, 0);
    end else begin
      instance_t inst;
      int s;
      s = port_stream;
      inst.stream = s;
      inst.index = issue_index[s];
      inst.epoch = epoch[s];
      inst.opcode = port_data[43:40];
      inst.line = port_data[39:0];
      inst.attr = port_data[51:49];
      inst.issued = cycle;
      inst.tracked = tracked(port_data[39:0]);
      instances[port_data[71:52]] = inst;
      if (follow_on)
        followed[port_data[71:52]] = inst;
      if (instances.num() > general_out_max)
        general_out_max = instances.num();
      check(instances.num() <= GENERAL_LIMIT, $sformatf("the I/O stack has %0d general requests outstanding",
                                                        instances.num()));
      stream_tags[s].push_back(port_data[71:52]);
      issue_index[s]++;
      need_marker[s] = 0;
      request_accepted(inst.line, inst.opcode);
      if (inst.opcode <= OP_WRPOSTED && inst.tracked)
        note_lookup(port_data[71:52], inst);
      note_beat(port_data[71:52], inst.line, inst.opcode == OP_RDCUR && inst.tracked);
      begin
        arrival_t arrival;
        arrival.issued = cycle;
        arrival.tag = port_data[71:52];
        arrival.line = inst.line;
        arrival.opcode = inst.opcode;
        arrival.writeback = 0;
        arrival.recall = 0;
        arrival.timed = inst.opcode <= OP_WRPOSTED && inst.tracked && lookups[port_data[71:52]].quiet &&
                        lookups[port_data[71:52]].chain == 0 && get(request_out, inst.line) == 1 &&
                        !recall_pending.exists(inst.line) && get(writeback_to_block, inst.line) == 0 &&
                        get(writeback_at_home, inst.line) == 0 && get(snoop_out, inst.line) == 0 &&
                        stream_tags[s].size() == 1;
        arrivals.push_back(arrival);
      end
      next_free_tag();
    end
    port_valid = 0;
  endfunction

  // the home saw a request: which of ours is it
  function automatic bit match_home_request(logic [39:0] line, logic [3:0] opcode, logic [4:0] stream,
                                            logic [2:0] passed, logic [19:0] home_tag);
    if (opcode == OP_WBMOD || opcode == OP_RELEASE) begin
      foreach (sent_writebacks[i])
        if (sent_writebacks[i].line == line && sent_writebacks[i].opcode == opcode) begin
          check(sent_writebacks[i].stream == stream && sent_writebacks[i].attr == passed,
                $sformatf("home %s for %h carries stream %0d attributes %b, the I/O stack sent stream %0d attributes %b",
                          opcode_name(opcode), line, stream, passed, sent_writebacks[i].stream,
                          sent_writebacks[i].attr));
          writeback_matched = sent_writebacks[i];
          sent_writebacks.delete(i);
          return 1;
        end
      return 0;
    end
    foreach (instances[tag])
      if (same_request(instances[tag], line, opcode, stream, passed)) begin
        home_record_t record;
        record.line = line;
        record.opcode = opcode;
        record.stream = stream;
        record.attr = passed;
        record.tag = home_tag;
        record.arrival = cycle;
        record.answered = 0;
        record.answered_at = 0;
        record.granted = 0;
        record.revoked = 0;
        home_records.push_back(record);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit same_request(instance_t inst, logic [39:0] line, logic [3:0] opcode, logic [4:0] stream,
                                      logic [2:0] attr);
    return inst.line == line && inst.opcode == opcode && inst.stream == int'(stream) && inst.attr == attr;
  endfunction

  function automatic void home_completed(logic [19:0] home_tag, logic [39:0] line, bit granted);
    foreach (home_records[i])
      if (!home_records[i].answered && home_records[i].tag == home_tag && home_records[i].line == line) begin
        home_records[i].answered = 1;
        home_records[i].answered_at = cycle;
        home_records[i].granted = granted;
        return;
      end
  endfunction

  // a snoop answered RspI, RspIWb or RspIRel takes back every grant of the line so far
  function automatic void revoke_grants(logic [39:0] line);
    foreach (home_records[i])
      if (home_records[i].line == line && home_records[i].answered)
        home_records[i].revoked = 1;
  endfunction

  function automatic bit home_records_granted(logic [39:0] line, int unsigned since);
    foreach (home_records[i])
      if (home_records[i].line == line && home_records[i].granted && home_records[i].arrival >= since)
        return 1;
    return 0;
  endfunction

  // the oldest home record this request can own, or -1
  function automatic int own_record(instance_t inst, bit granted);
    foreach (home_records[i])
      if (same_request(inst, home_records[i].line, home_records[i].opcode, 5'(home_records[i].stream),
                       home_records[i].attr) &&
          home_records[i].arrival > inst.issued && home_records[i].answered && (!granted || home_records[i].granted))
        return i;
    return -1;
  endfunction

  // records that no request still outstanding can own must have been answered and used
  function automatic void settle_records(instance_t inst, string what);
    int unsigned first_other;
    first_other = 32'hFFFF_FFFF;
    foreach (instances[tag])
      if (same_request(instances[tag], inst.line, inst.opcode, 5'(inst.stream), inst.attr) &&
          instances[tag].issued < first_other)
        first_other = instances[tag].issued;
    for (int i = home_records.size() - 1; i >= 0; i--)
      if (same_request(inst, home_records[i].line, home_records[i].opcode, 5'(home_records[i].stream),
                       home_records[i].attr) && home_records[i].arrival > inst.issued &&
          home_records[i].arrival <= first_other) begin
        check(home_records[i].answered, $sformatf("%s: completed before the home answered its request", what));
        check(!(home_records[i].granted && !home_records[i].revoked && tracked(inst.line) && !holds(inst.line) &&
                get(snoop_out, inst.line) == 0),
              $sformatf("%s: the home granted the line to no request that kept it, so the completion must be RetryGranted",
                        what));
        home_records.delete(i);
      end
  endfunction

  function automatic void rewind(instance_t inst);
    int s;
    s = inst.stream;
    epoch[s]++;
    issue_index[s] = inst.index;
    need_marker[s] = 1;
  endfunction

  function automatic void recall_arrived(logic [23:0] data);
    int where;
    logic [4:0] stream;
    where = int'(data[15:4]);
    stream = data[20:16];
    check(data[23:21] == 0, $sformatf("recall beat %h has bits 23:21 set", data));
    if (held_valid[where]) begin
      writeback_t answer;
      logic [39:0] line;
      line = held_line[where];
      check((held_streams[where] >> stream) & 1,
            $sformatf("recall of line %h names stream %0d, which never took the line", line, stream));
      recall_received(line, where);
      give_up(where);
      answer.line = line;
      answer.opcode = chance(release_per_mille) ? OP_RELEASE : OP_WBMOD;
      answer.stream = stream;
      answer.due = cycle + recall_delay_min;
      if (recall_delay_max > recall_delay_min)
        answer.due += below(recall_delay_max - recall_delay_min + 1);
      answer.recall = 1;
      recall_answers.push_back(answer);
    end else if (given_up_valid[where] && (given_up_time[where] == 0 || given_up_time[where] + 64 > cycle)) begin
      // the line was written back voluntarily just before; that writeback ends the recall
      given_up_valid[where] = 0;
      count_recall++;
      count_recall_crossed++;
      bank_recall_time[where >> 10] = cycle;
      touch(given_up_line[where]);
    end else begin
      check(0, $sformatf("recall of bank %0d set %0d way %0d, which the I/O stack does not hold",
                         where >> 10, (where >> 2) & 255, where & 3));
    end
  endfunction

  function automatic void take_at(logic [39:0] line, logic [1:0] way, int stream, string what);
    take(line, way, stream, what);
    given_up_valid[location(line, way)] = 0;
  endfunction

  function automatic void completion_arrived(logic [23:0] data);
    logic [3:0] kind;
    logic [19:0] tag;
    instance_t inst;
    int s;
    bit doomed;
    bit ownership;
    bit cause;
    int record;
    string what;
    finished_t done;
    kind = data[3:0];
    tag = data[23:4];
    count_kind[kind]++;
    note($sformatf("ios_cmp %s tag %h", completion_name(kind), tag));
    if (kind == CMP_RECALL) begin
      recall_arrived(data);
      return;
    end
    if (!instances.exists(tag)) begin
      check(0, $sformatf("completion %s with tag %h matches no request", completion_name(kind), tag));
      return;
    end
    inst = instances[tag];
    if (followed.exists(tag))
      followed_kind[tag] = kind;
    s = inst.stream;
    what = $sformatf("%s of %s line %h stream %0d tag %h", completion_name(kind), opcode_name(inst.opcode),
                     inst.line, s, tag);
    check(stream_tags[s].size() > 0 && stream_tags[s][0] == tag,
          $sformatf("%s: completion out of stream order (oldest is tag %h)", what,
                    stream_tags[s].size() > 0 ? stream_tags[s][0] : 0));
    for (int k = 0; k < stream_tags[s].size(); k++)
      if (stream_tags[s][k] == tag) begin
        stream_tags[s].delete(k);
        break;
      end
    instances.delete(tag);
    done.what = what;
    done.tag = tag;
    done.line = inst.line;
    done.hit = 0;
    done.looked_up = lookups.exists(tag);
    if (done.looked_up) begin
      done.lookup = lookups[tag];
      lookups.delete(tag);
    end
    done.issued = inst.issued;
    done.home_done = 0;
    done.valid_from = cmp_valid_from;
    done.idle_before = cmp_idle_before;
    note_life(cycle - inst.issued);
    cause = retry_has_cause(inst.line, inst.issued);
    request_completed(inst.line, inst.opcode);
    doomed = inst.epoch != epoch[s];
    ownership = inst.opcode == OP_RDOWN || inst.opcode == OP_WRPOSTED;

    if (kind == CMP_RETRY || kind[3:2] == CMP_RETRY_GRANTED)
      count_retry++;
    if (kind == CMP_ERROR)
      count_error_completion++;

    record = -1;
    if (kind[3:2] == CMP_RETRY_GRANTED || kind[3] == 0)
      record = own_record(inst, 1);
    else if (kind == CMP_DONE)
      record = own_record(inst, 0);
    if (record >= 0) begin
      done.home_done = home_records[record].answered_at;
      home_records.delete(record);
    end

    // retry-granted: the line is ours even though the request was not performed
    if (kind[3:2] == CMP_RETRY_GRANTED) begin
      check(ownership && inst.tracked, $sformatf("%s: only a tracked ownership request can end so", what));
      check(doomed, $sformatf("%s: RetryGranted for the first request of an episode or the one with the marker",
                              what));
      check(record >= 0, $sformatf("%s: the home never granted this request", what));
      take_at(inst.line, kind[1:0], s, what);
      if (!doomed)
        rewind(inst);
      settle_records(inst, what);
      return;
    end

    if (kind == CMP_RETRY) begin
      if (!doomed) begin
        count_retry_first++;
        check(cause || !inst.tracked, $sformatf("%s: Retry with no visible cause", what));
        rewind(inst);
      end
      settle_records(inst, what);
      return;
    end

    if (doomed) begin
      check(kind == CMP_ERROR && inst.opcode > OP_RELEASE,
            $sformatf("%s: a request sent after its stream's Retry must end in Retry or RetryGranted", what));
      settle_records(inst, what);
      return;
    end

    done_index[s] = inst.index + 1;
    if (kind == CMP_ERROR) begin
      check(inst.opcode > OP_RELEASE, $sformatf("%s: Error for a defined opcode", what));
      settle_records(inst, what);
      return;
    end
    check(inst.opcode <= OP_RELEASE, $sformatf("%s: a reserved opcode must end in Error", what));

    if (!inst.tracked) begin
      check(kind == CMP_DONE, $sformatf("%s: an untracked line ends in Done", what));
      check(record >= 0, $sformatf("%s: untracked request done before its home completion", what));
      finished.push_back(done);
      settle_records(inst, what);
      return;
    end

    case (inst.opcode)
      OP_RDCUR: begin
        check(kind == CMP_DONE, $sformatf("%s: a snapshot read ends in Done", what));
        if (record < 0) begin
          check(holds(inst.line), $sformatf("%s: a hit completed Done, but the line is no longer held (recalled or given up)",
                                            what));
          count_hit++;
        end
        done.hit = record < 0;
        finished.push_back(done);
      end
      OP_RDOWN, OP_WRPOSTED: begin
        check(kind[3:2] == (inst.opcode == OP_RDOWN ? CMP_GRANT : CMP_COMMIT),
              $sformatf("%s: wrong completion type for the opcode", what));
        if (record < 0) begin
          check(holds(inst.line) && held_location[inst.line] == location(inst.line, kind[1:0]),
                $sformatf("%s: no granted home request, so the line must already be held at that way", what));
          count_hit++;
        end
        if (kind[3] == 0)
          take_at(inst.line, kind[1:0], s, what);
        done.hit = record < 0;
        finished.push_back(done);
      end
      default: ;
    endcase
    settle_records(inst, what);
  endfunction

  function automatic void check_stalls();
    for (int s = 0; s < STREAMS; s++) begin
      logic [19:0] tag;
      int record;
      int unsigned waited;
      if (stream_tags[s].size() == 0)
        continue;
      tag = stream_tags[s][0];
      if (!oldest_known[s] || oldest_tag[s] != tag) begin
        oldest_known[s] = 1;
        oldest_tag[s] = tag;
        oldest_from[s] = cycle;
      end
      if (!instances.exists(tag) || stall_reported.exists(tag))
        continue;
      record = own_record(instances[tag], 0);
      if (record < 0)
        continue;
      waited = cycle - (home_records[record].answered_at > oldest_from[s] ? home_records[record].answered_at :
                        oldest_from[s]);
      if (waited > stall_wait_max) begin
        stall_wait_max = waited;
        stall_wait_what = $sformatf("%s of line %h stream %0d at cycle %0d", opcode_name(instances[tag].opcode),
                                    instances[tag].line, s, cycle);
      end
      if (waited > STALL_CYCLES) begin
        stall_reported[tag] = 1;
        check(0, $sformatf("%s of line %h stream %0d tag %h (sent at cycle %0d), the oldest of its stream, has not completed %0d cycles after its home completion at cycle %0d or its turn in the stream",
                           opcode_name(instances[tag].opcode), instances[tag].line, s, tag, instances[tag].issued,
                           waited, home_records[record].answered_at));
      end
    end
  endfunction

  // one cycle, at the falling edge: outputs seen are those the next rising edge acts on
  function automatic void step(input bit req_ready, input bit cmp_valid, input logic [23:0] cmp_data,
                               output bit req_valid, output logic [71:0] req_data, output bit cmp_ready);
    cmp_ready = chance(cmp_ready_per_mille);
    if (cycle % 64 == 0)
      check_stalls();
    if (cmp_valid && !cmp_waiting) begin
      cmp_valid_from = cycle;
      cmp_idle_before = cmp_last_valid;
    end
    if (cmp_valid)
      cmp_last_valid = cycle;
    cmp_waiting = cmp_valid && !cmp_ready;
    if (cmp_valid && cmp_ready) begin
      count_completion_beat();
      completion_arrived(cmp_data);
    end

    if (!port_valid)
      choose_request();
    req_valid = port_valid;
    req_data = port_data;
    if (!port_valid)
      offer_idle_cycles++;
    if (port_valid && !req_ready)
      ready_low_cycles++;
    if (port_valid && req_ready)
      accept_request();
  endfunction

  int unsigned completion_beats = 0;
  function automatic void count_completion_beat();
    completion_beats++;
  endfunction

endpackage
