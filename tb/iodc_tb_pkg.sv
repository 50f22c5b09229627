package iodc_tb_pkg;

  // inbound opcodes
  localparam logic [3:0] OP_RDCUR = 4'd0;
  localparam logic [3:0] OP_RDOWN = 4'd1;
  localparam logic [3:0] OP_WRPOSTED = 4'd2;
  localparam logic [3:0] OP_WBMOD = 4'd3;
  localparam logic [3:0] OP_RELEASE = 4'd4;

  // completion types; grant, commit and retry-granted carry the way in bits 1:0
  localparam logic [1:0] CMP_GRANT = 2'b00;
  localparam logic [1:0] CMP_COMMIT = 2'b01;
  localparam logic [1:0] CMP_RETRY_GRANTED = 2'b10;
  localparam logic [3:0] CMP_DONE = 4'b1100;
  localparam logic [3:0] CMP_RETRY = 4'b1101;
  localparam logic [3:0] CMP_RECALL = 4'b1110;
  localparam logic [3:0] CMP_ERROR = 4'b1111;

  // snoop types and responses
  localparam logic [3:0] SNP_INV = 4'd0;
  localparam logic [3:0] SNP_DATA = 4'd1;
  localparam logic [3:0] SNP_CUR = 4'd2;
  localparam logic [3:0] RSP_I = 4'd0;
  localparam logic [3:0] RSP_IWB = 4'd1;
  localparam logic [3:0] RSP_IREL = 4'd2;
  localparam logic [3:0] RSP_CONFLICT = 4'd3;
  localparam logic [3:0] RSP_WBPEND = 4'd4;
  localparam logic [3:0] RSP_RETRY = 4'd5;
  localparam logic [3:0] RSP_ERROR = 4'd15;

  // home request opcodes, coded apart from the inbound ones
  localparam logic [3:0] HOP_RDCUR = 4'b0001;
  localparam logic [3:0] HOP_RDOWN = 4'b0010;
  localparam logic [3:0] HOP_RDOWN_WR = 4'b0100;
  localparam logic [3:0] HOP_WBMOD = 4'b1000;
  localparam logic [3:0] HOP_RELEASE = 4'b1001;

  // home completion types
  localparam logic [3:0] HCMP_GRANT = 4'd0;
  localparam logic [3:0] HCMP_DATA = 4'd1;
  localparam logic [3:0] HCMP_WBACK = 4'd2;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_HOME_MAP = 12'h004;
  localparam logic [11:0] REG_SOURCE_ID = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [11:0] REG_BIST_ADDR = 12'h018;
  localparam logic [11:0] REG_SCRATCH = 12'h01C;
  localparam logic [11:0] REG_CNT_REQUEST = 12'h020;
  localparam logic [11:0] REG_CNT_SNOOP = 12'h024;
  localparam logic [11:0] REG_CNT_EVICTION = 12'h028;
  localparam logic [11:0] REG_CNT_SNOOP_RECALL = 12'h02C;
  localparam logic [11:0] REG_CNT_RETRY = 12'h030;
  localparam logic [11:0] REG_CNT_HOME_REQUEST = 12'h034;
  localparam logic [11:0] REG_CNT_DIR_HIT = 12'h038;
  localparam logic [11:0] REG_CNT_COMPLETION = 12'h03C;
  localparam logic [11:0] REG_GQ_PEAK = 12'h040;

  localparam int STATUS_READY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_EMPTY = 4;
  localparam int STATUS_OWNED_ZERO = 5;

  localparam int ERROR_OPCODE = 3;
  localparam int ERROR_HOME_CMP = 4;

  // home tag {source id, generation, entry index}; the index covers TABLE_DEPTH + 25 main entries
`ifdef IODC_TABLE_DEPTH
  localparam int TABLE_DEPTH = `IODC_TABLE_DEPTH;
