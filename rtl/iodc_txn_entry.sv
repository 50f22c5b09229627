module iodc_txn_entry
  import iodc_pkg::*;
#(
  parameter int INDEX_W = 6,
  parameter bit GENERAL = 1'b1
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // claim at C2
  input  logic                                claim_hit,
  input  req_t                                claim_req,
  input  claim_outcome_e                      claim_outcome,
  input  logic                                wb_claim_hit,
  input  req_t                                wb_claim_req,
  input  logic                                wb_claim_tracked,
  input  logic                                claim_restart,
  input  logic [INDEX_W-1:0]                  claim_prev,
  input  logic                                claim_prev_valid,
  input  logic                                claim_park,
  input  logic                                park_issue,

  // restart mark
  input  logic                                mark_valid,
  input  logic [STREAM_W-1:0]                 mark_stream,

  // bank result at C5
  input  logic                                event_dir_hit,
  input  logic                                event_read_miss,
  input  logic                                event_alloc,
  input  logic                                event_retry,
  input  logic                                event_wb_done,
  input  logic                                event_drop_new,
  input  logic                                event_snoop_recall,
  input  logic [1:0]                          event_way,
  input  logic                                unlock_hit,

  // home
  input  logic                                hcmp_hit,
  input  logic                                hcmp_generation,
  input  logic [3:0]                          hcmp_type,
  input  logic                                home_issue,

  // completion
  input  logic                                cmp_issue,
  input  logic                                issue_valid,
  input  logic [INDEX_W-1:0]                  issue_index,
  input  logic                                issue_retry,

  // matches
  input  logic [ADDR_W-1:0]                   c2_addr,
  input  logic [ADDR_W-1:0]                   snp_addr,
  input  logic                                snp_valid,
  input  logic [NUM_BANKS-1:0][SET_W-1:0]     pin_set,

  output logic                                valid,
  output logic                                parked,
  output req_t                                req,
  output logic                                generation,
  output logic                                retry,
  output logic                                granted,
  output logic                                error,
  output logic                                held,
  output logic [1:0]                          way,
  output logic                                lock,
  output logic                                cmp_eligible,
  output logic                                cmp_soon,
  output logic                                home_eligible,
  output logic                                hcmp_apply,
  output logic                                wb_free,
  output logic                                c2_hit_main,
  output logic                                c2_hit_wb,
  output logic                                snp_hit_general,
  output logic                                snp_lock_general,
  output logic                                snp_own_wait,
  output logic                                snp_held_new,
  output logic                                snp_held_old,
  output logic                                snp_hit_wb,
  output logic [NUM_BANKS-1:0][NUM_WAYS-1:0]  pin_hit
);

  localparam logic [2:0] PH_CLAIMED = 3'd0;
  localparam logic [2:0] PH_WAIT_HOME = 3'd1;
  localparam logic [2:0] PH_HELD_NEW = 3'd2;
  localparam logic [2:0] PH_HELD_OLD = 3'd3;
  localparam logic [2:0] PH_DONE = 3'd4;

  logic                 payload_gclk;
  logic                 state_gclk;
  logic                 state_we;

  logic                 valid_q;
  logic                 is_wb_q;
  logic [2:0]           phase_q;
  logic [1:0]           way_q;
  logic                 way_valid_q;
  logic                 retry_q;
  logic                 granted_q;
  logic                 error_q;
  logic [INDEX_W-1:0]   prev_q;
  logic                 prev_valid_q;
  logic                 lock_q;
  logic                 home_sent_q;
  logic                 restart_q;
  logic                 parked_q;

  logic                 valid_d;
  logic                 is_wb_d;
  logic [2:0]           phase_d;
  logic [1:0]           way_d;
  logic                 way_valid_d;
  logic                 retry_d;
  logic                 granted_d;
  logic                 error_d;
  logic [INDEX_W-1:0]   prev_d;
  logic                 prev_valid_d;
  logic                 lock_d;
  logic                 home_sent_d;
  logic                 restart_d;
  logic                 parked_d;

  req_t                 req_q;
  logic                 generation_q;

  logic                 ownership;
  logic                 event_hit;
  logic                 wait_home;
  logic                 expected_type;
  logic                 inherit;
  logic                 marked;
  logic                 lock_set;
  logic                 c2_equal;
  logic                 snp_equal;
  logic                 pinning;
  logic [SET_W-1:0]     own_pin_set;
  logic [1:0]           own_bank;
  logic                 claimed;

  logic                 is_wb;
  logic                 general_claim;
  logic                 dir_hit;
  logic                 read_miss;
  logic                 alloc;
  logic                 req_retry;
  logic                 drop_new;
  logic                 snoop_recall;
  logic                 unlock;
  logic                 issued;
  logic                 park_done;

  // A general request claims only with three entries free, so it never takes one of the two highest;
  // their general-request logic is left out.
  assign is_wb = ~GENERAL | is_wb_q;
  assign general_claim = GENERAL & claim_hit;
  assign dir_hit = GENERAL & event_dir_hit;
  assign read_miss = GENERAL & event_read_miss;
  assign alloc = GENERAL & event_alloc;
  assign req_retry = GENERAL & event_retry;
  assign drop_new = GENERAL & event_drop_new;
  assign snoop_recall = GENERAL & event_snoop_recall;
  assign unlock = GENERAL & unlock_hit;
  assign issued = GENERAL & cmp_issue;
  assign park_done = GENERAL & park_issue;

  // request fields, written once at claim
  assign claimed = general_claim | wb_claim_hit;

  iodc_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (claimed | rst),
    .test_enable (scan_en),
    .gclk        (payload_gclk)
  );

  always_ff @(posedge payload_gclk) begin
    req_q <= wb_claim_hit ? wb_claim_req : claim_req;
  end

  // a home completion names the claim it answers, so one for an earlier use of the entry is dropped
  always_ff @(posedge payload_gclk) begin
    if (rst) begin
      generation_q <= 1'b0;
    end else begin
      generation_q <= ~generation_q;
    end
  end

  // decoded state
  assign ownership = (req_q.opcode == OP_RDOWN) | (req_q.opcode == OP_WRPOSTED);
  assign wait_home = valid_q & (phase_q == PH_WAIT_HOME);
  assign held = GENERAL & ((phase_q == PH_HELD_NEW) | (phase_q == PH_HELD_OLD));

  always_comb begin
    if (is_wb) begin
      expected_type = (hcmp_type == HCMP_WB_ACK);
    end else if (req_q.opcode == OP_RDCUR) begin
      expected_type = (hcmp_type == HCMP_DATA);
    end else begin
      expected_type = (hcmp_type == HCMP_GRANT);
    end
  end

  assign hcmp_apply = hcmp_hit & (hcmp_generation == generation_q) & wait_home & home_sent_q & expected_type;
  assign wb_free = hcmp_apply & is_wb;
  assign inherit = issue_valid & valid_q & prev_valid_q & (prev_q == issue_index);
  assign marked = mark_valid & valid_q & ~is_wb & ~restart_q & (req_q.stream == mark_stream);

  // address matches
  assign c2_equal = (req_q.addr == c2_addr);
  assign snp_equal = (snp_addr == req_q.addr);

  assign c2_hit_main = valid_q & ~is_wb & (phase_q != PH_DONE) & c2_equal;
  assign c2_hit_wb = valid_q & is_wb & c2_equal;

  // a completion leaving this cycle takes the entry out of the snoop's view
  assign snp_own_wait = wait_home & ~is_wb & ownership;
  assign snp_held_new = GENERAL & valid_q & (phase_q == PH_HELD_NEW);
  assign snp_held_old = GENERAL & valid_q & (phase_q == PH_HELD_OLD);
  assign snp_hit_general = snp_equal & ~issued & (snp_own_wait | snp_held_new | snp_held_old);
  assign snp_hit_wb = snp_equal & valid_q & is_wb;

  // only an entry with a way locks, because several requests of one untracked line can wait at the home
  // and the snoop carries a single entry index to unlock
  assign snp_lock_general = snp_hit_general & way_valid_q;
  assign lock_set = snp_valid & snp_lock_general;

  // pinned way of this entry's set
  assign own_bank = req_q.addr[1:0];
  assign own_pin_set = pin_set[own_bank];
  assign pinning = valid_q & ~is_wb & way_valid_q & ((phase_q == PH_WAIT_HOME) | held);

  always_comb begin
    pin_hit = '0;
    if (pinning & (req_q.addr[SET_W+1:2] == own_pin_set)) begin
      pin_hit[own_bank][way_q] = 1'b1;
    end
  end

  // picker requests; an entry that its home completion makes ready at the end of this cycle may be picked now,
  // since the pick is only acted on in the next cycle, when the entry's state and lock are read again
  assign cmp_eligible = valid_q & ~is_wb & ((phase_q == PH_DONE) | held) & ~prev_valid_q & ~lock_q;
  assign cmp_soon = hcmp_apply & ~is_wb & ~prev_valid_q;
  assign home_eligible = wait_home & ~home_sent_q;

  // next state
  assign event_hit = dir_hit | read_miss | alloc | req_retry | event_wb_done | drop_new | snoop_recall;
  assign state_we = rst | claimed | event_hit | unlock | hcmp_apply | issued | inherit | marked | lock_set | home_issue |
                    park_done;

  always_comb begin
    valid_d = valid_q;
    is_wb_d = is_wb_q;
    phase_d = phase_q;
    way_d = way_q;
    way_valid_d = way_valid_q;
    retry_d = retry_q;
    granted_d = granted_q;
    error_d = error_q;
    prev_d = prev_q;
    prev_valid_d = prev_valid_q;
    lock_d = lock_q;
    home_sent_d = home_sent_q;
    restart_d = restart_q;
    parked_d = parked_q;

    if (wb_claim_hit) begin
      valid_d = 1'b1;
      is_wb_d = 1'b1;
      way_d = 2'd0;
      way_valid_d = 1'b0;
      retry_d = 1'b0;
      granted_d = 1'b0;
      error_d = 1'b0;
      prev_d = '0;
      prev_valid_d = 1'b0;
      lock_d = 1'b0;
      home_sent_d = 1'b0;
      restart_d = 1'b0;
      parked_d = 1'b0;
      phase_d = wb_claim_tracked ? PH_CLAIMED : PH_WAIT_HOME;
    end else if (general_claim) begin
      valid_d = 1'b1;
      is_wb_d = 1'b0;
      way_d = 2'd0;
      way_valid_d = 1'b0;
      retry_d = (claim_outcome == CL_RETRY);
      granted_d = 1'b0;
      error_d = (claim_outcome == CL_ERROR);
      prev_d = claim_prev;
      prev_valid_d = claim_prev_valid;
      lock_d = 1'b0;
      home_sent_d = 1'b0;
      restart_d = claim_restart;
      parked_d = claim_park;
      case (claim_outcome)
        CL_BANK: phase_d = PH_CLAIMED;
        CL_HOME: phase_d = PH_WAIT_HOME;
        default: phase_d = PH_DONE;
      endcase
    end else begin
      // bank result; a hit, snapshot reads included, holds the way until its completion leaves
      if (dir_hit) begin
        phase_d = PH_HELD_OLD;
        way_d = event_way;
        way_valid_d = 1'b1;
      end

      if (read_miss | event_wb_done) begin
        phase_d = PH_WAIT_HOME;
      end

      if (alloc) begin
        phase_d = PH_WAIT_HOME;
        way_d = event_way;
        way_valid_d = 1'b1;
      end

      if (req_retry | drop_new | snoop_recall) begin
        phase_d = PH_DONE;
        retry_d = 1'b1;
      end

      if (drop_new) begin
        granted_d = 1'b0;
      end

      // home completion; untracked and snapshot requests are done, allocations now hold the line
      if (hcmp_apply) begin
        if (is_wb) begin
          valid_d = 1'b0;
        end else if (way_valid_q) begin
          phase_d = PH_HELD_NEW;
          granted_d = 1'b1;
        end else begin
          phase_d = PH_DONE;
        end
      end

      if (home_issue) begin
        home_sent_d = 1'b1;
      end

      if (park_done) begin
        parked_d = 1'b0;
      end

      if (issued) begin
        valid_d = 1'b0;
      end

      // the predecessor in the stream has completed; a retry passes on unless this entry restarted the stream
      if (inherit) begin
        prev_valid_d = 1'b0;
        retry_d = retry_d | (issue_retry & ~restart_q);
      end

      if (marked) begin
        retry_d = 1'b1;
      end

      if (unlock) begin
        lock_d = 1'b0;
      end

      if (lock_set) begin
        lock_d = 1'b1;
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
      is_wb_q <= 1'b0;
      phase_q <= PH_CLAIMED;
      way_q <= 2'd0;
      way_valid_q <= 1'b0;
      retry_q <= 1'b0;
      granted_q <= 1'b0;
      error_q <= 1'b0;
      prev_q <= '0;
      prev_valid_q <= 1'b0;
      lock_q <= 1'b0;
      home_sent_q <= 1'b0;
      restart_q <= 1'b0;
      parked_q <= 1'b0;
    end else begin
      valid_q <= valid_d;
      is_wb_q <= is_wb_d;
      phase_q <= phase_d;
      way_q <= way_d;
      way_valid_q <= way_valid_d;
      retry_q <= retry_d;
      granted_q <= granted_d;
      error_q <= error_d;
      prev_q <= prev_d;
      prev_valid_q <= prev_valid_d;
      lock_q <= lock_d;
      home_sent_q <= home_sent_d;
      restart_q <= restart_d;
      parked_q <= parked_d;
    end
  end

  assign valid = valid_q;
  assign parked = valid_q & parked_q;
  assign req = req_q;
  assign generation = generation_q;
  assign retry = retry_q;
  assign granted = granted_q;
  assign error = error_q;
  assign way = way_q;
  assign lock = lock_q;

endmodule
