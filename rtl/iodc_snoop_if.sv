module iodc_snoop_if
  import iodc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         init_done,

  input  logic                         snp_req_valid,
  input  logic [63:0]                  snp_req_data,
  output logic                         snp_req_crd,
  output logic                         snp_rsp_valid,
  output logic [23:0]                  snp_rsp_data,
  input  logic                         snp_rsp_crd,

  output logic                         snp_s1_valid,
  output logic [3:0][ADDR_W-1:0]       snp_s1_addr,
  input  logic                         park_borrow,
  input  logic [ADDR_W-1:0]            park_addr,
  output logic                         s1_free,
  output logic [NUM_BANKS-1:0]         snp_s1_bank_valid,
  output snoop_op_t                    snp_s1_op,
  output logic [NUM_BANKS-1:0]         snp_s0_notice,
  input  logic [NUM_BANKS-1:0]         read_held,

  input  c5_event_e [NUM_BANKS-1:0]    c5_kind,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0] c5_snp_tag,
  input  logic [NUM_BANKS-1:0][3:0]    c5_rsp_type,
  input  logic [NUM_BANKS-1:0][2:0]    c5_snp_buf,

  input  logic                         drsp_valid,
  input  logic [3:0]                   drsp_type,
  input  logic [TAG_W-1:0]             drsp_tag,
  output logic                         drsp_ready,

  output logic                         empty,
  output logic [2:0]                   evt_snoop
);

  localparam int BUFFERS = 8;
  localparam int RSP_DEPTH = 8;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [3:0]        kind;
    logic [2:0]        buf_idx;
    logic [ADDR_W-1:0] addr;
  } pending_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [3:0]       kind;
    logic [2:0]       buf_idx;
  } response_t;

  function automatic logic [2:0] first_set(logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[2:0];
      end
    end
    return index;
  endfunction

  // S0 port register
  logic                 port_seen;
  logic [63:0]          port_data;
  logic                 port_clk;
  pending_t             port_snoop;

  // buffer tokens and credits
  logic [BUFFERS-1:0]   buffer_free;
  logic [BUFFERS-1:0]   buffer_free_next;
  logic                 token_clk;
  logic [3:0]           credit_pending;
  logic [3:0]           credit_pending_next;
  logic                 credits_given;
  logic                 credit_clk;
  logic                 event_release;
  logic [2:0]           event_release_buf;
  logic                 output_release;
  logic [2:0]           output_release_buf;
  logic                 initial_credits;

  // pending snoops
  pending_t             fifo [BUFFERS];
  logic [BUFFERS-1:0]   fifo_load;
  logic [BUFFERS-1:0]   fifo_clk;
  logic [2:0]           fifo_write_ptr;
  logic [2:0]           fifo_read_ptr;
  logic [3:0]           fifo_count;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 fifo_ctrl_clk;

  // S0 issue
  pending_t             candidate;
  logic                 candidate_valid;
  logic [1:0]           candidate_bank;
  logic                 issue;
  logic                 s2_valid;
  logic [1:0]           s2_bank;
  logic                 history_clk;
  logic                 s1_clk;

  // request slots
  logic [NUM_BANKS-1:0] slot_open;
  logic [NUM_BANKS-1:0] slot_next;
  logic                 slot_any;
  logic                 slot_any_next;
  logic                 slot_clk;

  // responses
  logic                 immediate_valid;
  response_t            immediate;
  response_t            rsp_imm_fifo [RSP_DEPTH];
  response_t            rsp_def_fifo [RSP_DEPTH];
  logic [2:0]           imm_write_ptr;
  logic [2:0]           imm_read_ptr;
  logic [3:0]           imm_count;
  logic [2:0]           def_write_ptr;
  logic [2:0]           def_read_ptr;
  logic [3:0]           def_count;
  logic                 imm_push;
  logic                 imm_pop;
  logic                 def_push;
  logic                 def_pop;
  logic                 bypass;
  logic                 rsp_load;
  logic                 take_deferred;
  logic                 last_deferred;
  response_t            rsp_next;
  logic                 rsp_next_immediate;
  logic [3:0]           rsp_credit;
  logic                 rsp_credit_seen;
  logic                 imm_clk;
  logic                 def_clk;
  logic                 rsp_ctrl_clk;
  logic                 rsp_out_clk;
  logic                 rsp_credit_clk;

  // capture
  iodc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (snp_req_valid | port_seen | rst),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_seen <= 1'b0;
    end else begin
      port_seen <= snp_req_valid;
    end
    port_data <= snp_req_data;
  end

  assign port_snoop.addr = port_data[39:0];
  assign port_snoop.kind = port_data[43:40];
  assign port_snoop.tag = port_data[63:44];
  assign port_snoop.buf_idx = first_set(buffer_free);
  assign evt_snoop = {2'd0, port_seen};

  // a buffer token is taken at capture and returned when the snoop waits in the table or its response leaves
  always_comb begin
    event_release = 1'b0;
    event_release_buf = '0;
    immediate_valid = 1'b0;
    immediate = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if ((c5_kind[b] == EV_SNP_WAIT) | (c5_kind[b] == EV_SNP_RECALL)) begin
        event_release = 1'b1;
        event_release_buf = c5_snp_buf[b];
      end
      if ((c5_kind[b] == EV_SNP_RESPOND) | (c5_kind[b] == EV_SNP_DROP_NEW)) begin
        immediate_valid = 1'b1;
        immediate.tag = c5_snp_tag[b];
        immediate.kind = c5_rsp_type[b];
        immediate.buf_idx = c5_snp_buf[b];
      end
    end
  end

  always_comb begin
    buffer_free_next = buffer_free;
    if (port_seen) begin
      buffer_free_next[port_snoop.buf_idx] = 1'b0;
    end
    if (event_release) begin
      buffer_free_next[event_release_buf] = 1'b1;
    end
    if (output_release) begin
      buffer_free_next[output_release_buf] = 1'b1;
    end
  end

  iodc_clock_gate u_gate_token (
    .clk         (clk),
    .enable      (port_seen | event_release | output_release | rst),
    .test_enable (scan_en),
    .gclk        (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst) begin
      buffer_free <= '1;
    end else begin
      buffer_free <= buffer_free_next;
    end
  end

  // all eight credits return once the reset sequence ends, then one per freed buffer
  assign initial_credits = init_done & ~credits_given;
  assign credit_pending_next = credit_pending + (initial_credits ? 4'd8 : 4'd0) + {3'd0, event_release} +
                               {3'd0, output_release} - {3'd0, credit_pending != 4'd0};

  iodc_clock_gate u_gate_credit (
    .clk         (clk),
    .enable      (initial_credits | event_release | output_release | (credit_pending != 4'd0) | snp_req_crd | rst),
    .test_enable (scan_en),
    .gclk        (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credit_pending <= '0;
      credits_given <= 1'b0;
      snp_req_crd <= 1'b0;
    end else begin
      credit_pending <= credit_pending_next;
      if (initial_credits) begin
        credits_given <= 1'b1;
      end
      snp_req_crd <= credit_pending != 4'd0;
    end
  end

  // pending snoops in arrival order, the port register going straight to S1 when none waits
  assign candidate_valid = (fifo_count != 4'd0) | port_seen;
  assign candidate = (fifo_count != 4'd0) ? fifo[fifo_read_ptr] : port_snoop;
  assign candidate_bank = candidate.addr[1:0];

  // a snoop never reads its bank two cycles after another one, whose write is reserved then, and never
  // follows a snoop of the same line in the next cycle, so that snoops of one line are three cycles apart
  // and the table's lock of an entry is set and cleared in order
  assign issue = init_done & candidate_valid &
                 ~(snp_s1_valid & (snp_s1_op.addr == candidate.addr)) &
                 ~(s2_valid & (s2_bank == candidate_bank)) &
                 ~slot_any;

  assign fifo_pop = issue & (fifo_count != 4'd0);
  assign fifo_push = port_seen & ((fifo_count != 4'd0) | ~issue);

  for (genvar i = 0; i < BUFFERS; i++) begin : g_fifo
    pending_t stored;

    assign fifo_load[i] = fifo_push & (fifo_write_ptr == i[2:0]);

    iodc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_load[i] | rst),
      .test_enable (scan_en),
      .gclk        (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      stored <= port_snoop;
    end

    assign fifo[i] = stored;
  end

  iodc_clock_gate u_gate_fifo_ctrl (
    .clk         (clk),
    .enable      (fifo_push | fifo_pop | rst),
    .test_enable (scan_en),
    .gclk        (fifo_ctrl_clk)
  );

  always_ff @(posedge fifo_ctrl_clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      snp_s0_notice[b] = issue & (candidate_bank == b[1:0]);
    end
  end

  // While a bank's queue head is held off from its read, the snoops of that bank that move to S1
  // within five cycles of each other form a run. After the third of a run no snoop moves for five
  // cycles or until the head reads, which leaves the head a cycle with no snoop read and no reserved
  // write, so snoops at the full credit rate cannot starve it. The slot stops every bank's snoops,
  // so that issue takes it from registers alone rather than through the candidate's bank, and the
  // clock gates take their enables from registers, off the path through issue.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_run
    logic       moved;
    logic [1:0] run_count;
    logic [2:0] run_age;
    logic [2:0] slot_left;
    logic [1:0] count_next;
    logic [2:0] age_next;
    logic [2:0] left_next;
    logic       run_clk;

    assign moved = snp_s0_notice[b] & read_held[b];
    assign slot_open[b] = slot_left != 3'd0;
    assign slot_next[b] = left_next != 3'd0;

    always_comb begin
      count_next = run_count;
      age_next = run_age;
      left_next = slot_left;
      if (~read_held[b]) begin
        count_next = '0;
        age_next = '0;
        left_next = '0;
      end else begin
        if (slot_open[b]) begin
          left_next = slot_left - 3'd1;
        end
        if (moved) begin
          age_next = '0;
          if ((run_count != 2'd0) & (run_age <= 3'd4)) begin
            count_next = run_count + 2'd1;
            if (run_count == 2'd2) begin
              count_next = '0;
              left_next = 3'd5;
            end
          end else begin
            count_next = 2'd1;
          end
        end else if (run_count != 2'd0) begin
          if (run_age == 3'd4) begin
            count_next = '0;
          end
          age_next = run_age + 3'd1;
        end
      end
    end


    iodc_clock_gate u_gate_run (
      .clk         (clk),
      .enable      (read_held[b] | (run_count != 2'd0) | slot_open[b] | rst),
      .test_enable (scan_en),
      .gclk        (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (rst) begin
        run_count <= '0;
        run_age <= '0;
        slot_left <= '0;
      end else begin
        run_count <= count_next;
        run_age <= age_next;
        slot_left <= left_next;
      end
    end
  end

  // issue takes the slot from one register, set from the runs' next state, to keep the
  // OR of the banks off the path from the snoop buffer to the tag SRAMs
  assign slot_any_next = |slot_next;

  iodc_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      ((slot_any_next != slot_any) | rst),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_any <= 1'b0;
    end else begin
      slot_any <= slot_any_next;
    end
  end

  // the snoop that reads its bank in this cycle
  iodc_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (snp_s1_valid | s2_valid | rst),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= snp_s1_valid;
    end
    s2_bank <= snp_s1_op.addr[1:0];
  end

  // S1 registers, with four address copies for the table match and one for the banks; in a cycle with no
  // snoop to issue, the table's copies take the line of a parked operation instead
  assign s1_free = ~issue;

  iodc_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (issue | snp_s1_valid | park_borrow | rst),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (rst) begin
      snp_s1_valid <= 1'b0;
      snp_s1_bank_valid <= '0;
    end else begin
      snp_s1_valid <= issue;
      for (int b = 0; b < NUM_BANKS; b++) begin
        snp_s1_bank_valid[b] <= issue & (candidate_bank == b[1:0]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      snp_s1_addr[c] <= issue ? candidate.addr : park_addr;
    end
    snp_s1_op.addr <= candidate.addr;
    snp_s1_op.tag <= candidate.tag;
    snp_s1_op.buf_idx <= candidate.buf_idx;
    snp_s1_op.type_ok <= (candidate.kind == SNP_INV) | (candidate.kind == SNP_DATA) | (candidate.kind == SNP_CUR);
  end

  // immediate responses from the banks and deferred ones from the table
  assign rsp_load = (rsp_credit != 4'd0) & ((imm_count != 4'd0) | immediate_valid | (def_count != 4'd0));
  assign take_deferred = (def_count != 4'd0) & (((imm_count == 4'd0) & ~immediate_valid) | ~last_deferred);
  assign imm_pop = rsp_load & ~take_deferred & (imm_count != 4'd0);
  assign bypass = rsp_load & ~take_deferred & (imm_count == 4'd0);
  assign def_pop = rsp_load & take_deferred;
  assign imm_push = immediate_valid & ~bypass;
  assign def_push = drsp_valid & drsp_ready;
  assign drsp_ready = def_count != 4'(RSP_DEPTH);

  always_comb begin
    if (take_deferred) begin
      rsp_next = rsp_def_fifo[def_read_ptr];
      rsp_next_immediate = 1'b0;
    end else if (imm_count != 4'd0) begin
      rsp_next = rsp_imm_fifo[imm_read_ptr];
      rsp_next_immediate = 1'b1;
    end else begin
      rsp_next = immediate;
      rsp_next_immediate = 1'b1;
    end
  end

  assign output_release = rsp_load & rsp_next_immediate;
  assign output_release_buf = rsp_next.buf_idx;

  iodc_clock_gate u_gate_imm (
    .clk         (clk),
    .enable      (imm_push | rst),
    .test_enable (scan_en),
    .gclk        (imm_clk)
  );

  always_ff @(posedge imm_clk) begin
    if (imm_push) begin
      rsp_imm_fifo[imm_write_ptr] <= immediate;
    end
  end

  iodc_clock_gate u_gate_def (
    .clk         (clk),
    .enable      (def_push | rst),
    .test_enable (scan_en),
    .gclk        (def_clk)
  );

  always_ff @(posedge def_clk) begin
    if (def_push) begin
      rsp_def_fifo[def_write_ptr] <= '{tag: drsp_tag, kind: drsp_type, buf_idx: 3'd0};
    end
  end

  iodc_clock_gate u_gate_rsp_ctrl (
    .clk         (clk),
    .enable      (imm_push | imm_pop | def_push | def_pop | rst),
    .test_enable (scan_en),
    .gclk        (rsp_ctrl_clk)
  );

  always_ff @(posedge rsp_ctrl_clk) begin
    if (rst) begin
      imm_write_ptr <= '0;
      imm_read_ptr <= '0;
      imm_count <= '0;
      def_write_ptr <= '0;
      def_read_ptr <= '0;
      def_count <= '0;
      last_deferred <= 1'b0;
    end else begin
      if (imm_push) begin
        imm_write_ptr <= imm_write_ptr + 3'd1;
      end
      if (imm_pop) begin
        imm_read_ptr <= imm_read_ptr + 3'd1;
      end
      imm_count <= imm_count + {3'd0, imm_push} - {3'd0, imm_pop};
      if (def_push) begin
        def_write_ptr <= def_write_ptr + 3'd1;
      end
      if (def_pop) begin
        def_read_ptr <= def_read_ptr + 3'd1;
      end
      def_count <= def_count + {3'd0, def_push} - {3'd0, def_pop};
      if (imm_pop | def_pop) begin
        last_deferred <= def_pop;
      end
    end
  end

  // S5 response register and response credits
  iodc_clock_gate u_gate_rsp_out (
    .clk         (clk),
    .enable      (rsp_load | snp_rsp_valid | rst),
    .test_enable (scan_en),
    .gclk        (rsp_out_clk)
  );

  always_ff @(posedge rsp_out_clk) begin
    if (rst) begin
      snp_rsp_valid <= 1'b0;
      snp_rsp_data <= '0;
    end else begin
      snp_rsp_valid <= rsp_load;
      if (rsp_load) begin
        snp_rsp_data <= {rsp_next.tag, rsp_next.kind};
      end
    end
  end

  iodc_clock_gate u_gate_rsp_credit (
    .clk         (clk),
    .enable      (snp_rsp_crd | rsp_credit_seen | rsp_load | rst),
    .test_enable (scan_en),
    .gclk        (rsp_credit_clk)
  );

  always_ff @(posedge rsp_credit_clk) begin
    if (rst) begin
      rsp_credit_seen <= 1'b0;
      rsp_credit <= '0;
    end else begin
      rsp_credit_seen <= snp_rsp_crd;
      if (rsp_credit_seen & ~rsp_load & (rsp_credit != 4'd15)) begin
        rsp_credit <= rsp_credit + 4'd1;
      end else if (~rsp_credit_seen & rsp_load) begin
        rsp_credit <= rsp_credit - 4'd1;
      end
    end
  end

  assign empty = (&buffer_free) & (imm_count == 4'd0) & (def_count == 4'd0) & ~port_seen;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(port_seen && buffer_free == '0));
      assert (!(imm_push && imm_count == 4'(RSP_DEPTH)));
      assert (slot_any == (|slot_open));
    end
  end
`endif

endmodule
