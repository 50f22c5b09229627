package iodc_tb_ref;
  import iodc_tb_pkg::*;

  // lines the I/O stack holds, by directory location {bank, set, way}
  bit held_valid [4096];
  logic [39:0] held_line [4096];
  int unsigned held_streams [4096];
  int held_location [logic [39:0]];
  int unsigned set_held [1024];

  // what the home believes this block owns
  bit home_owned [logic [39:0]];
  bit [9:0] map_mask = 0;
  bit [9:0] map_match = 0;

  // activity on each line, for judging outcomes whose exact form depends on timing
  int unsigned request_out [logic [39:0]];
  int unsigned ownership_out [logic [39:0]];
  int unsigned ownership_end [logic [39:0]];
  int unsigned writeback_to_block [logic [39:0]];
  int unsigned writeback_at_home [logic [39:0]];
  int unsigned writeback_end [logic [39:0]];
  logic [3:0] last_writeback_opcode [logic [39:0]];
  int unsigned last_writeback_time [logic [39:0]];
  bit recall_pending [logic [39:0]];
  int unsigned recall_time [logic [39:0]];
  int unsigned snoop_out [logic [39:0]];
  int unsigned line_touched [logic [39:0]];
  int unsigned set_pending [1024];
  int unsigned set_pressure_time [1024];
  int unsigned bank_recall_time [4];

  // event counts, compared with the block's counters
  int unsigned count_inbound = 0;
  int unsigned count_general = 0;
  int unsigned count_writeback = 0;
  int unsigned count_snoop = 0;
  int unsigned count_recall = 0;
  int unsigned count_snoop_recall = 0;
  int unsigned count_retry = 0;
  int unsigned count_retry_first = 0;
  int unsigned count_home_request = 0;
  int unsigned count_completion = 0;
  int unsigned count_hit = 0;
  int unsigned count_error_completion = 0;
  int unsigned count_recall_crossed = 0;
  int unsigned count_kind [16];
  int unsigned count_response [16];
  int unsigned count_latency_checked = 0;
  int unsigned writebacks_in_block = 0;
  int unsigned writebacks_at_home = 0;

  function automatic void clear();
    for (int i = 0; i < 4096; i++) begin
      held_valid[i] = 0;
      held_line[i] = '0;
      held_streams[i] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      set_held[i] = 0;
      set_pending[i] = 0;
      set_pressure_time[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      bank_recall_time[i] = 0;
    held_location.delete();
    home_owned.delete();
    request_out.delete();
    ownership_out.delete();
    ownership_end.delete();
    writeback_to_block.delete();
    writeback_at_home.delete();
    writeback_end.delete();
    last_writeback_opcode.delete();
    last_writeback_time.delete();
    recall_pending.delete();
    recall_time.delete();
    snoop_out.delete();
    line_touched.delete();
    writebacks_in_block = 0;
    writebacks_at_home = 0;
  endfunction

  function automatic void clear_counts();
    count_inbound = 0;
    count_general = 0;
    count_writeback = 0;
    count_snoop = 0;
    count_recall = 0;
    count_snoop_recall = 0;
    count_retry = 0;
    count_home_request = 0;
    count_completion = 0;
    count_hit = 0;
    count_error_completion = 0;
  endfunction

  function automatic bit tracked(logic [39:0] line);
    return (line[39:30] & map_mask) == map_match;
  endfunction

  function automatic int unsigned get(ref int unsigned table_ [logic [39:0]], input logic [39:0] line);
    return table_.exists(line) ? table_[line] : 0;
  endfunction

  function automatic void touch(logic [39:0] line);
    line_touched[line] = cycle;
  endfunction

  function automatic bit recent(ref int unsigned table_ [logic [39:0]], input logic [39:0] line,
                                input int unsigned since);
    return table_.exists(line) && table_[line] >= since;
  endfunction

  function automatic bit holds(logic [39:0] line);
    return held_location.exists(line);
  endfunction

  function automatic bit believed(logic [39:0] line);
    return home_owned.exists(line);
  endfunction

  // set pressure: held lines plus ownership requests in flight fill the set
  function automatic void note_pressure(logic [39:0] line);
    int s;
    s = set_index(line);
    if (set_held[s] + set_pending[s] >= 4)
      set_pressure_time[s] = cycle;
  endfunction

  // requests
  function automatic void request_accepted(logic [39:0] line, logic [3:0] opcode);
    count_inbound++;
    count_general++;
    request_out[line] = get(request_out, line) + 1;
    if (request_out[line] > 1)
      touch(line);
    if (opcode == OP_RDOWN || opcode == OP_WRPOSTED) begin
      ownership_out[line] = get(ownership_out, line) + 1;
      set_pending[set_index(line)]++;
      note_pressure(line);
    end
  endfunction

  function automatic void request_completed(logic [39:0] line, logic [3:0] opcode);
    count_completion++;
    request_out[line] = get(request_out, line) - 1;
    if (request_out[line] > 0)
      touch(line);
    if (opcode == OP_RDOWN || opcode == OP_WRPOSTED) begin
      ownership_out[line] = get(ownership_out, line) - 1;
      ownership_end[line] = cycle;
      set_pending[set_index(line)]--;
    end
  endfunction

  // the I/O stack takes a line at a way (grant, commit or retry-granted)
  function automatic void take(logic [39:0] line, logic [1:0] way, int stream, string what);
    int where;
    where = location(line, way);
    check(believed(line), $sformatf("%s for line %h at way %0d, but the home has not granted the line to this block",
                                    what, line, way));
    check(!held_valid[where] || held_line[where] == line,
          $sformatf("%s for line %h names way %0d, which holds line %h (location double-booked)",
                    what, line, way, held_line[where]));
    if (holds(line))
      check(held_location[line] == where,
            $sformatf("%s for line %h names way %0d, but the line is held at way %0d",
                      what, line, way, held_location[line] & 3));
    if (held_valid[where] && held_line[where] != line)
      give_up(where);
    if (holds(line) && held_location[line] != where)
      give_up(held_location[line]);
    if (!held_valid[where]) begin
      held_valid[where] = 1;
      held_line[where] = line;
      held_streams[where] = 0;
      held_location[line] = where;
      set_held[where >> 2]++;
    end
    held_streams[where] |= 1 << stream;
    note_pressure(line);
  endfunction

  function automatic void give_up(int where);
    if (held_valid[where]) begin
      held_location.delete(held_line[where]);
      set_held[where >> 2]--;
    end
    held_valid[where] = 0;
  endfunction

  // writebacks and releases, from the I/O stack port to the home's acknowledgement
  function automatic void writeback_accepted(logic [39:0] line, logic [3:0] opcode);
    count_inbound++;
    count_writeback++;
    writeback_to_block[line] = get(writeback_to_block, line) + 1;
    writebacks_in_block++;
    last_writeback_opcode[line] = opcode;
    last_writeback_time[line] = cycle;
    if (recall_pending.exists(line))
      recall_pending.delete(line);
    touch(line);
  endfunction

  function automatic void writeback_at_home_arrived(logic [39:0] line);
    writeback_to_block[line] = get(writeback_to_block, line) - 1;
    if (writebacks_in_block > 0)
      writebacks_in_block--;
    writeback_at_home[line] = get(writeback_at_home, line) + 1;
    writebacks_at_home++;
    touch(line);
  endfunction

  function automatic void writeback_acknowledged(logic [39:0] line);
    writeback_at_home[line] = get(writeback_at_home, line) - 1;
    if (writebacks_at_home > 0)
      writebacks_at_home--;
    writeback_end[line] = cycle;
    touch(line);
  endfunction

  function automatic void recall_received(logic [39:0] line, int where);
    count_recall++;
    recall_pending[line] = 1;
    recall_time[line] = cycle;
    bank_recall_time[where >> 10] = cycle;
    touch(line);
  endfunction

  // a Retry for a request that was the oldest of its stream needs a cause the bench can see
  function automatic bit retry_has_cause(logic [39:0] line, int unsigned issued);
    int unsigned since;
    int s;
    since = (issued > 24) ? issued - 24 : 0;
    s = set_index(line);
    if (get(request_out, line) > 1 || get(snoop_out, line) > 0 || recall_pending.exists(line))
      return 1;
    if (get(writeback_to_block, line) > 0 || get(writeback_at_home, line) > 0)
      return 1;
    if (recent(line_touched, line, since) || recent(writeback_end, line, since))
      return 1;
    if (set_pressure_time[s] >= since || bank_recall_time[bank_of(line)] >= since)
      return 1;
    return 0;
  endfunction

endpackage