`else
  localparam int TABLE_DEPTH = 32;
`endif
  localparam int MAIN_ENTRIES = TABLE_DEPTH + 25;

  // completions that the completion queue and register hold while ios_cmp_ready is low
  localparam int COMPLETION_ROOM = 4 + 1;
  localparam int TAG_INDEX_BITS = $clog2(MAIN_ENTRIES);
  localparam int TAG_SOURCE_BITS = 19 - TAG_INDEX_BITS;

  // general requests the I/O stack may keep outstanding
  localparam int GENERAL_LIMIT = 60;

  // credits the block owns, and the most the mesh stop may grant
  localparam int SNOOP_BUFFERS = 8;
  localparam int HOME_CMP_BUFFERS = 8;
  localparam int CREDIT_MAX = 15;

  // run state shared by every part of the bench
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned rng_state = 32'h1234_5678;
  bit trace = 0;

  function automatic void note(string what);
    if (trace)
      $display("%0d: %s", cycle, what);
  endfunction

  string last_error = "";

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      last_error = what;
      if (errors <= 30)
        $display("BENCH ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void seed_rng(int unsigned seed);
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5bd1_e995;
    if (rng_state == 0)
      rng_state = 32'h1;
    repeat (8) void'(random32());
  endfunction

  // xorshift, so that both simulators draw the same sequence
  function automatic int unsigned random32();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int unsigned below(int unsigned n);
    if (n == 0)
      return 0;
    return random32() % n;
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return below(1000) < per_mille;
  endfunction

  // address fields
  function automatic logic [1:0] bank_of(logic [39:0] line);
    return line[1:0];
  endfunction

  function automatic logic [7:0] set_of(logic [39:0] line);
    return line[9:2];
  endfunction

  function automatic int location(logic [39:0] line, logic [1:0] way);
    return int'({line[1:0], line[9:2], way});
  endfunction

  function automatic int set_index(logic [39:0] line);
    return int'({line[1:0], line[9:2]});
  endfunction

  function automatic logic [39:0] make_line(int bank, int set, int tag);
    logic [39:0] line;
    line = '0;
    line[1:0] = bank[1:0];
    line[9:2] = set[7:0];
    line[39:10] = tag[29:0];
    return line;
  endfunction

  function automatic logic [71:0] pack_request(logic [39:0] line, logic [3:0] opcode, logic [4:0] stream,
                                               logic [2:0] attributes, logic [19:0] tag);
    return {tag, attributes, stream, opcode, line};
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_RDCUR: return "RdCur";
      OP_RDOWN: return "RdOwn";
      OP_WRPOSTED: return "WrPosted";
      OP_WBMOD: return "WbMod";
      OP_RELEASE: return "Release";
      default: return $sformatf("op%0d", opcode);
    endcase
  endfunction

  // inbound opcode that a home request code stands for, or 4'hF for a code that is never sent
  function automatic logic [3:0] home_opcode_of(logic [3:0] code);
    case (code)
      HOP_RDCUR: return OP_RDCUR;
      HOP_RDOWN: return OP_RDOWN;
      HOP_RDOWN_WR: return OP_WRPOSTED;
      HOP_WBMOD: return OP_WBMOD;
      HOP_RELEASE: return OP_RELEASE;
      default: return 4'hF;
    endcase
  endfunction

  function automatic logic [19:0] home_tag_source(logic [12:0] source_id);
    return 20'(source_id) << (TAG_INDEX_BITS + 1);
  endfunction

  function automatic logic [19:0] home_tag_source_mask();
    return 20'hFFFFF << (TAG_INDEX_BITS + 1);
  endfunction

  function automatic string completion_name(logic [3:0] kind);
    case (kind)
      CMP_DONE: return "Done";
      CMP_RETRY: return "Retry";
      CMP_RECALL: return "Recall";
      CMP_ERROR: return "Error";
      default: begin
        case (kind[3:2])
          CMP_GRANT: return $sformatf("Grant%0d", kind[1:0]);
          CMP_COMMIT: return $sformatf("Commit%0d", kind[1:0]);
          default: return $sformatf("RetryGranted%0d", kind[1:0]);
        endcase
      end
    endcase
  endfunction

  function automatic string response_name(logic [3:0] kind);
    case (kind)
      RSP_I: return "RspI";
      RSP_IWB: return "RspIWb";
      RSP_IREL: return "RspIRel";
      RSP_CONFLICT: return "RspConflict";
      RSP_WBPEND: return "RspWbPend";
      RSP_RETRY: return "RspRetry";
      RSP_ERROR: return "RspError";
      default: return $sformatf("rsp%0d", kind);
    endcase
  endfunction

endpackage
