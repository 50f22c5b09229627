package iodc_pkg;

  // sizes
  localparam int ADDR_W = 40;
  localparam int TAG_W = 20;
  localparam int STREAM_W = 5;
  localparam int NUM_BANKS = 4;
  localparam int NUM_WAYS = 4;
  localparam int SET_W = 8;
  localparam int LINE_TAG_W = 30;
  localparam int RECALLS_PER_BANK = 4;
  localparam int NUM_RECALLS = 16;
  localparam int IDX_W = 7;
  localparam int BANK_QUEUE_DEPTH = 4;

  // main entries of the transaction table at a table depth: the home round trip, 12 for the table's own cycles,
  // 11 for the requests waiting for the home and completion ports, 2 kept for writebacks (specification, Table
  // depth)
  function automatic int main_entries(int table_depth);
    return table_depth + 25;
  endfunction

  // inbound opcodes
  localparam logic [3:0] OP_RDCUR = 4'd0;
  localparam logic [3:0] OP_RDOWN = 4'd1;
  localparam logic [3:0] OP_WRPOSTED = 4'd2;
  localparam logic [3:0] OP_WBMOD = 4'd3;
  localparam logic [3:0] OP_RELEASE = 4'd4;

  // home request opcodes
  localparam logic [3:0] HOP_RDCUR = 4'b0001;
  localparam logic [3:0] HOP_RDOWN = 4'b0010;
  localparam logic [3:0] HOP_WRPOSTED = 4'b0100;
  localparam logic [3:0] HOP_WBMOD = 4'b1000;
  localparam logic [3:0] HOP_RELEASE = 4'b1001;

  // completion types towards the I/O stack (the way goes in the two low bits)
  localparam logic [3:0] CMP_GRANT = 4'b0000;
  localparam logic [3:0] CMP_COMMIT = 4'b0100;
  localparam logic [3:0] CMP_RETRY_GRANTED = 4'b1000;
  localparam logic [3:0] CMP_DONE = 4'b1100;
  localparam logic [3:0] CMP_RETRY = 4'b1101;
  localparam logic [3:0] CMP_RECALL = 4'b1110;
  localparam logic [3:0] CMP_ERROR = 4'b1111;

  // snoop types
  localparam logic [3:0] SNP_INV = 4'd0;
  localparam logic [3:0] SNP_DATA = 4'd1;
  localparam logic [3:0] SNP_CUR = 4'd2;

  // snoop response types
  localparam logic [3:0] RSP_I = 4'd0;
  localparam logic [3:0] RSP_I_WB = 4'd1;
  localparam logic [3:0] RSP_I_REL = 4'd2;
  localparam logic [3:0] RSP_CONFLICT = 4'd3;
  localparam logic [3:0] RSP_WB_PEND = 4'd4;
  localparam logic [3:0] RSP_RETRY = 4'd5;
  localparam logic [3:0] RSP_ERROR = 4'b1111;

  // home completion types
  localparam logic [3:0] HCMP_GRANT = 4'd0;
  localparam logic [3:0] HCMP_DATA = 4'd1;
  localparam logic [3:0] HCMP_WB_ACK = 4'd2;

  // directory state codes
  localparam logic [1:0] DIR_INVALID = 2'b00;
  localparam logic [1:0] DIR_OWNED = 2'b01;

  // request word, laid out as ios_req_data and hom_req_data
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [2:0] attr;
    logic [STREAM_W-1:0] stream;
    logic [3:0] opcode;
    logic [ADDR_W-1:0] addr;
  } req_t;

  // dispatch to bank queue
  typedef enum logic [1:0] {
    BOP_LOOKUP = 2'd0,
    BOP_WB_VOL = 2'd1,
    BOP_WB_RECALL = 2'd2
  } bank_op_kind_e;

  typedef struct packed {
    bank_op_kind_e kind;
    logic [3:0] opcode;
    logic [STREAM_W-1:0] stream;
    logic [IDX_W-1:0] entry;
    logic [1:0] recall;
    logic retry;
    logic [ADDR_W-1:0] addr;
  } bank_op_t;

  // snoop issued at S1
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic type_ok;
    logic [2:0] buf_idx;
    logic [ADDR_W-1:0] addr;
  } snoop_op_t;

  // table match of a snoop, taken at S1 and kept current by the bank
  typedef enum logic [2:0] {
    SM_NONE = 3'd0,
    SM_RECALL = 3'd1,
    SM_WB = 3'd2,
    SM_OWN_WAIT = 3'd3,
    SM_HELD_NEW = 3'd4,
    SM_HELD_OLD = 3'd5
  } snp_match_e;

  typedef struct packed {
    snp_match_e kind;
    logic waiter;
    logic [3:0] recall;
    logic locked;
    logic [IDX_W-1:0] entry;
  } snp_match_t;

  // result of a bank operation at C5
  typedef enum logic [3:0] {
    EV_NONE = 4'd0,
    EV_REQ_HIT = 4'd1,
    EV_REQ_MISS_READ = 4'd2,
    EV_REQ_ALLOC = 4'd3,
    EV_REQ_RETRY = 4'd4,
    EV_WB_DONE = 4'd5,
    EV_SNP_RESPOND = 4'd6,
    EV_SNP_WAIT = 4'd7,
    EV_SNP_RECALL = 4'd8,
    EV_SNP_DROP_NEW = 4'd9
  } c5_event_e;

  typedef struct packed {
    c5_event_e kind;
    logic [ADDR_W-1:0] line;
    logic [IDX_W-1:0] entry;
    logic entry_valid;
    logic [1:0] way;
    logic victim_valid;
    logic [ADDR_W-1:0] victim;
    logic [STREAM_W-1:0] victim_stream;
    logic [1:0] recall;
    logic recall_valid;
    logic [TAG_W-1:0] snp_tag;
    logic [3:0] rsp_type;
    logic [2:0] snp_buf;
    logic wb_release;
    logic unlock;
    logic [IDX_W-1:0] unlock_entry;
  } c5_event_t;

  // dispatch claim outcomes
  typedef enum logic [1:0] {
    CL_BANK = 2'd0,
    CL_HOME = 2'd1,
    CL_RETRY = 2'd2,
    CL_ERROR = 2'd3
  } claim_outcome_e;

endpackage
