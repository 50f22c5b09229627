`timescale 1ns/1ps

module iodc_tb;
  import iodc_tb_pkg::*;
  import iodc_tb_ref::*;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        pclk = 0;
  logic        presetn = 0;

  logic        ios_req_valid = 0;
  logic        ios_req_ready;
  logic [71:0] ios_req_data = '0;
  logic        ios_cmp_valid;
  logic        ios_cmp_ready = 0;
  logic [23:0] ios_cmp_data;
  logic        snp_req_valid = 0;
  logic [63:0] snp_req_data = '0;
  logic        snp_req_crd;
  logic        snp_rsp_valid;
  logic [23:0] snp_rsp_data;
  logic        snp_rsp_crd = 0;
  logic        hom_req_valid;
  logic [71:0] hom_req_data;
  logic        hom_req_crd = 0;
  logic        hom_cmp_valid = 0;
  logic [23:0] hom_cmp_data = '0;
  logic        hom_cmp_crd;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // a netlist has no parameter, so the depth is passed only when a define sets it
`ifdef IODC_TABLE_DEPTH
  iodc #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) dut (
`else
  iodc dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .ios_req_valid (ios_req_valid),
    .ios_req_ready (ios_req_ready),
    .ios_req_data  (ios_req_data),
    .ios_cmp_valid (ios_cmp_valid),
    .ios_cmp_ready (ios_cmp_ready),
    .ios_cmp_data  (ios_cmp_data),
    .snp_req_valid (snp_req_valid),
    .snp_req_data  (snp_req_data),
    .snp_req_crd   (snp_req_crd),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_data  (snp_rsp_data),
    .snp_rsp_crd   (snp_rsp_crd),
    .hom_req_valid (hom_req_valid),
    .hom_req_data  (hom_req_data),
    .hom_req_crd   (hom_req_crd),
    .hom_cmp_valid (hom_cmp_valid),
    .hom_cmp_data  (hom_cmp_data),
    .hom_cmp_crd   (hom_cmp_crd),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  iodc_tb_apb apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // clocks; pclk is offset so that the two edges drift apart
  real clk_period = 1.176;
  real pclk_period = 5.0;
  real pclk_offset = 1.37;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_offset);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle++;

  // run state
  string test = "workload";
  int unsigned seed = 1;
  int unsigned home_rt = TABLE_DEPTH - 1;
  string load_mix = "mixed";
  int unsigned miss_window = 40000;
  int unsigned miss_warm_up = 6000;
  int unsigned released_at = 0;
  bit in_reset = 1;
  int unsigned reset_cycles = 0;
  bit traffic_off = 0;
  int unsigned bist_quiet_until = 0;
  bit quiet_ports = 0;
  int unsigned cmp_run = 0;
  int unsigned cmp_run_max = 0;
  int unsigned snoops_out_max = 0;
  int unsigned min_checks = 100;
  int unsigned error_limit = 40;
  int unsigned ready_check_from = 32'hFFFF_FFFF;
  int unsigned writeback_busy_until = 0;
  int unsigned ready_checked = 0;
  int unsigned accesses_since = 0;

  // neighbours, once a cycle at the falling edge
  always @(negedge clk) begin
    bit req_valid;
    logic [71:0] req_data;
    bit cmp_ready;
    bit snoop_valid;
    logic [63:0] snoop_data;
    bit response_credit;
    bit request_credit;
    bit home_valid;
    logic [23:0] home_data;

    if (!rst_n) begin
      if (!in_reset) begin
        iodc_tb_stack::reset_state();
        iodc_tb_mesh::reset_state();
        iodc_tb_ref::clear();
        clear_counts();
        iodc_tb_stack::completion_beats = 0;
        map_mask = '0;
        map_match = '0;
        iodc_tb_mesh::source_id = '0;
        traffic_off = 0;
        in_reset = 1;
        reset_cycles = 0;
      end
      ready_check_from = 32'hFFFF_FFFF;
      reset_cycles++;
      ios_req_valid <= 0;
      ios_cmp_ready <= 0;
      snp_req_valid <= 0;
      snp_rsp_crd <= 0;
      hom_req_crd <= 0;
      hom_cmp_valid <= 0;

      // the synchronous reset has acted after two edges
      if (reset_cycles > 3)
        check(ios_req_ready === 0 && ios_cmp_valid === 0 && snp_req_crd === 0 && snp_rsp_valid === 0 &&
              hom_req_valid === 0 && hom_cmp_crd === 0, "a port is active while rst_n is asserted");
    end else begin
      in_reset = 0;

      check(!$isunknown({ios_req_ready, ios_cmp_valid, snp_req_crd, snp_rsp_valid, hom_req_valid, hom_cmp_crd}),
            "a control output is unknown after reset");
      if (ios_cmp_valid === 1)
        check(!$isunknown(ios_cmp_data), "ios_cmp_data unknown while valid");
      if (snp_rsp_valid === 1)
        check(!$isunknown(snp_rsp_data), "snp_rsp_data unknown while valid");
      if (hom_req_valid === 1)
        check(!$isunknown(hom_req_data), "hom_req_data unknown while valid");

      // reset sequence, traffic disable and BIST keep the port closed
      if (cycle < released_at + 256)
        check(ios_req_ready === 0 && snp_req_crd === 0 && hom_cmp_crd === 0,
              "ready or a credit less than 256 cycles after rst_n rose");
      if (traffic_off)
        check(ios_req_ready === 0, "ios_req_ready high while CTRL.traffic_enable is 0");
      if (cycle < bist_quiet_until)
        check(ios_req_ready === 0, "ios_req_ready high during BIST");
      if (quiet_ports)
        check(ios_cmp_valid === 0 && snp_rsp_valid === 0 && hom_req_valid === 0,
              "output traffic on an idle block");

      // with the general requests kept within the limit, ready falls only for the writeback queue
      if (writebacks_in_block > 2)
        writeback_busy_until = cycle + 4;
      if (!traffic_off && cycle >= ready_check_from && cycle >= writeback_busy_until && cycle >= bist_quiet_until &&
          iodc_tb_stack::instances.num() <= GENERAL_LIMIT) begin
        ready_checked++;
        check(ios_req_ready === 1,
              $sformatf("ios_req_ready low with traffic enabled, %0d general requests outstanding and %0d writebacks in the block",
                        iodc_tb_stack::instances.num(), writebacks_in_block));
      end

      iodc_tb_stack::step(ios_req_ready === 1, ios_cmp_valid === 1, ios_cmp_data, req_valid, req_data, cmp_ready);
      iodc_tb_mesh::step(snp_req_crd === 1, snp_rsp_valid === 1, snp_rsp_data, hom_req_valid === 1, hom_req_data,
                         hom_cmp_crd === 1, snoop_valid, snoop_data, response_credit, request_credit, home_valid,
                         home_data);
      if (writebacks_in_block > 2)
        writeback_busy_until = cycle + 4;
      ios_req_valid <= req_valid;
      ios_req_data <= req_data;
      ios_cmp_ready <= cmp_ready;
      snp_req_valid <= snoop_valid;
      snp_req_data <= snoop_data;
      snp_rsp_crd <= response_credit;
      hom_req_crd <= request_credit;
      hom_cmp_valid <= home_valid;
      hom_cmp_data <= home_data;

      if (ios_cmp_valid === 1 && cmp_ready) begin
        cmp_run++;
        if (cmp_run > cmp_run_max)
          cmp_run_max = cmp_run;
      end else
        cmp_run = 0;
      if (iodc_tb_mesh::snoops.num() > snoops_out_max)
        snoops_out_max = iodc_tb_mesh::snoops.num();
    end
  end

  // watchdog
  initial begin
    int unsigned limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 200;
    #(limit_us * 1000.0);
    $display("BENCH ERROR: watchdog after %0d us (cycle %0d, test %s)", limit_us, cycle, test);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic clk_cycles(int unsigned n);
    repeat (n) @(posedge clk);
  endtask

  // registers
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    bit aborted;
    apb.access(write, addr, wdata, rdata, slverr, aborted);
    check(!aborted, $sformatf("APB access to %h aborted", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    reg_access(1, addr, data, rdata, slverr);
    check(slverr == expect_error, $sformatf("APB write %h to %h ended with slverr %0d", data, addr, slverr));
    if (!slverr)
      check(rdata == 0, $sformatf("APB write %h to %h returned rdata %h", data, addr, rdata));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    reg_access(0, addr, '0, data, slverr);
    check(slverr == expect_error, $sformatf("APB read of %h ended with slverr %0d", addr, slverr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h", what,
                                                     addr, data, value, mask));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    bit slverr;
    for (int i = 0; i < 400; i++) begin
      reg_access(0, REG_STATUS, '0, status, slverr);
      if (!slverr && status[STATUS_READY]) begin
        apb.clk_reset_window = 0;
        if (!traffic_off)
          ready_check_from = cycle + 16;
        return;
      end
    end
    check(0, "the block never became ready");
  endtask

  // resets
  task automatic assert_clk_reset();
    @(posedge clk);
    #0.1;
    rst_n = 0;
    apb.clk_reset_window = 1;
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #0.1;
    rst_n = 1;
    released_at = cycle;
    iodc_tb_mesh::credit_start = cycle + 3;
    accesses_since = apb.accesses;
  endtask

  task automatic power_on();
    rst_n = 0;
    apb.clk_reset_window = 1;
    presetn = 0;
    clk_cycles(8);
    release_clk_reset();
    @(posedge pclk);
    #0.1;
    presetn = 1;
    wait_ready();
    check(iodc_tb_mesh::snoop_credits == SNOOP_BUFFERS && iodc_tb_mesh::home_cmp_credits == HOME_CMP_BUFFERS,
          $sformatf("initial credits %0d snoop, %0d home completion", iodc_tb_mesh::snoop_credits,
                    iodc_tb_mesh::home_cmp_credits));
  endtask

  task automatic set_traffic(bit enable);
    if (enable) begin
      traffic_off = 0;
      reg_write(REG_CTRL, 32'h1);
      ready_check_from = cycle + 16;
    end else begin
      ready_check_from = 32'hFFFF_FFFF;
      reg_write(REG_CTRL, 32'h0);
      clk_cycles(3);
      traffic_off = 1;
    end
  endtask

  // configuration is written with traffic off and the block empty
  task automatic configure(logic [12:0] source, logic [9:0] mask, logic [9:0] match);
    set_traffic(0);
    reg_write(REG_SOURCE_ID, 32'(source));
    reg_write(REG_HOME_MAP, {6'b0, match, 6'b0, mask});
    reg_expect(REG_SOURCE_ID, 32'h1FFF, 32'(source), "SOURCE_ID");
    reg_expect(REG_HOME_MAP, 32'h03FF_03FF, {6'b0, match, 6'b0, mask}, "HOME_MAP");
    iodc_tb_mesh::source_id = source;
    map_mask = mask;
    map_match = match;
    set_traffic(1);
  endtask

  // stop new work and wait until every request, snoop and home request has ended
  task automatic drain(int unsigned limit = 20000);
    int unsigned quiet;
    iodc_tb_stack::issue_on = 0;
    iodc_tb_stack::writeback_on = 0;
    iodc_tb_mesh::snoop_on = 0;
    quiet = 0;
    for (int unsigned i = 0; i < limit && quiet < 24; i++) begin
      @(posedge clk);
      if (iodc_tb_stack::outstanding() == 0 && iodc_tb_mesh::outstanding() == 0)
        quiet++;
      else
        quiet = 0;
    end
    check(iodc_tb_stack::home_records.size() == 0,
          $sformatf("%0d home requests of general requests were never used by a completion",
                    iodc_tb_stack::home_records.size()));
    check(quiet >= 24, $sformatf("traffic did not drain: %0d requests, %0d recall answers, %0d home requests, %0d snoops",
                                 iodc_tb_stack::instances.num(), iodc_tb_stack::recall_answers.size(),
                                 iodc_tb_mesh::home_pending.size(), iodc_tb_mesh::snoops.num()));
    if (quiet < 24 || iodc_tb_stack::home_records.size() != 0)
      report_stuck();
    check(iodc_tb_mesh::snoop_credits == SNOOP_BUFFERS,
          $sformatf("after draining the block returned %0d of %0d snoop credits", iodc_tb_mesh::snoop_credits,
                    SNOOP_BUFFERS));
    check(iodc_tb_mesh::home_cmp_credits == HOME_CMP_BUFFERS,
          $sformatf("after draining the block returned %0d of %0d home completion credits",
                    iodc_tb_mesh::home_cmp_credits, HOME_CMP_BUFFERS));
  endtask

  task automatic report_stuck();
    int shown;
    shown = 0;
    foreach (iodc_tb_stack::instances[tag]) begin
      if (shown < 8)
        $display("  waiting: tag %h stream %0d %s line %h since cycle %0d", tag,
                 iodc_tb_stack::instances[tag].stream, opcode_name(iodc_tb_stack::instances[tag].opcode),
                 iodc_tb_stack::instances[tag].line, iodc_tb_stack::instances[tag].issued);
      shown++;
    end
    foreach (iodc_tb_stack::home_records[i])
      $display("  home request unused: %s line %h stream %0d attributes %b home tag %h at cycle %0d, answered %0d",
               opcode_name(iodc_tb_stack::home_records[i].opcode), iodc_tb_stack::home_records[i].line,
               iodc_tb_stack::home_records[i].stream, iodc_tb_stack::home_records[i].attr,
               iodc_tb_stack::home_records[i].tag, iodc_tb_stack::home_records[i].arrival,
               iodc_tb_stack::home_records[i].answered);
    foreach (iodc_tb_mesh::snoops[tag])
      $display("  snoop waiting: tag %h line %h since cycle %0d", tag, iodc_tb_mesh::snoops[tag].line,
               iodc_tb_mesh::snoops[tag].arrival);
  endtask

  // the block's counters against the bench's own counts, with the block drained
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] evictions;
    logic [31:0] snoop_recalls;
    reg_read(REG_CNT_REQUEST, value);
    check(value == count_inbound, $sformatf("CNT_REQUEST %0d, bench accepted %0d", value, count_inbound));
    reg_read(REG_CNT_SNOOP, value);
    check(value == count_snoop, $sformatf("CNT_SNOOP %0d, bench sent %0d", value, count_snoop));
    reg_read(REG_CNT_EVICTION, evictions);
    reg_read(REG_CNT_SNOOP_RECALL, snoop_recalls);
    check(evictions + snoop_recalls == count_recall,
          $sformatf("CNT_EVICTION %0d and CNT_SNOOP_RECALL %0d, bench saw %0d recalls", evictions, snoop_recalls,
                    count_recall));
    check(snoop_recalls <= count_snoop_recall,
          $sformatf("CNT_SNOOP_RECALL %0d, but only %0d snoops were answered RspIWb or RspIRel", snoop_recalls,
                    count_snoop_recall));
    reg_read(REG_CNT_RETRY, value);
    check(value == count_retry, $sformatf("CNT_RETRY %0d, bench saw %0d", value, count_retry));
    reg_read(REG_CNT_HOME_REQUEST, value);
    check(value == count_home_request, $sformatf("CNT_HOME_REQUEST %0d, bench saw %0d", value, count_home_request));
    reg_read(REG_CNT_DIR_HIT, value);
    check(value >= count_hit + snoop_recalls,
          $sformatf("CNT_DIR_HIT %0d, bench saw at least %0d hits (%0d completed without the home, %0d snoop recalls)",
                    value, count_hit + snoop_recalls, count_hit, snoop_recalls));
    reg_read(REG_CNT_COMPLETION, value);
    check(value == iodc_tb_stack::completion_beats,
          $sformatf("CNT_COMPLETION %0d, bench took %0d beats", value, iodc_tb_stack::completion_beats));
    reg_expect(REG_STATUS, 32'h31, 32'h11 | (iodc_tb_ref::held_location.num() == 0 ? 32'h20 : 32'h0),
               "STATUS after draining");
    reg_expect(REG_ERROR, 32'h1F, 32'h0, "ERROR after draining");
  endtask

  task automatic finish_run();
    $display("outcomes: grant/commit %0d, done %0d, retry %0d (%0d first of an episode), error %0d, recall %0d (%0d crossed a writeback)",
             count_grants(), count_kind[CMP_DONE], count_retry, count_retry_first, count_kind[CMP_ERROR], count_recall,
             count_recall_crossed);
    $display("responses: RspI %0d, RspIWb %0d, RspIRel %0d, RspConflict %0d, RspWbPend %0d, RspRetry %0d, RspError %0d",
             count_response[RSP_I], count_response[RSP_IWB], count_response[RSP_IREL], count_response[RSP_CONFLICT],
             count_response[RSP_WBPEND], count_response[RSP_RETRY], count_response[RSP_ERROR]);
    $display("snoop latency: %0d checked against the bound, %0d late under contention, longest answer without recall %0d cycles",
             count_latency_checked, iodc_tb_mesh::latency_excused, iodc_tb_mesh::latency_max);
    $display("late answers by contention: %0d snoop pipeline, %0d response credit, %0d response queued, %0d recall answer queued",
             iodc_tb_mesh::latency_reason[1], iodc_tb_mesh::latency_reason[2], iodc_tb_mesh::latency_reason[4],
             iodc_tb_mesh::latency_reason[5]);
    $display("snoops sent while another snoop of the same line was unanswered: %0d", iodc_tb_mesh::same_line_snoops);
    $display("snoops delayed by the request slot: %0d, by %0d cycles in all, and %0d more that it may have delayed",
             iodc_tb_mesh::slot_delayed, iodc_tb_mesh::slot_delay_cycles, iodc_tb_mesh::slot_maybe_delayed);
    $display("snoop model: %0d immediate responses with the decision timed exactly, %0d within a range (widest %0d cycles); %0d request reads timed, %0d of them judged, %0d of those behind another home request",
             iodc_tb_mesh::decisions_exact, iodc_tb_mesh::decisions_ranged, iodc_tb_mesh::decision_range_max,
             iodc_tb_mesh::timed_reads, iodc_tb_mesh::timed_judged, iodc_tb_mesh::timed_displaced);
    $display("snoop answers held to the cycle after a decision timed exactly: %0d", iodc_tb_mesh::answers_timed);
    $display("response order: %0d immediate responses waited, %0d of them while deferred ones went; %0d deferred responses waited, %0d of them while immediate ones went",
             iodc_tb_mesh::immediate_waits, iodc_tb_mesh::order_immediate_judged, iodc_tb_mesh::deferred_waits,
             iodc_tb_mesh::order_deferred_judged);
    $display("snapshot read misses: %0d held to %0d cycles, %0d of them behind snapshot misses of their bank, longest %0d",
             iodc_tb_mesh::snapshot_judged, iodc_tb_mesh::MISS_CYCLES, iodc_tb_mesh::snapshot_after_read,
             iodc_tb_mesh::snapshot_latency_max);
    $display("ownership misses: %0d held to %0d cycles, longest %0d; writebacks and releases: %0d held to %0d cycles (%0d of them recall answers), longest %0d",
             iodc_tb_mesh::ownership_judged, iodc_tb_mesh::MISS_CYCLES, iodc_tb_mesh::ownership_latency_max,
             iodc_tb_mesh::writeback_judged, iodc_tb_mesh::WRITEBACK_CYCLES, iodc_tb_mesh::writeback_recall_judged,
             iodc_tb_mesh::writeback_latency_max);
    $display("completions: %0d directory hits held to %0d cycles, longest %0d; %0d after the home held to %0d cycles, longest %0d",
             iodc_tb_mesh::hit_judged, iodc_tb_mesh::HIT_CYCLES, iodc_tb_mesh::hit_latency_max,
             iodc_tb_mesh::home_cmp_judged, iodc_tb_mesh::HOME_CMP_CYCLES, iodc_tb_mesh::home_cmp_latency_max);
    $display("completions after the home not held to %0d cycles because a snoop of another request's line arrived in the two cycles before: %0d",
             iodc_tb_mesh::HOME_CMP_CYCLES, iodc_tb_mesh::home_cmp_exempted);
    $display("request wait behind snoops: %0d hits, %0d misses and %0d writebacks and releases held to %0d cycles, %0d of them waited, longest %0d",
             iodc_tb_mesh::wait_judged[0], iodc_tb_mesh::wait_judged[1], iodc_tb_mesh::wait_judged[2],
             iodc_tb_mesh::SNOOP_WAIT_MAX, iodc_tb_mesh::wait_snooped, iodc_tb_mesh::request_wait_max);
    $display("I/O stack: at most %0d general requests outstanding, held back %0d cycles at the limit of %0d",
             iodc_tb_stack::general_out_max, iodc_tb_stack::limit_hold_cycles, GENERAL_LIMIT);
    $display("general request life at the ports: %0d requests, mean %0.1f, longest %0d, %0d of %0d cycles or more",
             iodc_tb_stack::life_count,
             real'(iodc_tb_stack::life_sum) / real'(iodc_tb_stack::life_count > 0 ? iodc_tb_stack::life_count : 1),
             iodc_tb_stack::life_max, iodc_tb_stack::life_over_limit, GENERAL_LIMIT);
    $display("longest wait of a stream's oldest request after its home completion, read every 64 cycles: %0d (%s)",
             iodc_tb_stack::stall_wait_max, iodc_tb_stack::stall_wait_what);
    $display("ios_req_ready required high in %0d cycles", ready_checked);
    $display("checks %0d, errors %0d, APB accesses %0d", checks, errors, apb.accesses);
    $display("FIGURE cycles %0d", cycle);
    if (checks < min_checks)
      $display("BENCH ERROR: only %0d checks ran, at least %0d expected", checks, min_checks);
    if (errors == 0 && checks >= min_checks)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int unsigned count_grants();
    int unsigned n;
    n = 0;
    for (int k = 0; k < 8; k++)
      n += count_kind[k];
    return n;
  endfunction

  // stop early once the run has clearly failed
  always @(posedge clk)
    if (errors > error_limit) begin
      $display("BENCH ERROR: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end

  // The general queue has room for about 27 requests at the full rate with a 31-cycle home round trip before the
  // I/O stack reaches its limit of 60, so the full-load run holds GQ_PEAK to that room.
  localparam int GQ_PEAK_FULL_RATE = 27;

  task automatic check_general_queue_peak(string figure, int unsigned bound);
    logic [31:0] peak;
    bit slverr;
    reg_access(0, REG_GQ_PEAK, '0, peak, slverr);
    check(!slverr, "GQ_PEAK read ended with apb_slverr");
    if (slverr) begin
      $display("general queue peak: GQ_PEAK not readable");
      return;
    end
    check(peak[31:7] == 0, $sformatf("GQ_PEAK reads %h, with bits above 6 set", peak));
    if (figure != "")
      $display("FIGURE %s %0d", figure, peak[6:0]);
    check(peak[6:0] <= bound, $sformatf("GQ_PEAK reads %0d, more than %0d", peak[6:0], bound));
  endtask

  // full and quarter load over a directory kept full
  task automatic load_knobs(bit full);
    iodc_tb_stack::stream_count = 16;
    iodc_tb_stack::mix_rdcur = 300;
    iodc_tb_stack::mix_rdown = 400;
    iodc_tb_stack::mix_wrposted = 300;
    iodc_tb_stack::hit_per_mille = 250;
    iodc_tb_stack::writeback_per_mille = 5;
    iodc_tb_stack::cmp_ready_per_mille = 1000;
    iodc_tb_stack::recall_delay_max = 0;
    iodc_tb_stack::pool_sets = 16;
    iodc_tb_stack::pool_set_base = 8;
    iodc_tb_stack::pool_set_stride = 13;
    iodc_tb_stack::pool_tags = 10;
    iodc_tb_stack::pool_tag_base = 30'h1555_5550;
    iodc_tb_stack::issue_per_mille = full ? 1000 : 250;
    iodc_tb_mesh::home_round_trip = home_rt;
    iodc_tb_mesh::snoop_period = full ? 2 : 8;
    iodc_tb_mesh::snoop_owned_per_mille = 100;
  endtask

  // Every request misses: lines over all four banks and all 256 sets with tags drawn from 2^28, so that once the
  // directory has filled every ownership miss evicts. Recalls are answered 1 to 4 cycles after their transfer, and
  // the mesh stop returns each credit 2 cycles after its use. With +mix=rdcur only snapshot reads are sent. The
  // window is 40,000 cycles unless +window sets it, after 6,000 cycles of warm-up unless +warm_up sets them; a
  // long window reports the held cycles after every 50,000, so that a loss that grows with the run shows as a
  // trend.
  localparam int unsigned MISS_STEP = 50000;

  task automatic miss_knobs();
    iodc_tb_stack::stream_count = 32;
    iodc_tb_stack::mix_rdcur = load_mix == "rdcur" ? 1000 : 250;
    iodc_tb_stack::mix_rdown = load_mix == "rdcur" ? 0 : 500;
    iodc_tb_stack::mix_wrposted = load_mix == "rdcur" ? 0 : 250;
    iodc_tb_stack::hit_per_mille = 0;
    iodc_tb_stack::recall_delay_min = 1;
    iodc_tb_stack::recall_delay_max = 4;
    iodc_tb_stack::pool_sets = 256;
    iodc_tb_stack::pool_set_base = 0;
    iodc_tb_stack::pool_set_stride = 1;
    iodc_tb_stack::pool_tags = 1 << 28;
    iodc_tb_stack::pool_tag_base = 1;
    iodc_tb_mesh::credit_delay = 2;
    $display("all misses: %0d RdCur, %0d RdOwn and %0d WrPosted in 1000, on %0d streams", iodc_tb_stack::mix_rdcur,
             iodc_tb_stack::mix_rdown, iodc_tb_stack::mix_wrposted, iodc_tb_stack::stream_count);
  endtask

  // The mix without allocation holds the lines of the load's sets from the start and asks for no other line in
  // ownership, so that nothing is evicted or written back. Lines whose high address bits differ from these are
  // untracked.
  localparam logic [9:0] LOAD_TRACKED_HIGH = 10'h155;

  task automatic take_load_lines();
    int unsigned taken;
    iodc_tb_stack::allocate = 0;
    iodc_tb_stack::untracked_per_mille = 250;
    iodc_tb_stack::writeback_per_mille = 0;
    iodc_tb_mesh::snoop_owned_per_mille = 0;
    taken = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < iodc_tb_stack::pool_sets; k++)
        for (int way = 0; way < 4; way++) begin
          own(taken % iodc_tb_stack::stream_count,
              make_line(bank, iodc_tb_stack::pool_set_base + k * iodc_tb_stack::pool_set_stride,
                        iodc_tb_stack::pool_tag_base + way));
          taken++;

          // in groups that the table takes at once, so that GQ_PEAK is the load's own
          if (taken % 32 == 0)
            wait_idle();
        end
    check(held_location.num() == taken, $sformatf("the I/O stack took %0d of %0d lines before the load",
                                                  held_location.num(), taken));
  endtask

  task automatic test_load(bit full, bit allocate = 1, bit miss = 0);
    int unsigned window;
    int unsigned start_recalls;
    int unsigned start_snoop_recalls;
    int unsigned start_retries;
    int unsigned start_cycle;
    int unsigned start_holds;
    int unsigned start_idle;
    int unsigned start_writebacks;
    int unsigned start_home_grants;
    int unsigned held;
    int unsigned window_holds;
    int unsigned ways;
    string prefix;
    real start_ns;
    real inbound;
    real snoop_rate;
    window = miss ? miss_window : (full ? 80000 : 8000);
    power_on();
    if (allocate)
      configure(13'h0A5, '0, '0);
    else
      configure(13'h0A5, 10'h3FF, LOAD_TRACKED_HIGH);
    load_knobs(full);
    if (miss)
      miss_knobs();
    if (!allocate)
      take_load_lines();
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = allocate && !miss;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(miss ? miss_warm_up : 2500);

    // steady-state window
    held = iodc_tb_ref::held_location.num();
    ways = 4 * iodc_tb_stack::pool_sets * 4;
    $display("window: the I/O stack holds %0d lines of the %0d ways of the sets in use", held, ways);
    if (full && !miss)
      check(held * 10 >= ways * 8, $sformatf("directory not full at the window: the I/O stack holds %0d lines", held));
    iodc_tb_stack::accepted_window = 0;
    iodc_tb_mesh::snoops_window = 0;
    start_recalls = count_recall;
    start_snoop_recalls = count_snoop_recall;
    start_retries = count_retry;
    start_writebacks = count_writeback;
    start_home_grants = home_owned.num();
    iodc_tb_stack::ready_low_cycles = 0;
    start_holds = iodc_tb_stack::limit_hold_cycles;
    start_idle = iodc_tb_stack::offer_idle_cycles;
    start_cycle = cycle;
    start_ns = $realtime;
    if (miss && window > MISS_STEP) begin
      for (int unsigned done = 0; done < window; done += MISS_STEP) begin
        clk_cycles(window - done < MISS_STEP ? window - done : MISS_STEP);
        $display("window: after %0d cycles, %0d requests, %0d cycles with the I/O stack held back, %0d with a request waiting on ready",
                 cycle - start_cycle, iodc_tb_stack::accepted_window, iodc_tb_stack::limit_hold_cycles - start_holds,
                 iodc_tb_stack::ready_low_cycles);
      end
    end else
      clk_cycles(window);
    inbound = real'(iodc_tb_stack::accepted_window) / real'(cycle - start_cycle);
    snoop_rate = real'(iodc_tb_mesh::snoops_window) / real'(cycle - start_cycle);
    $display("window: cycles %0d to %0d, %0d requests, %0d snoops, %0d cycles with a request waiting on ready",
             start_cycle, cycle, iodc_tb_stack::accepted_window, iodc_tb_mesh::snoops_window,
             iodc_tb_stack::ready_low_cycles);
    $display("window: %0d recalls, %0d snoop recalls answered, %0d retries, home round trip %0d to %0d",
             count_recall - start_recalls, count_snoop_recall - start_snoop_recalls, count_retry - start_retries,
             iodc_tb_mesh::home_round_trip_min, iodc_tb_mesh::home_round_trip_max);
    window_holds = iodc_tb_stack::limit_hold_cycles - start_holds;
    $display("window: %0d cycles with the I/O stack held back at %0d general requests outstanding, %0d with no request offered",
             window_holds, GENERAL_LIMIT, iodc_tb_stack::offer_idle_cycles - start_idle);
    if (miss) begin
      held = iodc_tb_ref::held_location.num();
      $display("window: the I/O stack holds %0d lines at the end", held);
      if (load_mix != "rdcur")
        check(held * 10 >= ways * 8, $sformatf("directory not full at the window's end: the I/O stack holds %0d lines", held));
      check(iodc_tb_stack::accepted_window >= cycle - start_cycle,
            $sformatf("%0d requests in the %0d cycles of a full-load window in which every request misses",
                      iodc_tb_stack::accepted_window, cycle - start_cycle));
      if (load_mix != "rdcur")
        check(count_recall - start_recalls > 0, "no recall in the steady-state window");
    end else if (allocate) begin
      check(count_recall - start_recalls > 0, "no recall in the steady-state window");
      check(count_snoop_recall - start_snoop_recalls > 0, "no snoop recall in the steady-state window");
    end else begin
      $display("window: %0d writebacks and releases, the home believes %0d lines owned here (%0d at the start)",
               count_writeback - start_writebacks, home_owned.num(), start_home_grants);
      check(count_writeback == start_writebacks && count_recall == start_recalls,
            $sformatf("%0d writebacks and %0d recalls in a window without allocation", count_writeback - start_writebacks,
                      count_recall - start_recalls));
      check(home_owned.num() == start_home_grants,
            $sformatf("the home granted lines in a window without allocation (%0d believed owned, %0d at the start)",
                      home_owned.num(), start_home_grants));
      check(iodc_tb_stack::accepted_window >= cycle - start_cycle,
            $sformatf("%0d requests in the %0d cycles of a full-load window without writebacks",
                      iodc_tb_stack::accepted_window, cycle - start_cycle));
    end
    if (full) begin
      prefix = miss ? "all_miss_" : "";
      check(cmp_run_max >= 8, $sformatf("completions never ran back to back (longest run %0d)", cmp_run_max));
      $display("FIGURE %sinbound_per_cycle %0.4f", prefix, inbound);
      $display("FIGURE %ssnoop_per_cycle %0.4f", prefix, snoop_rate);
      $display("FIGURE %sheld_cycles %0d", prefix, window_holds);
      check(window_holds == 0,
            $sformatf("the I/O stack was held back at its limit of %0d in %0d cycles of the full-load window",
                      GENERAL_LIMIT, window_holds));
      check_general_queue_peak({prefix, "general_queue_max"}, GQ_PEAK_FULL_RATE);
    end else begin
      $display("FIGURE quarter_inbound_per_cycle %0.4f", inbound);
      $display("FIGURE quarter_snoop_per_cycle %0.4f", snoop_rate);
    end
    if (!miss) begin
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", $realtime);
    end
    drain();
    check_counters();
    begin
      logic [31:0] evictions;
      logic [31:0] snoop_recalls;
      reg_read(REG_CNT_EVICTION, evictions);
      reg_read(REG_CNT_SNOOP_RECALL, snoop_recalls);
      $display("FIGURE evictions %0d", evictions);
      $display("FIGURE snoop_recalls %0d", snoop_recalls);
      $display("FIGURE retries %0d", count_retry);
    end
  endtask

  // clocks running and nothing else
  task automatic test_idle();
    real start_ns;
    power_on();
    configure(13'h011, '0, '0);
    clk_cycles(16);
    quiet_ports = 1;
    start_ns = $realtime;
    clk_cycles(6000);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    quiet_ports = 0;
    check(iodc_tb_mesh::snoop_credit_pulses == SNOOP_BUFFERS && iodc_tb_mesh::home_cmp_credit_pulses == HOME_CMP_BUFFERS,
          "credit pulses on an idle block");
    check(count_inbound == 0 && count_home_request == 0, "traffic on an idle block");
    reg_expect(REG_STATUS, 32'h3F, 32'h31, "STATUS of an idle block");
    reg_expect(REG_CNT_COMPLETION, 32'hFFFF_FFFF, 32'h0, "CNT_COMPLETION of an idle block");
    reg_expect(REG_ERROR, 32'h1F, 32'h0, "ERROR of an idle block");
  endtask

  // rst_n alone in mid-traffic, with an APB access under way
  task automatic test_reset_clk();
    logic [31:0] data;
    logic [31:0] peak_before;
    bit slverr;
    logic [39:0] first_line;
    power_on();
    configure(13'h1C3, '0, '0);
    load_knobs(1);
    iodc_tb_mesh::home_round_trip = 20;
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    reg_write(REG_SCRATCH, 32'h1234_5678);
    clk_cycles(1500 + below(400));
    check(count_inbound != 0, "no traffic before the reset");
    reg_read(REG_GQ_PEAK, peak_before);
    $display("general queue peak before the reset: %0d", peak_before);

    // an APB write in flight when the reset begins ends with slverr and is lost
    fork
      begin
        logic [31:0] rdata;
        bit error;
        reg_access(1, REG_SCRATCH, 32'hDEAD_BEEF, rdata, error);
      end
      begin
        @(posedge pclk);
        assert_clk_reset();
      end
    join
    clk_cycles(3 + below(6));

    // a request, a snoop and an APB access in the first cycle each can take after the reset, with a single
    // credit granted on each mesh channel at the earliest edge that counts it
    first_line = make_line(2, 77, 9);
    iodc_tb_stack::direct(0, OP_RDOWN, first_line);
    iodc_tb_mesh::direct_snoop(make_line(1, 78, 9), SNP_INV);
    iodc_tb_mesh::response_credit_limit = 1;
    iodc_tb_mesh::request_credit_limit = 1;
    iodc_tb_stack::issue_on = 0;
    iodc_tb_stack::writeback_on = 0;
    iodc_tb_mesh::snoop_on = 0;
    release_clk_reset();
    fork
      begin
        @(negedge pclk);
        reg_access(0, REG_STATUS, '0, data, slverr);
        check(slverr, "APB access during the reset sequence did not end with slverr");
        check(apb.last_wait <= 6, $sformatf("APB access during the reset sequence waited %0d pclk cycles", apb.last_wait));
      end
      begin
        @(posedge clk);
        #0.1;
        check(ios_req_valid === 1, "no request in the first cycle after the reset");
      end
    join
    wait_ready();
    check(cycle >= released_at + 256, "ready less than 256 cycles after rst_n rose");
    clk_cycles(40);
    check(iodc_tb_mesh::snoop_credits == SNOOP_BUFFERS && iodc_tb_mesh::home_cmp_credits == HOME_CMP_BUFFERS,
          "credits after the reset");
    wait_idle();
    check(holds(first_line), "the request sent in the first cycle after the reset was not granted");
    check(count_snoop == 1 && iodc_tb_mesh::snoops.num() == 0, "the snoop sent after the first credit was not answered");
    iodc_tb_mesh::response_credit_limit = CREDIT_MAX;
    iodc_tb_mesh::request_credit_limit = CREDIT_MAX;

    // everything was cleared
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after rst_n");
    reg_expect(REG_SOURCE_ID, 32'h1FFF, 32'h0, "SOURCE_ID after rst_n");
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after rst_n");
    reg_expect(REG_CNT_REQUEST, 32'hFFFF_FFFF, 32'h1, "CNT_REQUEST after rst_n");
    reg_read(REG_GQ_PEAK, data);
    check(data <= 1, $sformatf("GQ_PEAK reads %0d after rst_n and one general request (%0d before the reset)", data,
                               peak_before));

    // traffic again, with a new source id
    drain();
    configure(13'h0F0, '0, '0);
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(3000);
    drain();
    check_counters();
    reset_clk_sweep();
    reset_clk_credit_pulse();
  endtask

  // rst_n falls in the cycle in which the mesh stop pulses a response credit, so that the pulse is sampled at
  // the first clk edge after rst_n falls, before the domain's reset acts. The reset clears the counter, and
  // the mesh stop clears its side, so after the reset the block holds no response credit: a snoop waits
  // for the first credit granted after the reset.
  task automatic reset_clk_credit_pulse();
    logic [39:0] line;
    bit pulsed;
    iodc_tb_stack::issue_on = 0;
    iodc_tb_stack::writeback_on = 0;
    iodc_tb_mesh::snoop_on = 0;
    iodc_tb_mesh::credit_per_mille = 1000;
    set_traffic(0);
    wait_idle();
    iodc_tb_mesh::hold_response_credits = 1;
    assert_clk_reset();
    clk_cycles(4);
    release_clk_reset();
    wait_ready();
    clk_cycles(8);
    check(iodc_tb_mesh::response_credits == 0, "a response credit was granted while the bench held them");

    // one credit pulse, driven at a falling edge of clk; rst_n falls 0.1 ns later
    @(posedge clk);
    #0.1;
    iodc_tb_mesh::response_credit_limit = 1;
    iodc_tb_mesh::hold_response_credits = 0;
    @(negedge clk);
    #0.1;
    pulsed = snp_rsp_crd === 1;
    iodc_tb_mesh::hold_response_credits = 1;
    rst_n = 0;
    apb.clk_reset_window = 1;
    check(pulsed, "no response credit pulse in the cycle in which rst_n fell");
    clk_cycles(4);
    release_clk_reset();
    wait_ready();

    // a snoop to a line the block does not hold, with no response credit granted since the reset
    line = make_line(2, 91, 13);
    iodc_tb_mesh::direct_snoop(line, SNP_INV);
    clk_cycles(120);
    check(iodc_tb_mesh::snoops.num() == 1 && count_snoop == 1,
          $sformatf("a snoop after the reset was answered with no response credit granted since the reset (%0d sent, %0d waiting)",
                    count_snoop, iodc_tb_mesh::snoops.num()));
    iodc_tb_mesh::response_credit_limit = CREDIT_MAX;
    iodc_tb_mesh::hold_response_credits = 0;
    wait_idle();
    check(iodc_tb_mesh::snoops.num() == 0, "the snoop after the reset was not answered once a credit was granted");
  endtask

  // time from the nearest rising edge of clk, which first rises half a period after time 0
  function automatic real from_clk_edge();
    real offset;
    offset = $realtime - clk_period / 2.0;
    offset = offset - clk_period * $floor(offset / clk_period);
    return offset < clk_period - offset ? offset : clk_period - offset;
  endfunction

  // Both edges of the pulse are kept 30 ps or more from a rising edge of clk, so that the bench counts the
  // edges of the pulse and the release cycle exactly.
  task automatic pulse_clk_reset(real width, output int unsigned fell_edge);
    int unsigned fell_cycle;
    if (from_clk_edge() < 0.03)
      #0.06;
    rst_n = 0;
    apb.clk_reset_window = 1;
    fell_cycle = cycle;
    fell_edge = apb.rising_edges;
    #(width);
    if (from_clk_edge() < 0.03)
      #0.06;
    rst_n = 1;
    released_at = cycle;
    iodc_tb_mesh::credit_start = cycle + 3;
    check(cycle - fell_cycle >= 2, $sformatf("rst_n pulse of %0.2f ns held across %0d rising edges of clk, not two",
                                             width, cycle - fell_cycle));
  endtask

  // every register at its reset value, with no request since the clk reset
  task automatic expect_clk_reset_values(string what);
    for (int address = 0; address <= REG_GQ_PEAK; address += 4) begin
      logic [31:0] value;
      value = address == REG_CTRL ? 32'h1 : address == REG_STATUS ? 32'h31 : 32'h0;
      reg_expect(12'(address), 32'hFFFF_FFFF, value, what);
    end
  endtask

  // rst_n alone, after a write as the last APB access, over pulse width and pclk phase
  int unsigned sweep_points = 0;
  int unsigned sweep_failed = 0;
  int unsigned sweep_in_flight = 0;

  task automatic reset_clk_sweep();
    real widths [4];
    widths = '{2.0 * clk_period + 0.05, 3.6, 7.3, 21.3};
    writeback_all();
    wait_idle();
    sweep_points = 0;
    sweep_failed = 0;
    sweep_in_flight = 0;
    for (int w = 0; w < 4; w++)
      for (int k = 0; k < 10; k++)
        reset_clk_point(w * 10 + k, widths[w], 0.1 + 0.5 * k, (w + k) % 2);
    $display("rst_n sweep: %0d pulses, %0d failed, %0d writes in progress held to apb_slverr", sweep_points,
             sweep_failed, sweep_in_flight);
  endtask

  // one more read when needed, so that the next access is an odd or an even one since the last reset
  task automatic set_access_parity(bit odd);
    logic [31:0] data;
    if ((apb.accesses - accesses_since + 1) % 2 != odd)
      reg_read(REG_SCRATCH, data);
  endtask

  function automatic void sweep_result(string reset, int point, string what, int unsigned errors_before);
    sweep_points++;
    if (errors > errors_before) begin
      sweep_failed++;
      $display("%s sweep point %0d failed: %s (%0d errors, the last: %s)", reset, point, what,
               errors - errors_before, last_error);
    end
  endfunction

  // The last access rotates over the writable registers, and in one point in six a SCRATCH write is still in
  // progress when rst_n falls. The clk reset ends it with apb_slverr once the bridge has seen the reset, at
  // the second pclk edge after rst_n falls.
  task automatic reset_clk_point(int point, real width, real phase, bit odd);
    string last_names [6] = '{"SCRATCH write", "HOME_MAP write", "SOURCE_ID write", "CTRL write",
                              "CNT_REQUEST write", "SCRATCH write in progress"};
    int kind;
    int unsigned errors_before;
    logic [31:0] scratch;
    logic [12:0] source;
    logic [31:0] count;
    int unsigned fell_edge;
    int unsigned ended_edge;
    bit slverr;
    string what;

    kind = point % 6;
    errors_before = errors;
    scratch = 32'hA100_0000 | 32'(point);
    source = 13'h155 ^ 13'(point);
    count = 32'h0300_0000 | 32'(point);

    // configuration and a counter away from their reset values, traffic off as before a link reset
    set_traffic(0);
    iodc_tb_mesh::source_id = source;
    map_mask = 10'h155;
    map_match = 10'h155;
    if (kind != 1)
      reg_write(REG_HOME_MAP, 32'h0155_0155);
    if (kind != 2)
      reg_write(REG_SOURCE_ID, 32'(source));
    if (kind != 4)
      reg_write(REG_CNT_REQUEST, count);
    if (kind != 0)
      reg_write(REG_SCRATCH, scratch);
    set_access_parity(odd);
    what = $sformatf("rst_n of %0.2f ns at %0.1f ns after a pclk edge, after a %s (access %0d since rst_n rose)",
                     width, phase, last_names[kind], apb.accesses - accesses_since + 1);
    case (kind)
      0: reg_write(REG_SCRATCH, scratch);
      1: reg_write(REG_HOME_MAP, 32'h0155_0155);
      2: reg_write(REG_SOURCE_ID, 32'(source));
      3: reg_write(REG_CTRL, 32'h0);
      4: reg_write(REG_CNT_REQUEST, count);
      default: ;
    endcase
    clk_cycles(below(12));

    ended_edge = 0;
    slverr = 0;
    fork
      begin
        if (kind == 5) begin
          logic [31:0] rdata;
          reg_access(1, REG_SCRATCH, ~scratch, rdata, slverr);
          ended_edge = apb.ended_edge;
        end
      end
      begin
        if (kind == 5) begin
          wait (apb_sel === 1);
          repeat (1 + (point / 6) % 3) @(posedge pclk);
        end else
          @(posedge pclk);
        #(phase);
        pulse_clk_reset(width, fell_edge);
        accesses_since = apb.accesses;
      end
    join
    if (kind == 5 && ended_edge >= fell_edge + 2) begin
      sweep_in_flight++;
      check(slverr, $sformatf("%s: the write did not end with apb_slverr", what));
    end
    wait_ready();

    // cleared, and traffic runs again
    expect_clk_reset_values(what);
    check(ios_req_ready === 1, $sformatf("%s: ios_req_ready low after the reset sequence", what));
    iodc_tb_stack::direct(0, OP_RDCUR, make_line(point % 4, 30 + point, 11));
    wait_idle();
    check(count_inbound == 1, $sformatf("%s: %0d requests accepted after the reset, not 1", what, count_inbound));
    sweep_result("rst_n", point, what, errors_before);
  endtask

  // presetn alone between accesses, two pclk cycles long
  task automatic pulse_presetn_before_clk();
    realtime next_clk;
    realtime next_pclk;
    int unsigned tries = 0;

    // presetn falls where the next pclk edge comes before the next clk edge, at least 0.1 ns from both. The
    // bridge then meets its reset while the clk-side response register still holds the last read data, which
    // the reset clears only at that clk edge, so apb_rdata must be cleared by the bridge reset itself.
    forever begin
      @(posedge clk);
      next_clk = $realtime + clk_period;
      #0.1;
      next_pclk = pclk_offset + pclk_period / 2.0
                  + pclk_period * $ceil(($realtime - pclk_offset - pclk_period / 2.0) / pclk_period);
      if (next_pclk >= $realtime + 0.1 && next_clk >= next_pclk + 0.1)
        break;
      tries++;
      if (tries == 100) begin
        check(0, "no pclk edge found ahead of a clk edge");
        break;
      end
    end
    presetn = 0;
    repeat (2) @(posedge pclk);
    #0.1;
    presetn = 1;
  endtask

  // presetn alone in mid-access, with traffic running
  task automatic test_reset_pclk();
    logic [31:0] data;
    logic [31:0] earlier;
    bit slverr;
    bit aborted;
    power_on();
    configure(13'h0B7, '0, '0);
    load_knobs(1);
    iodc_tb_mesh::home_round_trip = 24;
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(800);
    for (int round = 0; round < 3; round++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'hA5A5_0000 | round;
      new_value = 32'h5A5A_0000 | round;
      reg_write(REG_SCRATCH, old_value);
      reg_read(REG_CNT_REQUEST, earlier);
      fork
        apb.access(1, REG_SCRATCH, new_value, data, slverr, aborted);
        begin
          repeat (1 + round) @(posedge pclk);
          #0.1;
          presetn = 0;
        end
      join
      check(aborted, "presetn did not interrupt the APB access");
      repeat (2 + round) @(posedge pclk);
      #0.1;
      presetn = 1;

      // an access in the first cycle after the reset waits and completes
      reg_read(REG_SCRATCH, data);
      check(data == old_value || data == new_value, $sformatf("SCRATCH reads %h after presetn", data));
      reg_write(REG_SCRATCH, 32'hC3C3_0000 | round);
      reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hC3C3_0000 | round, "SCRATCH written after presetn");
      pulse_presetn_before_clk();
      reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after presetn");
      reg_expect(REG_SOURCE_ID, 32'h1FFF, 32'h0B7, "SOURCE_ID after presetn");
      reg_read(REG_CNT_REQUEST, data);
      check(data > earlier, "request counter stopped across presetn");
      clk_cycles(300);
    end

    // in test mode each reset synchronizer passes its reset port straight through, so with both resets high
    // the block works as before, and presetn still resets only the bridge
    test_mode = 1;
    reg_write(REG_SCRATCH, 32'h7E57_0001);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0001, "SCRATCH in test mode");
    pulse_presetn_before_clk();
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0001, "SCRATCH after a short presetn in test mode");
    @(posedge pclk);
    #0.1;
    presetn = 0;
    repeat (2) @(posedge pclk);
    #0.1;
    presetn = 1;
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0001, "SCRATCH after presetn in test mode");
    reg_expect(REG_SOURCE_ID, 32'h1FFF, 32'h0B7, "SOURCE_ID after presetn in test mode");

    // presetn in the middle of an APB write in test mode, after an even and after an odd number of accesses
    for (int round = 0; round < 2; round++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'h7E57_0010 | round;
      new_value = 32'h7E57_0020 | round;
      reg_write(REG_SCRATCH, old_value);
      if (round == 1)
        reg_read(REG_SCRATCH, data);
      fork
        apb.access(1, REG_SCRATCH, new_value, data, slverr, aborted);
        begin
          @(posedge pclk);
          #0.1;
          presetn = 0;
        end
      join
      check(aborted, "presetn did not interrupt the APB access in test mode");
      repeat (2) @(posedge pclk);
      #0.1;
      presetn = 1;
      reg_read(REG_SCRATCH, data);
      check(data == old_value || data == new_value, $sformatf("SCRATCH reads %h after presetn in test mode", data));
      reg_write(REG_SCRATCH, 32'h7E57_0030 | round);
      reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0030 | round, "SCRATCH written after presetn in test mode");
      reg_expect(REG_SOURCE_ID, 32'h1FFF, 32'h0B7, "SOURCE_ID after presetn in the middle of a write in test mode");
    end

    // presetn from just after the first pclk edge of a write's access phase over the next pclk edge. The request
    // can rise no earlier than that edge, and the clk half needs two clk edges to act on it, but in test mode it is
    // held in reset from the first clk edge at which presetn is low, so the write must not take effect.
    for (int round = 0; round < 4; round++) begin
      logic [31:0] old_value;
      old_value = 32'h7E57_0040 | round;
      reg_write(REG_SCRATCH, old_value);
      fork
        apb.access(1, REG_SCRATCH, 32'h7E57_0050 | round, data, slverr, aborted);
        begin
          @(posedge apb_enable);
          @(posedge pclk);
          #0.1;
          presetn = 0;
          @(posedge pclk);
          #0.1;
          presetn = 1;
        end
      join
      check(aborted, "presetn did not interrupt the APB write in its access phase in test mode");
      reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, old_value,
                 "SCRATCH after presetn fell 0.1 ns after the first pclk edge of a write's access phase in test mode");
    end

    // Short presetn pulses in test mode, each over one pclk edge and at least two clk edges, at phases that move
    // against clk, after one access since the last pulse. Both sides of the handshake must restart together, or
    // the clk side answers a request that the bridge no longer holds.
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_SCRATCH, 32'h7E57_0100 | k);
      @(posedge pclk);
      #(pclk_period - 0.3 - 0.1 * k);
      presetn = 0;
      #2.8;
      presetn = 1;
      reg_write(REG_SCRATCH, 32'h7E57_0200 | k);
      reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0200 | k, "SCRATCH after a short presetn in test mode");
    end
    clk_cycles(200);
    test_mode = 0;
    drain();
    check_counters();
    reset_pclk_sweep();
  endtask

  // presetn alone, after a CNT_REQUEST write as the last APB access and four requests, over pulse width and pclk
  // phase; edges stay 0.1 ns or more from the pclk edges
  task automatic reset_pclk_sweep();
    real widths [12];
    widths = '{0.3, 0.7, 1.2, 1.8, 2.3, 2.8, 3.3, 4.2, 5.3, 7.8, 11.3, 16.2};
    writeback_all();
    wait_idle();
    configure(13'h0B7, 10'h155, 10'h000);
    reg_write(REG_SCRATCH, 32'h3C5A_0F0F);
    sweep_points = 0;
    sweep_failed = 0;
    @(posedge pclk);
    #0.1;
    presetn = 0;
    repeat (2) @(posedge pclk);
    #0.1;
    presetn = 1;
    accesses_since = apb.accesses;
    for (int w = 0; w < 12; w++)
      for (int k = 0; k < 10; k++)
        reset_pclk_point(w * 10 + k, widths[w], 0.1 + 0.5 * k, (w + k) % 2);
    $display("presetn sweep: %0d pulses, %0d failed", sweep_points, sweep_failed);

    // a pulse between two pclk edges after a read still clears apb_rdata, which the APB model checks
    for (int k = 0; k < 10; k++) begin
      logic [31:0] data;
      reg_read(REG_SCRATCH, data);
      @(posedge pclk);
      #(0.1 + 0.5 * k);
      presetn = 0;
      #0.3;
      presetn = 1;
    end
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h3C5A_0F0F, "SCRATCH after short presetn pulses");

    // the sweep loaded CNT_REQUEST, so it gets the bench's own count back before the counters are compared
    reg_write(REG_CNT_REQUEST, count_inbound);
    check_counters();
  endtask

  task automatic reset_pclk_point(int point, real width, real phase, bit odd);
    int unsigned errors_before;
    logic [31:0] count;
    string what;

    errors_before = errors;
    count = 32'h5A00_0300 + 32'(point << 12);
    set_access_parity(odd);
    what = $sformatf("presetn of %0.1f ns at %0.1f ns after a pclk edge, after a write (access %0d since presetn rose)",
                     width, phase, apb.accesses - accesses_since + 1);
    reg_write(REG_CNT_REQUEST, count);
    for (int i = 0; i < 4; i++)
      iodc_tb_stack::direct(i, OP_RDCUR, make_line(i, 60 + point % 64, 7));
    wait_idle();
    @(posedge pclk);
    #(phase);
    presetn = 0;
    #(width);
    presetn = 1;
    accesses_since = apb.accesses;

    // the first access waits for the bridge; the write before the pulse is not done again, and nothing else
    // is written
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, $sformatf("CTRL after %s", what));
    reg_expect(REG_HOME_MAP, 32'hFFFF_FFFF, 32'h0000_0155, $sformatf("HOME_MAP after %s", what));
    reg_expect(REG_SOURCE_ID, 32'hFFFF_FFFF, 32'h0B7, $sformatf("SOURCE_ID after %s", what));
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h3C5A_0F0F, $sformatf("SCRATCH after %s", what));
    reg_expect(REG_CNT_REQUEST, 32'hFFFF_FFFF, count + 4, $sformatf("CNT_REQUEST after %s", what));
    sweep_result("presetn", point, what, errors_before);
  endtask

  // BIST refusals, a passing BIST, and traffic after it
  task automatic test_bist();
    logic [31:0] data;
    bit slverr;
    int unsigned polls;
    int unsigned errors_seen;
    int unsigned last_busy;
    int unsigned earlier;
    bit busy_seen;
    logic [39:0] bist_lines [6];
    power_on();
    configure(13'h02D, '0, '0);
    load_knobs(1);
    iodc_tb_mesh::home_round_trip = 16;
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(600);

    // refused during traffic, and nothing changes
    reg_write(REG_CTRL, 32'h3, 1);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after a refused start");
    reg_write(REG_CTRL, 32'h2, 1);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after a refused start");
    clk_cycles(100);

    // refused with lines owned
    drain();
    check(held_location.num() > 0, "the I/O stack holds no line before the owned-line refusal");
    set_traffic(0);
    reg_expect(REG_STATUS, 32'h31, 32'h11, "STATUS with traffic off and lines owned");
    reg_write(REG_CTRL, 32'h2, 1);
    reg_expect(REG_STATUS, 32'h0E, 32'h0, "STATUS after a refused start");

    // give every line back, then start
    set_traffic(1);
    writeback_all();
    drain();
    set_traffic(0);
    reg_expect(REG_STATUS, 32'h31, 32'h31, "STATUS before BIST");

    // refused while home completions arrive, although the block drops every one of them
    for (int i = 0; i < 64; i++)
      iodc_tb_mesh::bad_completions.push_back(0);
    clk_cycles(8);
    reg_write(REG_CTRL, 32'h2, 1);
    check(iodc_tb_mesh::bad_completions.size() > 0, "the home completions ended before the BIST start was decided");
    reg_expect(REG_STATUS, 32'h0E, 32'h0, "STATUS after a start refused during home completions");
    for (int i = 0; i < 400 && iodc_tb_mesh::bad_completions.size() > 0; i++)
      @(posedge clk);
    clk_cycles(16);
    reg_expect(REG_ERROR, 32'h1F, 32'h10, "ERROR after the dropped home completions");
    reg_write(REG_ERROR, 32'h10);
    reg_expect(REG_STATUS, 32'h31, 32'h31, "STATUS before BIST");
    reg_write(REG_CTRL, 32'h2);
    bist_quiet_until = 32'hFFFF_FFFF;
    iodc_tb_mesh::bist_running = 1;
    earlier = count_response[RSP_I];

    // snoops during BIST wait in their buffers, and STATUS is served while it runs
    for (int i = 0; i < 6; i++) begin
      bist_lines[i] = make_line(i % 4, fresh_set(), 700 + i);
      iodc_tb_mesh::direct_snoop(bist_lines[i], 4'(below(3)));
    end
    polls = 0;
    busy_seen = 0;
    errors_seen = 0;
    last_busy = cycle;
    do begin
      reg_access(0, REG_STATUS, '0, data, slverr);
      polls++;
      if (slverr)
        errors_seen++;
      else if (!data[STATUS_READY]) begin
        last_busy = cycle;
        if (data[STATUS_BIST_BUSY])
          busy_seen = 1;
      end
    end while ((slverr || !data[STATUS_READY]) && polls < 2000);
    iodc_tb_mesh::bist_running = 0;
    check(errors_seen == 0, $sformatf("%0d STATUS reads ended with slverr during BIST", errors_seen));
    check(busy_seen, "STATUS.bist_busy was never seen during BIST");
    check(!slverr && data[STATUS_READY], "BIST never finished");
    check(data[STATUS_BIST_DONE] && data[STATUS_BIST_PASS] && !data[STATUS_BIST_BUSY],
          $sformatf("BIST status %h", data));
    reg_expect(REG_BIST_FAIL, 32'h3FF, 32'h0, "BIST_FAIL");
    reg_expect(REG_BIST_ADDR, 32'h1000, 32'h0, "BIST_ADDR");
    bist_quiet_until = 0;
    wait_idle();
    check(count_response[RSP_I] - earlier == 6,
          $sformatf("%0d of the 6 snoops sent during BIST answered RspI", count_response[RSP_I] - earlier));

    // a STATUS read reflects the block a few synchronizer cycles before it ends
    for (int i = 0; i < 6; i++)
      check(iodc_tb_mesh::answered_at.exists(bist_lines[i]) && iodc_tb_mesh::answered_at[bist_lines[i]] + 40 > last_busy,
            $sformatf("snoop of line %h sent during BIST was answered at cycle %0d, before STATUS read not ready at cycle %0d",
                      bist_lines[i], iodc_tb_mesh::answered_at.exists(bist_lines[i]) ?
                      iodc_tb_mesh::answered_at[bist_lines[i]] : 0, last_busy));

    // traffic after BIST
    set_traffic(1);
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(2500);
    drain();
    check_counters();
    reg_expect(REG_STATUS, 32'h0C, 32'h0C, "BIST results after traffic");
  endtask

  // the I/O stack gives back every line it holds
  task automatic writeback_all();
    iodc_tb_stack::issue_on = 0;
    for (int round = 0; round < 50 && held_location.num() > 0; round++) begin
      foreach (held_location[line])
        iodc_tb_stack::queue_writeback(line);
      clk_cycles(64);
    end
    check(held_location.num() == 0, "the I/O stack could not give back its lines");
  endtask

  // directed work: wait until everything sent has ended, without stopping anything
  task automatic wait_idle(int unsigned limit = 6000);
    int unsigned quiet;
    quiet = 0;
    for (int unsigned i = 0; i < limit && quiet < 12; i++) begin
      @(posedge clk);
      if (iodc_tb_stack::outstanding() == 0 && iodc_tb_mesh::outstanding() == 0)
        quiet++;
      else
        quiet = 0;
    end
    check(quiet >= 12, "directed traffic did not end");
    if (quiet < 12)
      report_stuck();
  endtask

  task automatic wait_accepted(logic [39:0] line);
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (get(request_out, line) > 0)
        return;
    end
    check(0, $sformatf("request for %h was never accepted", line));
  endtask

  task automatic own(int stream, logic [39:0] line);
    iodc_tb_stack::direct(stream, OP_RDOWN, line);
  endtask

  int unsigned next_set = 20;

  function automatic int fresh_set();
    next_set = (next_set + 7) % 256;
    return next_set;
  endfunction

  function automatic int unsigned retried_granted();
    return count_kind[8] + count_kind[9] + count_kind[10] + count_kind[11];
  endfunction

  // misses into an empty set take the lowest invalid way
  task automatic expect_ways(logic [39:0] line [5], int count);
    for (int i = 0; i < count; i++)
      check(holds(line[i]) && held_location[line[i]] == location(line[i], 2'(i)),
            $sformatf("line %h, allocated into an empty set in order %0d, is not at way %0d", line[i], i, i));
  endtask

  // a snoop to the victim at each cycle offset from the evicting request
  task automatic race_victim_snoop(int offset, bit pin);
    int bank;
    int set;
    int base;
    logic [39:0] line [5];
    logic [39:0] other;
    bank = below(4);
    set = fresh_set();
    base = 1 + below(1000) * 8;
    for (int i = 0; i < 5; i++)
      line[i] = make_line(bank, set, base + i);
    other = make_line(bank ^ 1, set, base + 7);
    for (int i = 0; i < 4; i++)
      own(0, line[i]);
    wait_idle();
    expect_ways(line, 4);
    if (pin) begin
      iodc_tb_mesh::slow_extra[other] = 60;
      iodc_tb_stack::direct(1, OP_RDCUR, other);
      for (int i = 0; i < 3; i++)
        iodc_tb_stack::direct(1, OP_RDOWN, line[i]);
      clk_cycles(12);
    end
    if (offset < 0) begin
      iodc_tb_mesh::direct_snoop(line[3], 4'(below(3)));
      clk_cycles(-offset);
      iodc_tb_stack::direct(2, OP_RDOWN, line[4]);
    end else begin
      iodc_tb_stack::direct(2, chance(500) ? OP_RDOWN : OP_WRPOSTED, line[4]);
      wait_accepted(line[4]);
      clk_cycles(offset);
      iodc_tb_mesh::direct_snoop(line[3], 4'(below(3)));
    end
    wait_idle();
    iodc_tb_mesh::slow_extra.delete(other);
    check(!holds(line[3]), $sformatf("victim race, offset %0d: the snooped line is still held", offset));
    check(holds(line[4]), $sformatf("victim race, offset %0d: the new line was never granted", offset));
  endtask

  // The victim of a full set follows the pseudo-LRU tree: the set is filled in way order, two of its lines are
  // hit in turn, and a fifth line takes the way that the tree then points to. The expected tree is kept here
  // from the specification's rule: every allocation and every hit of a general request sets the bits on the
  // way's path to point away from it (root 0 picks ways 0 and 1, left 0 picks way 0, right 0 picks way 2).
  function automatic void tree_touch(ref bit [2:0] tree, input int way);
    tree[0] = way < 2;
    if (way < 2)
      tree[1] = way == 0;
    else
      tree[2] = way == 2;
  endfunction

  function automatic int tree_victim(bit [2:0] tree);
    return tree[0] ? (tree[2] ? 3 : 2) : (tree[1] ? 1 : 0);
  endfunction

  task automatic victim_tree_case(int first, int second);
    int bank;
    int set;
    int base;
    int victim;
    logic [39:0] line [5];
    bit [2:0] tree;
    string what;
    bank = below(4);
    set = empty_set(bank);
    base = 1 + below(1000) * 8;
    for (int i = 0; i < 5; i++)
      line[i] = make_line(bank, set, base + i);
    tree = '0;
    for (int i = 0; i < 4; i++) begin
      own(0, line[i]);
      tree_touch(tree, i);
    end
    wait_idle();
    expect_ways(line, 4);
    own(1 + below(3), line[first]);
    wait_idle();
    tree_touch(tree, first);
    own(4 + below(3), line[second]);
    wait_idle();
    tree_touch(tree, second);
    victim = tree_victim(tree);
    what = $sformatf("set filled in way order, hits on ways %0d then %0d", first, second);
    own(7, line[4]);
    wait_idle();
    check(holds(line[4]) && held_location[line[4]] == location(line[4], 2'(victim)),
          $sformatf("%s: the new line is not at way %0d", what, victim));
    for (int i = 0; i < 4; i++)
      if (i == victim)
        check(!holds(line[i]), $sformatf("%s: the line of way %0d is still held", what, i));
      else
        check(holds(line[i]), $sformatf("%s: the line of way %0d is no longer held", what, i));
  endtask

  // two requests to one set, and a snoop, 0 to 3 cycles apart
  task automatic race_same_set(int spacing, bit full);
    int bank;
    int set;
    int base;
    logic [39:0] line [4];
    logic [39:0] first;
    logic [39:0] second;
    bank = below(4);
    set = fresh_set();
    base = 1 + below(1000) * 8;
    if (full) begin
      for (int i = 0; i < 4; i++) begin
        line[i] = make_line(bank, set, base + i);
        own(i, line[i]);
      end
      wait_idle();
    end
    first = make_line(bank, set, base + 5);
    second = make_line(bank, set, base + 6);
    iodc_tb_stack::direct(3, OP_RDOWN, first);
    wait_accepted(first);
    clk_cycles(spacing);
    iodc_tb_stack::direct(4, chance(500) ? OP_RDOWN : OP_WRPOSTED, second);
    if (full) begin
      int victim;
      wait_accepted(second);
      clk_cycles(spacing);
      victim = below(4);
      iodc_tb_mesh::direct_snoop(line[victim], 4'(below(3)));
    end
    wait_idle();
    check(holds(first) && holds(second), $sformatf("same-set race, spacing %0d: a request was never granted", spacing));
  endtask

  // completions under random and always-high ready
  task automatic race_completion_port();
    logic [39:0] line [16];
    for (int i = 0; i < 16; i++) begin
      line[i] = make_line(i % 4, fresh_set(), 3 + i);
      own(i % 8, line[i]);
    end
    wait_idle();
    iodc_tb_stack::cmp_ready_per_mille = 300;
    for (int i = 0; i < 48; i++)
      iodc_tb_stack::direct(i % 8, OP_RDCUR, line[below(16)]);
    wait_idle();
    iodc_tb_stack::cmp_ready_per_mille = 1000;
    cmp_run_max = 0;
    for (int i = 0; i < 48; i++)
      iodc_tb_stack::direct(i % 8, i % 3 == 0 ? OP_RDOWN : OP_RDCUR, line[i % 16]);
    wait_idle();
    check(cmp_run_max >= 4, $sformatf("completions with ready high never ran back to back (longest %0d)", cmp_run_max));
  endtask

  // more snoops waiting on recalls than the block has snoop buffers
  task automatic race_many_waiting_snoops();
    logic [39:0] line [12];
    int unsigned earlier;
    for (int i = 0; i < 12; i++) begin
      line[i] = make_line(i % 4, fresh_set(), 11 + i);
      own(i % 8, line[i]);
    end
    wait_idle();
    earlier = count_response[RSP_IWB] + count_response[RSP_IREL];
    snoops_out_max = 0;
    iodc_tb_stack::recall_delay_max = 3;
    for (int i = 0; i < 12; i++)
      iodc_tb_mesh::direct_snoop(line[i], 4'(below(3)));
    wait_idle();
    iodc_tb_stack::recall_delay_max = 0;
    check(snoops_out_max > SNOOP_BUFFERS, $sformatf("at most %0d snoops were out at once", snoops_out_max));
    check(count_response[RSP_IWB] + count_response[RSP_IREL] - earlier == 12,
          "snoops of owned lines were not all answered with the recall");
  endtask

  // Response credits are held back until deferred and immediate responses both wait, then given one a cycle.
  // The block holds the credits it was granted, so snoops of quiet lines use them up first.
  task automatic race_response_order(int deferred, int immediate);
    logic [39:0] owned [4];
    int unsigned earlier;
    for (int i = 0; i < deferred; i++) begin
      owned[i] = make_line(i % 4, fresh_set(), 50000 + i);
      own(i, owned[i]);
    end
    wait_idle();
    iodc_tb_mesh::hold_response_credits = 1;
    for (int i = 0; i < 40 && iodc_tb_mesh::response_credits > 0; i++) begin
      iodc_tb_mesh::direct_snoop(make_line(i % 4, fresh_set(), 50100 + i), SNP_INV);
      wait_snoops();
    end
    check(iodc_tb_mesh::response_credits == 0, "the block kept response credits after the snoops that used them");
    earlier = iodc_tb_mesh::order_immediate_judged + iodc_tb_mesh::order_deferred_judged;
    for (int i = 0; i < 4; i++) begin
      if (i < deferred)
        iodc_tb_mesh::direct_snoop(owned[i], 4'(below(3)));
      if (i < immediate)
        iodc_tb_mesh::direct_snoop(make_line(i % 4, fresh_set(), 50200 + i), 4'(below(3)));
    end
    clk_cycles(60);
    iodc_tb_mesh::hold_response_credits = 0;
    wait_idle();
    check(iodc_tb_mesh::order_immediate_judged + iodc_tb_mesh::order_deferred_judged > earlier,
          $sformatf("%0d deferred and %0d immediate responses held back together were never judged for order",
                    deferred, immediate));
  endtask

  // Snapshot read misses in one bank, the later one two cycles after a lookup that writes nothing, and three in
  // consecutive cycles. An ownership miss that writes shows the delay that the rule excludes.
  task automatic race_bank_port(int bank);
    logic [39:0] line [3];
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int i = 0; i < 3; i++)
        line[i] = make_line(bank, fresh_set(), 40000 + 3 * pattern + i);
      wait_idle();
      clk_cycles(16);
      iodc_tb_stack::direct(0, pattern == 2 ? OP_RDOWN : OP_RDCUR, line[0]);
      if (pattern == 1) begin
        iodc_tb_stack::direct(0, OP_RDCUR, line[1]);
        iodc_tb_stack::direct(0, OP_RDCUR, line[2]);
      end else begin
        wait_accepted(line[0]);
        clk_cycles(1);
        iodc_tb_stack::direct(0, OP_RDCUR, line[2]);
      end
      wait_idle();
      if (pattern == 2)
        $display("bank port: bank %0d, a snapshot read miss two cycles after an allocation sent its home request after %0d cycles",
                 bank, iodc_tb_mesh::snapshot_last_latency);
    end
  endtask

  // Hits of each opcode on an idle block, and a hit two cycles behind a snapshot read miss of its bank from
  // another stream, so that stream order does not hold it. Then the lines are given up one at a time.
  task automatic race_hit_latency(int bank);
    logic [39:0] line [3];
    logic [39:0] missed;
    int unsigned earlier;
    int unsigned voluntary;
    for (int i = 0; i < 3; i++) begin
      line[i] = make_line(bank, fresh_set(), 42000 + i);
      own(0, line[i]);
    end
    wait_idle();
    earlier = iodc_tb_mesh::hit_judged;
    for (int i = 0; i < 3; i++) begin
      clk_cycles(16);
      iodc_tb_stack::direct(1, i == 0 ? OP_RDCUR : (i == 1 ? OP_RDOWN : OP_WRPOSTED), line[i]);
      wait_idle();
    end
    missed = make_line(bank, fresh_set(), 42010);
    clk_cycles(16);
    iodc_tb_stack::direct(1, OP_RDCUR, missed);
    wait_accepted(missed);
    clk_cycles(1);
    iodc_tb_stack::direct(2, OP_RDCUR, line[below(3)]);
    wait_idle();
    check(iodc_tb_mesh::hit_judged - earlier == 4,
          $sformatf("bank %0d: %0d of 4 directed hits were judged for latency", bank, iodc_tb_mesh::hit_judged - earlier));
    voluntary = iodc_tb_mesh::writeback_judged - iodc_tb_mesh::writeback_recall_judged;
    for (int i = 0; i < 3; i++) begin
      clk_cycles(16);
      iodc_tb_stack::queue_writeback(line[i]);
      wait_idle();
    end
    check(iodc_tb_mesh::writeback_judged - iodc_tb_mesh::writeback_recall_judged - voluntary == 3,
          $sformatf("bank %0d: %0d of 3 directed writebacks and releases were judged for latency", bank,
                    iodc_tb_mesh::writeback_judged - iodc_tb_mesh::writeback_recall_judged - voluntary));
  endtask

  // a fresh set of the bank in which the I/O stack holds nothing
  function automatic int empty_set(int bank);
    int set;
    for (int i = 0; i < 256; i++) begin
      set = fresh_set();
      if (set_held[set_index(make_line(bank, set, 0))] == 0 && set_pending[set_index(make_line(bank, set, 0))] == 0)
        return set;
    end
    return set;
  endfunction

  // A writeback meets a general request at dispatch. Twenty allocating misses of one bank, one a cycle, fill its
  // bank queue, because reads that write go two in four cycles. Then voluntary writebacks and a general request
  // follow. Kinds: 0, a request for the written-back line; 1, another line of its set; 2, four writebacks of
  // another bank; 3, as 0 with a snoop of the line while the writeback waits; 4, as 0 with the first six misses
  // evicting, so that the bank's eviction entries are busy and recall answers meet the misses at dispatch.
  task automatic race_dispatch_pair(int kind);
    int bank;
    int writeback_bank;
    int base;
    int full_set [6];
    int unsigned episodes [16];
    int unsigned probe_episodes;
    int unsigned sent;
    int unsigned at_home;
    int unsigned responses;
    int unsigned since;
    logic [39:0] line [4];
    logic [39:0] other;
    logic [39:0] burst [20];
    logic [3:0] opcode;
    bank = below(4);
    writeback_bank = kind == 2 ? (bank + 1 + below(3)) % 4 : bank;
    base = 70000 + 64 * below(1000);

    // writebacks queued earlier for lines already given back are dropped one a cycle; let them go first
    for (int i = 0; i < 4000 && iodc_tb_stack::forced_writebacks.size() > 0; i++)
      @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      line[i] = make_line(writeback_bank, empty_set(writeback_bank), base + i);
      own(20 + i, line[i]);
    end
    other = make_line(writeback_bank, set_of(line[0]), base + 4);
    if (kind == 4)
      for (int k = 0; k < 6; k++) begin
        full_set[k] = empty_set(bank);
        for (int i = 0; i < 4; i++)
          own(24 + i, make_line(bank, full_set[k], base + 8 + i));
      end
    wait_idle();

    for (int s = 0; s < 16; s++)
      episodes[s] = iodc_tb_stack::epoch[s];
    probe_episodes = iodc_tb_stack::epoch[28];
    responses = count_response[RSP_WBPEND] + count_response[RSP_IWB] + count_response[RSP_IREL];
    for (int i = 0; i < 20; i++) begin
      burst[i] = make_line(bank, kind == 4 && i < 6 ? full_set[i] : empty_set(bank), base + 16 + i);
      iodc_tb_stack::direct(8 + i % 8, OP_RDOWN, burst[i]);
    end
    wait_accepted(burst[15]);
    since = cycle;
    for (int i = 0; i < (kind == 2 ? 4 : 1); i++)
      iodc_tb_stack::queue_writeback(line[i]);
    opcode = 4'(below(3));
    if (kind != 2)
      iodc_tb_stack::direct(28, opcode, kind == 1 ? other : line[0]);

    // the writeback's transfer and its home request
    sent = 0;
    at_home = 0;
    for (int i = 0; i < 400 && at_home == 0; i++) begin
      @(posedge clk);
      if (sent == 0 && last_writeback_time.exists(line[0]) && last_writeback_time[line[0]] >= since) begin
        sent = last_writeback_time[line[0]];
        if (kind == 3) begin
          clk_cycles(1);
          iodc_tb_mesh::direct_snoop(line[0], 4'(below(3)));
        end
      end
      if (sent != 0 && (get(writeback_at_home, line[0]) > 0 || get(writeback_end, line[0]) >= sent))
        at_home = cycle;
    end
    check(at_home != 0, $sformatf("dispatch pair, kind %0d: the writeback of %h never reached the home", kind, line[0]));
    $display("dispatch pair, kind %0d: writeback of bank %0d sent its home request %0d cycles after its transfer", kind,
             writeback_bank, at_home - sent);
    if (kind != 2)
      check(at_home > sent + iodc_tb_mesh::WRITEBACK_CYCLES,
            $sformatf("dispatch pair, kind %0d: the writeback sent its home request %0d cycles after its transfer, so it met no full bank queue",
                      kind, at_home - sent));
    wait_idle();

    // outcomes
    for (int i = 0; i < 20; i++)
      check(holds(burst[i]), $sformatf("dispatch pair, kind %0d: miss %0d (line %h) was never granted", kind, i,
                                       burst[i]));
    if (kind != 4)
      for (int s = 8; s < 16; s++)
        check(iodc_tb_stack::epoch[s] == episodes[s],
              $sformatf("dispatch pair, kind %0d: a miss into an empty set of stream %0d was retried", kind, s));
    if (kind == 2)
      for (int i = 0; i < 4; i++)
        check(!holds(line[i]), $sformatf("dispatch pair: line %h is still held after its writeback", line[i]));
    if (kind == 1) begin
      check(iodc_tb_stack::epoch[28] == probe_episodes,
            $sformatf("dispatch pair: %s of another line of the written-back line's set was retried", opcode_name(opcode)));
      check(opcode == OP_RDCUR || holds(other),
            $sformatf("dispatch pair: %s of another line of the written-back line's set was never granted",
                      opcode_name(opcode)));
    end else if (kind != 2) begin
      check(iodc_tb_stack::epoch[28] != probe_episodes,
            $sformatf("dispatch pair, kind %0d: %s of the line of a writeback sent before it was not retried", kind,
                      opcode_name(opcode)));
      check(opcode == OP_RDCUR || holds(line[0]),
            $sformatf("dispatch pair, kind %0d: %s of the written-back line was never granted after its reissue", kind,
                      opcode_name(opcode)));
    end
    if (kind == 3)
      check(count_response[RSP_WBPEND] + count_response[RSP_IWB] + count_response[RSP_IREL] == responses + 1,
            "dispatch pair: the snoop of a line with its writeback in flight was not answered RspWbPend, RspIWb or RspIRel");

    // give the lines back, so that later cases find empty sets
    for (int round = 0; round < 8; round++) begin
      int queued;
      queued = 0;
      foreach (held_location[held])
        if (held[9:0] == line[0][9:0] || held[9:0] == line[1][9:0] || held[9:0] == line[2][9:0] ||
            held[9:0] == line[3][9:0] || held[1:0] == bank[1:0]) begin
          iodc_tb_stack::queue_writeback(held);
          queued++;
        end
      if (queued == 0)
        break;
      for (int i = 0; i < 4000 && iodc_tb_stack::forced_writebacks.size() > 0; i++)
        @(posedge clk);
      wait_idle();
    end
  endtask

  // A general request must not pass an older writeback of its line that still waits in the writeback queue.
  // Voluntary writebacks of one bank, one a cycle, fill its bank queue, because reads that write go two in four
  // cycles, and the writeback queue backs up behind them. A writeback of line X of another bank follows, then
  // at once a request for X from the I/O stack: a RdOwn (kind 0) or a RdCur (kind 1). The directed request is
  // sent although X was written back within the last 64 cycles, which the stack's own traffic never does.
  task automatic race_request_behind_writeback(int kind);
    int bank;
    int other_bank;
    int base;
    logic [39:0] filler [24];
    logic [39:0] line;
    logic [3:0] opcode;
    string what;
    int unsigned episodes;
    int unsigned since;
    int unsigned sent;
    int unsigned issued;
    int unsigned at_home;
    int unsigned recalls;
    int unsigned invalid;
    bit held;
    bank = below(4);
    other_bank = (bank + 1 + below(3)) % 4;
    base = 90000 + 64 * below(1000);
    opcode = kind == 0 ? OP_RDOWN : OP_RDCUR;

    for (int i = 0; i < 4000 && iodc_tb_stack::forced_writebacks.size() > 0; i++)
      @(posedge clk);
    for (int i = 0; i < 24; i++) begin
      filler[i] = make_line(bank, empty_set(bank), base + i);
      own(i % 8, filler[i]);
    end
    line = make_line(other_bank, empty_set(other_bank), base + 32);
    own(9, line);
    wait_idle();
    check(holds(line), $sformatf("writeback backlog: line %h was not granted before the case", line));

    // the backlog, the writeback of X and the request
    episodes = iodc_tb_stack::epoch[10];
    since = cycle;
    for (int i = 0; i < 24; i++)
      iodc_tb_stack::queue_writeback(filler[i]);
    iodc_tb_stack::queue_writeback(line);
    iodc_tb_stack::direct(10, opcode, line);
    wait_accepted(line);
    issued = 0;
    foreach (iodc_tb_stack::instances[tag])
      if (iodc_tb_stack::instances[tag].line == line && iodc_tb_stack::instances[tag].stream == 10)
        issued = iodc_tb_stack::instances[tag].issued;
    sent = last_writeback_time.exists(line) && last_writeback_time[line] >= since ? last_writeback_time[line] : 0;
    check(issued != 0 && sent != 0 && sent < issued,
          $sformatf("writeback backlog: the writeback of %h (cycle %0d) and the %s (cycle %0d) did not transfer in that order",
                    line, sent, opcode_name(opcode), issued));
    what = $sformatf("writeback backlog: %s of line %h after its %s", opcode_name(opcode), line,
                     last_writeback_opcode.exists(line) ? opcode_name(last_writeback_opcode[line]) : "writeback");

    at_home = 0;
    for (int i = 0; i < 400 && at_home == 0; i++) begin
      @(posedge clk);
      if (iodc_tb_mesh::writeback_home_at.exists(line) && iodc_tb_mesh::writeback_home_at[line] >= sent)
        at_home = iodc_tb_mesh::writeback_home_at[line];
    end
    check(at_home != 0, $sformatf("%s: the writeback never reached the home", what));
    $display("%s: the writeback transferred %0d cycles before the request and sent its home request %0d cycles after it",
             what, issued - sent, at_home - issued);
    check(at_home > issued + iodc_tb_mesh::WRITEBACK_CYCLES,
          $sformatf("%s: the writeback sent its home request %0d cycles after the request's transfer, so it no longer waited in the writeback queue",
                    what, at_home - issued));
    wait_idle();

    // the request ends in Retry while the writeback is in flight, and its reissue is performed
    check(iodc_tb_stack::epoch[10] != episodes, $sformatf("%s: the request was not retried", what));
    if (kind == 0)
      check(holds(line), $sformatf("%s: the line was never granted after the reissue", what));
    else
      check(!holds(line), $sformatf("%s: the I/O stack holds the line after a snapshot read", what));

    // a snoop of X recalls it exactly when the I/O stack holds it
    held = holds(line);
    recalls = count_response[RSP_IWB] + count_response[RSP_IREL];
    invalid = count_response[RSP_I];
    iodc_tb_mesh::direct_snoop(line, SNP_INV);
    wait_idle();
    check(!holds(line), $sformatf("%s: the I/O stack still holds the line after a snoop of it was answered", what));
    if (held)
      check(count_response[RSP_IWB] + count_response[RSP_IREL] == recalls + 1,
            $sformatf("%s: the snoop of a line the I/O stack held was not answered with its recall", what));
    else
      check(count_response[RSP_I] == invalid + 1,
            $sformatf("%s: the snoop of a line that nobody held was not answered RspI", what));
  endtask

  // A general request must not be taken into the table before a writeback that transferred before it, even when
  // the two take different bank queues. Voluntary writebacks of bank 1, 2 or 3 back up in the writeback queue as
  // above, the last writeback is of a bank 0 line, and a RdCur that hits in another bank follows it. Bank 0 is
  // otherwise idle, so the last writeback sends its home request 4 cycles after its claim, or 5 when it meets
  // another entry at the home picker, and the hit, claimed no earlier, completes no sooner than 5 cycles after it.
  task automatic race_hit_behind_writeback();
    int bank;
    int hit_bank;
    int base;
    logic [39:0] filler [24];
    logic [39:0] last;
    logic [39:0] line;
    logic [19:0] tag;
    int unsigned since;
    int unsigned sent;
    int unsigned issued;
    int unsigned at_home;
    int unsigned completed;
    bit credit_held;
    bit shared;
    bank = 1 + below(3);
    hit_bank = bank == 3 ? 1 + below(2) : (bank == 1 ? 2 + below(2) : (below(2) == 0 ? 1 : 3));
    base = 95000 + 64 * below(1000);

    for (int i = 0; i < 4000 && iodc_tb_stack::forced_writebacks.size() > 0; i++)
      @(posedge clk);
    for (int i = 0; i < 24; i++) begin
      filler[i] = make_line(bank, empty_set(bank), base + i);
      own(i % 8, filler[i]);
    end
    last = make_line(0, empty_set(0), base + 32);
    line = make_line(hit_bank, empty_set(hit_bank), base + 33);
    own(9, last);
    own(10, line);
    wait_idle();
    check(holds(last) && holds(line), "hit behind a writeback: the lines were not granted before the case");

    // the backlog, the bank 0 writeback and the hit
    since = cycle;
    for (int i = 0; i < 24; i++)
      iodc_tb_stack::queue_writeback(filler[i]);
    iodc_tb_stack::queue_writeback(last);
    iodc_tb_stack::direct(11, OP_RDCUR, line);
    wait_accepted(line);
    tag = '0;
    issued = 0;
    foreach (iodc_tb_stack::instances[t])
      if (iodc_tb_stack::instances[t].line == line && iodc_tb_stack::instances[t].stream == 11) begin
        tag = 20'(t);
        issued = iodc_tb_stack::instances[t].issued;
      end
    sent = last_writeback_time.exists(last) && last_writeback_time[last] >= since ? last_writeback_time[last] : 0;
    check(issued != 0 && sent != 0 && sent < issued,
          $sformatf("hit behind a writeback: the writeback of %h (cycle %0d) and the RdCur of %h (cycle %0d) did not transfer in that order",
                    last, sent, line, issued));

    // completion of the hit and home request of the writeback, both at the falling edge
    completed = 0;
    at_home = 0;
    credit_held = 1;
    for (int i = 0; i < 400 && (completed == 0 || at_home == 0); i++) begin
      @(negedge clk);
      if (completed == 0 && ios_cmp_valid === 1 && ios_cmp_data[23:4] == tag)
        completed = cycle;
      if (at_home == 0 && iodc_tb_mesh::writeback_home_at.exists(last) && iodc_tb_mesh::writeback_home_at[last] >= sent)
        at_home = iodc_tb_mesh::writeback_home_at[last];
      if (at_home == 0 && iodc_tb_mesh::request_credits == 0)
        credit_held = 0;
    end
    check(completed != 0 && at_home != 0,
          $sformatf("hit behind a writeback: the RdCur of %h or the writeback of %h never ended", line, last));
    // a home request in the cycle before may have passed the writeback at the home picker
    shared = 0;
    foreach (iodc_tb_mesh::home_request_at[other])
      if (iodc_tb_mesh::home_request_at[other] == at_home - 1)
        shared = 1;
    $display("hit behind a writeback: bank %0d backlog, hit in bank %0d completed %0d cycles after its transfer, the writeback's home request %0d cycles after it",
             bank, hit_bank, completed - issued, at_home - issued);
    if (shared)
      $display("hit behind a writeback: another home request went in the cycle before the writeback's");
    check(credit_held, "hit behind a writeback: a home request credit ran out, so the writeback's home request may have waited");
    check(at_home > issued + iodc_tb_mesh::WRITEBACK_CYCLES,
          $sformatf("hit behind a writeback: the writeback of %h sent its home request %0d cycles after the RdCur's transfer, so it did not wait",
                    last, at_home - issued));
    check(completed >= at_home + (shared ? 0 : 1),
          $sformatf("hit behind a writeback: the RdCur of %h completed at cycle %0d, too early for the home request of the writeback of %h that transferred before it (cycle %0d)",
                    line, completed, last, at_home));
    wait_idle();
    iodc_tb_stack::queue_writeback(line);
    wait_idle();
  endtask

  // the pool full of requests while a recall is outstanding
  task automatic race_pool_full_recall();
    logic [39:0] victim;
    int set;
    int base;
    set = fresh_set();
    base = 1 + below(1000) * 8;
    victim = make_line(1, set, base);
    own(0, victim);
    wait_idle();
    iodc_tb_mesh::home_round_trip = 150;
    for (int i = 0; i < 80; i++)
      iodc_tb_stack::direct(i % 8, OP_WRPOSTED, make_line(i % 4, fresh_set(), base + 1 + i));
    clk_cycles(20);
    iodc_tb_mesh::direct_snoop(victim, SNP_INV);
    for (int i = 0; i < 24; i++)
      iodc_tb_stack::direct(8 + i % 4, OP_WRPOSTED, victim);
    wait_idle(12000);
    iodc_tb_mesh::home_round_trip = 30;
  endtask

  // the I/O stack's release of a line, then its snapshot read of the same line
  task automatic race_release_then_read();
    logic [39:0] line;
    line = make_line(below(4), fresh_set(), 991);
    own(31, line);
    wait_idle();
    iodc_tb_stack::queue_writeback(line);
    iodc_tb_stack::direct(31, OP_RDCUR, line);
    wait_idle();
    check(!holds(line), "the released line is still held");
  endtask

  // two recalls whose answers must pass a table full of slow requests and the I/O stack at its limit, with one
  // home request credit so that home requests queue in the block; then, with the home holding its completions
  // and the entries kept for writebacks taken, more voluntary writebacks than the writeback queue holds, which
  // must wait for table entries with ios_req_ready low
  task automatic race_recalls_port_full();
    logic [39:0] held [14];
    int sets [12];
    int base;
    int unsigned holds_before;
    int unsigned ready_low_before;
    int unsigned sent;
    int unsigned hold_until;
    int unsigned at_home;
    int unsigned quiet;
    int unsigned completions;
    int unsigned first_completion;
    int next_filler;
    base = 1 + below(1000) * 8;
    for (int i = 0; i < 14; i++) begin
      if (i < 12)
        sets[i] = fresh_set();
      held[i] = make_line(i % 4, sets[i % 12], base + i);
      own(i % 8, held[i]);
    end
    wait_idle();
    iodc_tb_mesh::home_round_trip = 150;
    iodc_tb_mesh::request_credit_limit = 1;
    holds_before = iodc_tb_stack::limit_hold_cycles;
    for (int i = 0; i < 120; i++)
      iodc_tb_stack::direct(i % 8, OP_RDCUR, make_line(i % 4, 200 + i % 40, base + 20 + i));
    for (int i = 0; i < 400 && iodc_tb_stack::instances.num() < GENERAL_LIMIT; i++)
      @(posedge clk);
    clk_cycles(8);
    check(iodc_tb_stack::limit_hold_cycles > holds_before,
          "the I/O stack never reached its limit of outstanding general requests");
    sent = cycle;
    completions = iodc_tb_stack::life_count;
    first_completion = 0;
    iodc_tb_mesh::answered_at.delete(held[0]);
    iodc_tb_mesh::answered_at.delete(held[1]);
    iodc_tb_mesh::direct_snoop(held[0], SNP_INV);
    iodc_tb_mesh::direct_snoop(held[1], SNP_DATA);
    for (int i = 0; i < 100 && !(iodc_tb_mesh::answered_at.exists(held[0]) && iodc_tb_mesh::answered_at.exists(held[1]));
         i++) begin
      @(posedge clk);
      if (first_completion == 0 && iodc_tb_stack::life_count != completions)
        first_completion = cycle;
    end
    check(iodc_tb_mesh::answered_at.exists(held[0]) && iodc_tb_mesh::answered_at.exists(held[1]) &&
          !holds(held[0]) && !holds(held[1]),
          $sformatf("recalls sent at cycle %0d with the table full were not answered within 100 cycles", sent));

    // both answers claim the two entries kept for writebacks, so neither waits for a general completion
    if (iodc_tb_mesh::answered_at.exists(held[0]) && iodc_tb_mesh::answered_at.exists(held[1])) begin
      $display("recalls with the table full: answered %0d and %0d cycles after the snoops, %s",
               iodc_tb_mesh::answered_at[held[0]] - sent, iodc_tb_mesh::answered_at[held[1]] - sent,
               first_completion == 0 ? "no general completion before both" :
               $sformatf("first general completion %0d cycles after the snoops", first_completion - sent));
      check(first_completion == 0 || (iodc_tb_mesh::answered_at[held[0]] < first_completion &&
                                      iodc_tb_mesh::answered_at[held[1]] < first_completion),
            $sformatf("recalls sent at cycle %0d with the table full: an answer waited for the general completion at cycle %0d",
                      sent, first_completion));
    end

    // The home holds every completion from here, because general requests completing at the 150-cycle round trip
    // would free entries for the writebacks as they arrive. Credits go back to the limit so that every claimed
    // entry has its request at the home.
    hold_until = cycle + 600;
    foreach (iodc_tb_mesh::home_pending[k])
      if (iodc_tb_mesh::home_pending[k].due < hold_until)
        iodc_tb_mesh::home_pending[k].due = hold_until;
    iodc_tb_mesh::home_round_trip = 600;
    iodc_tb_mesh::request_credit_limit = CREDIT_MAX;
    at_home = iodc_tb_mesh::home_pending.size();
    quiet = 0;
    for (int i = 0; i < 200 && quiet < 24; i++) begin
      @(posedge clk);
      quiet = (iodc_tb_mesh::home_pending.size() == at_home) ? quiet + 1 : 0;
      at_home = iodc_tb_mesh::home_pending.size();
    end

    // fill the entries kept for writebacks
    next_filler = 12;
    while (next_filler < 14 && iodc_tb_mesh::home_pending.size() < MAIN_ENTRIES) begin
      at_home = iodc_tb_mesh::home_pending.size();
      iodc_tb_stack::queue_writeback(held[next_filler]);
      next_filler++;
      for (int i = 0; i < 40 && iodc_tb_mesh::home_pending.size() == at_home; i++)
        @(posedge clk);
    end
    check(iodc_tb_mesh::home_pending.size() == MAIN_ENTRIES,
          $sformatf("the table was not full before the ten writebacks: %0d of %0d entries at the home",
                    iodc_tb_mesh::home_pending.size(), MAIN_ENTRIES));

    ready_low_before = iodc_tb_stack::ready_low_cycles;
    for (int i = 2; i < 12; i++)
      iodc_tb_stack::queue_writeback(held[i]);
    clk_cycles(40);
    check(iodc_tb_mesh::home_pending.size() == MAIN_ENTRIES,
          "an entry was freed or claimed while the home held its completions");
    check(iodc_tb_stack::ready_low_cycles > ready_low_before,
          "ten writebacks with no table entry free for them never held ios_req_ready low");
    iodc_tb_mesh::home_round_trip = 150;
    for (int i = next_filler; i < 14; i++)
      iodc_tb_stack::queue_writeback(held[i]);
    wait_idle(12000);
    iodc_tb_mesh::home_round_trip = 30;
    for (int i = 0; i < 14; i++)
      check(!holds(held[i]), $sformatf("line %h is still held after its writeback", held[i]));
  endtask

  // the snoop of a posted write waiting for its commit recalls the line instead of waiting behind it
  task automatic race_snoop_held_write();
    logic [39:0] slow;
    logic [39:0] line;
    int unsigned recalls;
    int unsigned retries;
    slow = make_line(0, fresh_set(), 941);
    line = make_line(1, fresh_set(), 942);
    own(25, line);
    wait_idle();
    recalls = count_snoop_recall;
    retries = count_retry;
    iodc_tb_mesh::slow_extra[slow] = 80;
    iodc_tb_stack::direct(26, OP_RDCUR, slow);
    iodc_tb_stack::direct(26, OP_WRPOSTED, line);
    wait_accepted(line);
    clk_cycles(20);
    iodc_tb_mesh::direct_snoop(line, SNP_INV);
    wait_idle();
    iodc_tb_mesh::slow_extra.delete(slow);
    check(count_snoop_recall == recalls + 1, "the snoop of a line with a posted write waiting for commit did not recall it");
    check(count_retry > retries, "the posted write waiting for commit was not retried after the recall");
    check(holds(line), "the posted write was not committed after its reissue");
  endtask

  // a request or a voluntary writeback dispatched in the cycle in which a snoop recall or an eviction of its line
  // passes C5, with a snoop of the same bank delaying its read
  task automatic race_dispatch_meets_recall(int offset);
    int bank;
    int set;
    int base;
    logic [39:0] line [5];
    bank = below(4);
    set = fresh_set();
    base = 1 + below(1000) * 8;
    for (int i = 0; i < 5; i++)
      line[i] = make_line(bank, set, base + i);

    // a snoop recall of line 0 and a request for it
    own(27, line[0]);
    wait_idle();
    iodc_tb_mesh::direct_snoop(line[0], SNP_INV);
    clk_cycles(2 + offset);
    iodc_tb_stack::direct(27, OP_RDOWN, line[0]);
    clk_cycles(3);
    iodc_tb_mesh::direct_snoop(make_line(bank, fresh_set(), base + 9), SNP_INV);
    wait_idle();
    check(holds(line[0]), $sformatf("dispatch against a snoop recall, offset %0d: the request was never granted", offset));

    // an eviction of the line at way 0 and a voluntary writeback of it
    for (int i = 1; i < 4; i++)
      own(27, line[i]);
    wait_idle();
    iodc_tb_stack::direct(28, OP_RDOWN, line[4]);
    wait_accepted(line[4]);
    clk_cycles(offset);
    iodc_tb_stack::queue_writeback(line[0]);
    clk_cycles(3);
    iodc_tb_mesh::direct_snoop(make_line(bank, fresh_set(), base + 10), SNP_INV);
    wait_idle();
    check(holds(line[4]) && !holds(line[0]),
          $sformatf("eviction against a voluntary writeback, offset %0d: the new line was never granted", offset));
  endtask

  // a snoop reaching S3 around the cycle in which the home grant of its line is applied
  task automatic race_snoop_meets_grant(int offset);
    logic [39:0] line;
    int unsigned due;
    line = make_line(below(4), fresh_set(), 951);
    iodc_tb_mesh::home_round_trip = 20;
    iodc_tb_stack::direct(29, OP_RDOWN, line);
    due = 0;
    for (int i = 0; i < 200 && due == 0; i++) begin
      @(posedge clk);
      foreach (iodc_tb_mesh::home_pending[k])
        if (iodc_tb_mesh::home_pending[k].line == line)
          due = iodc_tb_mesh::home_pending[k].due;
    end
    check(due != 0, "the home request of the line never arrived");
    while (cycle + 1 < due + offset)
      @(posedge clk);
    iodc_tb_mesh::direct_snoop(line, SNP_INV);
    wait_idle();
    iodc_tb_mesh::home_round_trip = 30;
  endtask

  // With ios_cmp_ready held low, a hit of a stream waits in the completion pick behind a full completion queue,
  // a younger hit of the stream follows it, and then a snoop of the first one's line locks it there and recalls
  // the line. The younger hit must not complete before the older one.
  task automatic race_pick_held_younger(int stream, logic [39:0] fill [COMPLETION_ROOM], logic [39:0] younger);
    logic [39:0] older;
    int unsigned saved_ready;
    older = make_line(stream % 4, fresh_set(), 30'h02B0_0000 + stream);
    own((stream + 1) % 32, older);
    wait_idle();
    saved_ready = iodc_tb_stack::cmp_ready_per_mille;
    iodc_tb_stack::cmp_ready_per_mille = 0;
    for (int i = 0; i < COMPLETION_ROOM; i++)
      iodc_tb_stack::direct((stream + 1) % 32, OP_RDCUR, fill[i]);
    clk_cycles(24);
    iodc_tb_stack::direct(stream, OP_RDCUR, older);
    clk_cycles(12);
    iodc_tb_stack::direct(stream, OP_RDCUR, younger);
    clk_cycles(12);
    iodc_tb_mesh::direct_snoop(older, SNP_INV);
    clk_cycles(12);
    iodc_tb_stack::cmp_ready_per_mille = saved_ready;
    wait_idle();
  endtask

  task automatic pick_held_cases();
    logic [39:0] fill [COMPLETION_ROOM];
    logic [39:0] younger;
    for (int i = 0; i < COMPLETION_ROOM; i++) begin
      fill[i] = make_line(i % 4, fresh_set(), 30'h02B0_1000 + i);
      own(0, fill[i]);
    end
    younger = make_line(1, fresh_set(), 30'h02B0_1008);
    own(0, younger);
    wait_idle();
    for (int stream = 0; stream < 32; stream++)
      race_pick_held_younger(stream, fill, younger);
  endtask

  // a snoop of a granted line around the cycle in which the older request of its stream completes, so that the
  // take-back meets the completion picker releasing the grant
  task automatic race_snoop_meets_picker(int offset);
    logic [39:0] slow;
    logic [39:0] line;
    int unsigned due;
    int unsigned taken_back;
    int unsigned recalled;
    string outcome;
    slow = make_line(below(4), fresh_set(), 980 + 2 * (offset + 4));
    line = make_line(below(4), fresh_set(), 981 + 2 * (offset + 4));
    iodc_tb_mesh::home_round_trip = 10;
    iodc_tb_mesh::slow_extra[slow] = 40;
    taken_back = count_response[RSP_I];
    recalled = count_response[RSP_IWB] + count_response[RSP_IREL];
    iodc_tb_stack::direct(18, OP_RDCUR, slow);
    iodc_tb_stack::direct(18, chance(500) ? OP_RDOWN : OP_WRPOSTED, line);
    due = 0;
    for (int i = 0; i < 200 && due == 0; i++) begin
      @(posedge clk);
      foreach (iodc_tb_mesh::home_pending[k])
        if (iodc_tb_mesh::home_pending[k].line == slow)
          due = iodc_tb_mesh::home_pending[k].due;
    end
    check(due != 0, "the home request of the slow read never arrived");
    while (cycle + 1 < due + offset)
      @(posedge clk);
    iodc_tb_mesh::direct_snoop(line, 4'(below(3)));
    wait_idle();
    iodc_tb_mesh::slow_extra.delete(slow);
    iodc_tb_mesh::home_round_trip = 30;
    outcome = "other answer";
    if (count_response[RSP_I] != taken_back)
      outcome = "taken back";
    else if (count_response[RSP_IWB] + count_response[RSP_IREL] != recalled)
      outcome = "recalled";
    $display("snoop meets the release of a grant, offset %0d: %s", offset, outcome);
  endtask

  // a request already marked for retry is taken back again, while the reissue of an older one is granted
  task automatic race_second_takeback();
    logic [39:0] first;
    logic [39:0] second;
    int unsigned granted_retries;
    int unsigned answers;
    int unsigned since;
    bit armed;
    first = make_line(2, fresh_set(), 961);
    second = make_line(3, fresh_set(), 962);
    iodc_tb_mesh::home_round_trip = 10;
    iodc_tb_mesh::slow_extra[second] = 90;
    granted_retries = retried_granted();

    // the completion port is held and filled, so that the grant of the first line waits in the table
    iodc_tb_stack::cmp_ready_per_mille = 0;
    fill_completions(970);
    iodc_tb_stack::direct(30, OP_RDOWN, first);
    iodc_tb_stack::direct(30, OP_RDOWN, second);
    wait_granted(first, 0);
    clk_cycles(8);
    answers = count_response[RSP_I];
    iodc_tb_mesh::direct_snoop(first, SNP_INV);
    wait_snoops();
    armed = count_response[RSP_I] == answers + 1;
    iodc_tb_stack::cmp_ready_per_mille = 1000;

    // the reissued first line is granted behind the second, whose grant is then held and taken back
    since = cycle;
    wait_granted(first, since);
    iodc_tb_stack::cmp_ready_per_mille = 0;
    fill_completions(980);
    wait_granted(second, 0);
    clk_cycles(8);
    answers = count_response[RSP_I];
    iodc_tb_mesh::direct_snoop(second, SNP_INV);
    wait_snoops();
    armed = armed && count_response[RSP_I] == answers + 1;
    iodc_tb_stack::cmp_ready_per_mille = 1000;
    wait_idle();
    iodc_tb_mesh::slow_extra.delete(second);
    iodc_tb_mesh::home_round_trip = 30;
    if (armed)
      check(retried_granted() == granted_retries, "a request granted after its restart was completed RetryGranted");
    else
      $display("second take-back: a grant was delivered before its snoop, so the exact outcome was not checked");
    check(holds(first) && holds(second), "the two lines were not granted after their reissue");
  endtask

  // completions that fill the completion queue while ready is held low
  task automatic fill_completions(int tag_base);
    for (int i = 0; i < COMPLETION_ROOM + 3; i++)
      iodc_tb_stack::direct(i, OP_RDCUR, make_line(i % 4, fresh_set(), tag_base + i));
    clk_cycles(30);
  endtask

  task automatic wait_granted(logic [39:0] line, int unsigned since);
    for (int i = 0; i < 400 && !iodc_tb_stack::home_records_granted(line, since); i++)
      @(posedge clk);
  endtask

  task automatic wait_snoops();
    for (int i = 0; i < 400 && (iodc_tb_mesh::snoops.num() != 0 || iodc_tb_mesh::directed_snoops.size() != 0); i++)
      @(posedge clk);
  endtask

  // five lines of one set in flight at once
  task automatic race_five_in_set();
    int bank;
    int set;
    int base;
    int unsigned earlier;
    logic [39:0] line [5];
    bank = below(4);
    set = fresh_set();
    base = 1 + below(1000) * 8;
    iodc_tb_mesh::home_round_trip = 40;
    earlier = count_retry;
    for (int i = 0; i < 5; i++) begin
      line[i] = make_line(bank, set, base + i);
      iodc_tb_stack::direct(10 + i, chance(500) ? OP_RDOWN : OP_WRPOSTED, line[i]);
    end
    wait_idle();
    iodc_tb_mesh::home_round_trip = 30;
    for (int i = 0; i < 4; i++)
      if (holds(line[i]))
        check(held_location[line[i]] == location(line[i], 2'(i)),
              $sformatf("five lines in one set: line %0d was not given the lowest invalid way", i));
    check(count_retry > earlier, "five lines in flight in one set gave no Retry");
    check(iodc_tb_ref::set_held[set_index(line[0])] == 4, "the set does not end full");
    for (int i = 0; i < 5; i++)
      if (!holds(line[i]))
        check(i < 4, "five lines in one set: the last line was never granted");
  endtask

  // a snoop for a posted write granted by the home and waiting for its stream order
  task automatic race_snoop_held_new();
    logic [39:0] slow;
    logic [39:0] posted;
    int unsigned earlier;
    slow = make_line(0, fresh_set(), 901);
    posted = make_line(1, fresh_set(), 902);
    iodc_tb_mesh::slow_extra[slow] = 70;
    iodc_tb_mesh::home_round_trip = 10;
    iodc_tb_stack::direct(15, OP_RDCUR, slow);
    iodc_tb_stack::direct(15, OP_WRPOSTED, posted);
    wait_accepted(posted);
    clk_cycles(30);
    earlier = count_response[RSP_I];
    iodc_tb_mesh::direct_snoop(posted, SNP_INV);
    clk_cycles(12);
    check(count_response[RSP_I] == earlier + 1, "a snoop for a line granted but not delivered was not answered RspI at once");
    wait_idle();
    iodc_tb_mesh::slow_extra.delete(slow);
    iodc_tb_mesh::home_round_trip = 30;
    check(holds(posted), "the posted write was not committed after its reissue");
  endtask

  // As above, with the posted write of a bank 0 line in a chosen main entry. Reads held at the home take the
  // entries below it, the slow read of its stream last, because general requests take the lowest free entry; the
  // home tags show the entry each one took.
  task automatic race_snoop_held_new_entry(int entry);
    logic [39:0] filler [64];
    logic [39:0] slow;
    logic [39:0] posted;
    logic [19:0] tag;
    int base;
    int unsigned earlier;
    int unsigned episodes;
    int unsigned recalls;
    bit seen [64];
    base = 1 + below(1000) * 8;
    slow = make_line(below(4), fresh_set(), base + 62);
    posted = make_line(0, fresh_set(), base + 63);
    iodc_tb_mesh::home_round_trip = 10;

    // entries 0 to entry - 2 held at the home
    for (int i = 0; i < entry - 1; i++) begin
      filler[i] = make_line(i % 4, fresh_set(), base + i);
      iodc_tb_mesh::slow_extra[filler[i]] = 90;
      iodc_tb_stack::direct(i % 8, OP_RDCUR, filler[i]);
    end
    for (int i = 0; i < entry - 1; i++)
      wait_accepted(filler[i]);

    // the slow read, then the posted write of its stream
    iodc_tb_mesh::slow_extra[slow] = 70;
    episodes = iodc_tb_stack::epoch[15];
    iodc_tb_stack::direct(15, OP_RDCUR, slow);
    iodc_tb_stack::direct(15, OP_WRPOSTED, posted);
    wait_accepted(posted);
    clk_cycles(30);

    // the entries seen from the home port
    check(iodc_tb_mesh::home_request_tag.exists(posted),
          $sformatf("entry %0d: the posted write of %h sent no home request before the snoop", entry, posted));
    tag = iodc_tb_mesh::home_request_tag.exists(posted) ? iodc_tb_mesh::home_request_tag[posted] : '0;
    check(int'(tag[TAG_INDEX_BITS-1:0]) == entry,
          $sformatf("the posted write of %h took main entry %0d, not %0d", posted, tag[TAG_INDEX_BITS-1:0], entry));
    for (int i = 0; i < entry; i++)
      seen[i] = 0;
    for (int i = 0; i < entry; i++) begin
      logic [39:0] line;
      line = i < entry - 1 ? filler[i] : slow;
      if (get(request_out, line) > 0 && iodc_tb_mesh::home_request_tag.exists(line) &&
          int'(iodc_tb_mesh::home_request_tag[line][TAG_INDEX_BITS-1:0]) < entry)
        seen[iodc_tb_mesh::home_request_tag[line][TAG_INDEX_BITS-1:0]] = 1;
    end
    for (int i = 0; i < entry; i++)
      check(seen[i], $sformatf("entry %0d: main entry %0d is not held by one of the earlier requests still at the home", entry, i));

    // the snoop takes the granted way back
    earlier = count_response[RSP_I];
    iodc_tb_mesh::direct_snoop(posted, SNP_INV);
    clk_cycles(12);
    check(count_response[RSP_I] == earlier + 1,
          $sformatf("entry %0d: a snoop for a line granted but not delivered was not answered RspI at once", entry));
    wait_idle();
    for (int i = 0; i < entry - 1; i++)
      iodc_tb_mesh::slow_extra.delete(filler[i]);
    iodc_tb_mesh::slow_extra.delete(slow);
    iodc_tb_mesh::home_round_trip = 30;
    check(iodc_tb_stack::epoch[15] == episodes + 1,
          $sformatf("entry %0d: the posted write whose granted way a snoop took back was not retried", entry));
    check(holds(posted), $sformatf("entry %0d: the posted write was not committed after its reissue", entry));

    // the directory and the I/O stack agree on the line
    recalls = count_response[RSP_IWB] + count_response[RSP_IREL];
    iodc_tb_mesh::direct_snoop(posted, SNP_INV);
    wait_idle();
    check(!holds(posted) && count_response[RSP_IWB] + count_response[RSP_IREL] == recalls + 1,
          $sformatf("entry %0d: a snoop of the committed line was not answered with its recall", entry));
  endtask

  // a recall of a line whose request waits for stream order, with a younger request already granted
  task automatic race_retry_granted();
    logic [39:0] slow;
    logic [39:0] held;
    logic [39:0] young;
    int unsigned earlier;
    slow = make_line(2, fresh_set(), 911);
    held = make_line(3, fresh_set(), 912);
    young = make_line(0, fresh_set(), 913);
    own(16, held);
    wait_idle();
    iodc_tb_mesh::slow_extra[slow] = 80;
    iodc_tb_mesh::home_round_trip = 10;
    earlier = retried_granted();
    iodc_tb_stack::direct(16, OP_RDCUR, slow);
    iodc_tb_stack::direct(16, OP_RDOWN, held);
    iodc_tb_stack::direct(16, OP_RDOWN, young);
    wait_accepted(young);
    clk_cycles(30);
    iodc_tb_mesh::direct_snoop(held, SNP_DATA);
    wait_idle();
    iodc_tb_mesh::slow_extra.delete(slow);
    iodc_tb_mesh::home_round_trip = 30;
    check(retried_granted() > earlier, "a granted younger request was not completed RetryGranted");
    check(holds(young), "the younger request's line is not held after its reissue");

    // the way named by RetryGranted is recalled like any other
    earlier = count_snoop_recall;
    iodc_tb_mesh::direct_snoop(young, SNP_INV);
    wait_idle();
    check(count_snoop_recall == earlier + 1 && !holds(young), "the line granted by RetryGranted was not recalled");
  endtask

  // every eviction recall entry of a bank busy, then more misses and snoops in that bank
  task automatic race_recall_entries_busy();
    int bank;
    int base;
    int set [4];
    int unsigned retries;
    int unsigned snoop_retries;
    bank = below(4);
    base = 1 + below(1000) * 8;
    for (int k = 0; k < 4; k++) begin
      set[k] = fresh_set();
      for (int i = 0; i < 4; i++)
        own(k, make_line(bank, set[k], base + i));
    end
    wait_idle();
    retries = count_retry;
    snoop_retries = count_response[RSP_RETRY];
    iodc_tb_stack::recall_delay_min = 3;
    iodc_tb_stack::recall_delay_max = 3;
    for (int k = 0; k < 4; k++)
      iodc_tb_stack::direct(20 + k, OP_RDOWN, make_line(bank, set[k], base + 8));
    clk_cycles(4);
    for (int k = 0; k < 4; k++)
      iodc_tb_mesh::direct_snoop(make_line(bank, set[k], base + 3), SNP_INV);
    wait_idle();
    iodc_tb_stack::recall_delay_min = 0;
    iodc_tb_stack::recall_delay_max = seed % 4;
    check(count_retry > retries, "a fourth eviction in a bank with three eviction recalls out was not retried");
    check(count_response[RSP_RETRY] > snoop_retries, "snoops with every recall entry of the bank busy got no RspRetry");
  endtask

  // a data write meets a recall and the flag write behind it must not commit first
  task automatic race_data_flag();
    logic [39:0] data;
    logic [39:0] flag;
    int unsigned retries;
    data = make_line(below(4), fresh_set(), 931);
    flag = make_line(below(4), fresh_set(), 932);
    own(24, data);
    wait_idle();
    retries = count_retry;
    iodc_tb_stack::recall_delay_min = 3;
    iodc_tb_mesh::direct_snoop(data, SNP_INV);
    clk_cycles(6);
    iodc_tb_stack::direct(24, OP_WRPOSTED, data);
    iodc_tb_stack::direct(24, OP_WRPOSTED, flag);
    wait_idle();
    iodc_tb_stack::recall_delay_min = 0;
    check(count_retry >= retries + 2, "the data write met the recall, yet it and the flag write were not both retried");
    check(holds(data) && holds(flag), "the data and flag writes were not committed after their reissue");
  endtask

  // a Retry decided in a bank (every way pinned) retries its own stream only: the neighbour stream, whose number
  // differs in the lowest bit, reads quiet lines in another bank meanwhile and must not be retried
  task automatic race_bank_retry_own_stream(int stream, int bank);
    logic [39:0] line [5];
    int neighbour;
    int set;
    int base;
    int unsigned neighbour_epoch;
    neighbour = stream ^ 1;
    set = fresh_set();
    base = 1 + below(1000) * 8;
    for (int i = 0; i < 5; i++)
      line[i] = make_line(bank, set, base + i);
    iodc_tb_mesh::home_round_trip = 24;
    for (int i = 0; i < 4; i++)
      own((stream + 2) % 32, line[i]);
    clk_cycles(12);
    neighbour_epoch = iodc_tb_stack::epoch[neighbour];
    iodc_tb_stack::direct(stream, OP_RDOWN, line[4]);
    clk_cycles(8);
    iodc_tb_stack::direct(neighbour, OP_RDCUR, make_line((bank + 2) % 4, fresh_set(), base + 5));
    clk_cycles(4);
    iodc_tb_stack::direct(neighbour, OP_RDCUR, make_line((bank + 2) % 4, fresh_set(), base + 6));
    wait_idle();
    iodc_tb_mesh::home_round_trip = 30;
    check(iodc_tb_stack::epoch[neighbour] == neighbour_epoch,
          $sformatf("a Retry of stream %0d in bank %0d retried stream %0d too", stream, bank, neighbour));
  endtask

  // the restart marker on a stream that is not retrying is ignored
  task automatic race_marker_idle_stream();
    logic [39:0] line;
    line = make_line(below(4), fresh_set(), 921);
    iodc_tb_stack::direct(17, OP_RDOWN, line, 1);
    wait_idle();
    check(holds(line), "a marked request on a stream that is not retrying was not performed");
  endtask

  // the reissue with the restart marker is taken into a nearly full table and must be performed; the first Retry
  // waits behind a slow read of its stream, so that the line is quiet for longer than the cause window when the
  // reissue arrives
  task automatic race_restart_full_table(int busy);
    logic [39:0] slow;
    logic [39:0] line;
    logic [39:0] filler [40];
    int base;
    int unsigned retries;
    int unsigned episodes;
    base = 1 + below(1000) * 8;
    slow = make_line(below(4), fresh_set(), base + 60);
    line = make_line(below(4), fresh_set(), base + 61);

    // table entries held at the home
    for (int i = 0; i < busy; i++) begin
      filler[i] = make_line(i % 4, fresh_set(), base + i);
      iodc_tb_mesh::slow_extra[filler[i]] = 320;
      iodc_tb_stack::direct(i % 8, OP_RDCUR, filler[i]);
    end
    iodc_tb_mesh::slow_extra[slow] = 120;
    retries = count_retry;
    episodes = iodc_tb_stack::epoch[25];

    // a Retry behind the slow read, then the reissue with the marker
    iodc_tb_stack::direct(25, OP_RDCUR, slow);
    iodc_tb_stack::direct(26, OP_RDOWN, line);
    wait_accepted(line);
    iodc_tb_stack::direct(25, OP_RDCUR, line);
    wait_idle();
    for (int i = 0; i < busy; i++)
      iodc_tb_mesh::slow_extra.delete(filler[i]);
    iodc_tb_mesh::slow_extra.delete(slow);
    check(count_retry == retries + 1 && iodc_tb_stack::epoch[25] == episodes + 1,
          $sformatf("the request with the restart marker, taken with %0d table entries busy, was retried", busy));
    check(holds(line), "the line read again after the restart is not held");
  endtask

  // snoop storm
  int unsigned storm_end = 0;

  task automatic storm_tick();
    @(negedge clk);
    #0.1;
    if (cycle >= storm_end)
      iodc_tb_mesh::snoop_on = 0;
  endtask

  function automatic bit storm_quiet();
    if (iodc_tb_stack::outstanding() != 0 || writebacks_in_block != 0 || recall_pending.num() != 0)
      return 0;
    foreach (iodc_tb_mesh::snoops[tag])
      if (iodc_tb_mesh::snoops[tag].recall_expected)
        return 0;
    return 1;
  endfunction

  // a request has met no contention but snoops so far
  function automatic bit storm_alone(int kind, logic [39:0] line, int unsigned issued);
    iodc_tb_stack::lookup_t record;
    bit found;
    found = 0;
    if (kind == 2) begin
      foreach (iodc_tb_stack::sent_writebacks[i])
        if (iodc_tb_stack::sent_writebacks[i].line == line) begin
          record = iodc_tb_stack::sent_writebacks[i].lookup;
          found = 1;
        end
    end else begin
      foreach (iodc_tb_stack::lookups[tag])
        if (iodc_tb_stack::lookups[tag].line == line && iodc_tb_stack::lookups[tag].issued == issued) begin
          record = iodc_tb_stack::lookups[tag];
          found = 1;
        end
    end
    if (!found || !record.quiet || record.chain != 0)
      return 0;
    if (kind == 0)
      return iodc_tb_stack::cmp_last_valid < issued;
    return iodc_tb_mesh::zero_request_credit_last < issued;
  endfunction

  // One request of the storm's bank on an otherwise idle block: a hit (kind 0), a miss (1) or a voluntary
  // writeback or release (2). A hit must complete and the others send their home request within 12 cycles of
  // their uncontended latency, and the request is flagged as soon as it is later than that.
  task automatic storm_request(int kind, logic [3:0] opcode, logic [39:0] line, inout int unsigned wait_max,
                               inout int unsigned judged);
    int unsigned issued;
    int unsigned bound;
    int unsigned judged_before;
    int unsigned retries;
    bit passed;
    bit late;
    string what;
    if (kind == 2)
      what = "writeback or release";
    else if (kind == 1)
      what = {opcode_name(opcode), " miss"};
    else
      what = {opcode_name(opcode), " hit"};
    judged_before = iodc_tb_mesh::wait_judged[kind];
    retries = count_retry;

    // Sent only while no recall is on its way, so that no recall answer overtakes it and the snoop model can
    // time its bank read.
    for (int i = 0; i < 2000 && !storm_quiet(); i++)
      storm_tick();
    if (kind == 2)
      iodc_tb_stack::queue_writeback(line);
    else
      iodc_tb_stack::direct(1, opcode, line);

    issued = 0;
    for (int i = 0; i < 400 && issued == 0; i++) begin
      storm_tick();
      if (kind == 2 ? get(writeback_to_block, line) > 0 : get(request_out, line) > 0)
        issued = cycle;
    end
    check(issued != 0, $sformatf("snoop storm: %s of line %h was never accepted", what, line));
    if (issued == 0)
      return;

    bound = (kind == 0 ? iodc_tb_mesh::HIT_CYCLES : iodc_tb_mesh::MISS_CYCLES) + iodc_tb_mesh::SNOOP_WAIT_MAX;
    passed = 0;
    late = 0;
    for (int i = 0; i < 8000 && !passed; i++) begin
      if (kind == 0)
        passed = get(request_out, line) == 0;
      else
        passed = iodc_tb_mesh::home_request_at.exists(line) && iodc_tb_mesh::home_request_at[line] >= issued;
      if (!passed && !late && cycle > issued + bound && storm_alone(kind, line, issued)) begin
        late = 1;
        check(0, $sformatf("snoop storm: %s of line %h met no contention but snoops of its bank and is still waiting %0d cycles after its transfer (bound %0d)",
                           what, line, cycle - issued, bound));
      end
      if (!passed)
        storm_tick();
    end
    check(passed, $sformatf("snoop storm: %s of line %h never passed its bank", what, line));

    // the rest of the request and any recall answer, before the next
    for (int i = 0; i < 8000 && (iodc_tb_stack::outstanding() != 0 || writebacks_in_block != 0); i++)
      storm_tick();
    check(count_retry == retries, $sformatf("snoop storm: %s of line %h was retried", what, line));
    if (iodc_tb_mesh::wait_judged[kind] != judged_before) begin
      judged++;
      if (iodc_tb_mesh::request_wait_last > wait_max)
        wait_max = iodc_tb_mesh::request_wait_last;
    end
  endtask

  // A snoop in every cycle that the credits allow, all to one bank, while requests of that bank are sent one
  // at a time: hits, misses and voluntary writebacks of lines the storm leaves alone, and the answers to the
  // recalls of the sixteen owned lines that the storm snoops.
  task automatic snoop_storm();
    int bank;
    int recall_set [4];
    int hit_set [2];
    int unsigned tag_base;
    logic [39:0] hit_line [8];
    logic [39:0] taken [$];
    int unsigned misses;
    int unsigned start;
    int unsigned snoops_before;
    int unsigned slot_before;
    int unsigned recalls_before;
    int unsigned wait_max;
    int unsigned judged [3];
    int unsigned saved_round_trip;
    int unsigned saved_ready;
    int unsigned saved_owned;
    int unsigned saved_period;
    int unsigned saved_rate;
    int unsigned saved_sets;
    int unsigned saved_set_base;
    int unsigned saved_stride;
    int unsigned saved_tags;
    int unsigned saved_tag_base;
    bit saved_whole_pool;
    bit saved_one_per_line;

    // Every line is given back first. writeback_all queues a line again in each round until it goes, and the
    // stale entries left behind would hold the storm's writebacks back, one cycle each.
    writeback_all();
    wait_idle();
    iodc_tb_stack::forced_writebacks.delete();
    bank = int'(seed % 4);
    tag_base = 30'h0260_0000 + below(1024) * 1024;
    for (int i = 0; i < 4; i++)
      recall_set[i] = fresh_set();
    for (int i = 0; i < 2; i++)
      hit_set[i] = fresh_set();
    for (int i = 0; i < 4; i++)
      for (int way = 0; way < 4; way++)
        own(0, make_line(bank, recall_set[i], tag_base + way));
    for (int i = 0; i < 8; i++) begin
      hit_line[i] = make_line(bank, hit_set[i / 4], tag_base + 100 + i);
      own(0, hit_line[i]);
    end
    wait_idle();

    // storm knobs: the pool is the four recall sets, so that quiet snoops go to other tags of those sets
    saved_round_trip = iodc_tb_mesh::home_round_trip;
    saved_ready = iodc_tb_stack::cmp_ready_per_mille;
    saved_owned = iodc_tb_mesh::snoop_owned_per_mille;
    saved_period = iodc_tb_mesh::snoop_period;
    saved_rate = iodc_tb_mesh::snoop_per_mille;
    saved_whole_pool = iodc_tb_mesh::snoop_whole_pool;
    saved_one_per_line = iodc_tb_mesh::snoop_one_per_line;
    saved_sets = iodc_tb_stack::pool_sets;
    saved_set_base = iodc_tb_stack::pool_set_base;
    saved_stride = iodc_tb_stack::pool_set_stride;
    saved_tags = iodc_tb_stack::pool_tags;
    saved_tag_base = iodc_tb_stack::pool_tag_base;
    iodc_tb_mesh::home_round_trip = 12;
    iodc_tb_stack::cmp_ready_per_mille = 1000;
    iodc_tb_stack::pool_sets = 4;
    iodc_tb_stack::pool_set_base = recall_set[0];
    iodc_tb_stack::pool_set_stride = 7;
    iodc_tb_stack::pool_tags = 4;
    iodc_tb_stack::pool_tag_base = tag_base;
    iodc_tb_mesh::snoop_bank = bank;
    iodc_tb_mesh::snoop_owned_per_mille = 0;
    iodc_tb_mesh::snoop_period = 1;
    iodc_tb_mesh::snoop_per_mille = 1000;
    iodc_tb_mesh::snoop_whole_pool = 0;
    iodc_tb_mesh::snoop_one_per_line = 1;

    snoops_before = count_snoop;
    slot_before = iodc_tb_mesh::slot_delayed;
    recalls_before = count_snoop_recall;
    wait_max = 0;
    for (int k = 0; k < 3; k++)
      judged[k] = 0;
    misses = 0;
    start = cycle;
    storm_end = cycle + 2000;
    iodc_tb_mesh::snoop_on = 1;

    // requests from the storm's first cycle on, a few cycles apart so that they meet it at every phase
    while (cycle + 60 < storm_end) begin
      int pick;
      pick = below(7);
      if (pick == 6 && taken.size() == 0)
        pick = below(3);
      if (pick < 3)
        storm_request(0, pick == 0 ? OP_RDCUR : (pick == 1 ? OP_RDOWN : OP_WRPOSTED), hit_line[below(8)], wait_max,
                      judged[0]);
      else if (pick < 6) begin
        logic [39:0] line;
        line = make_line(bank, fresh_set(), tag_base + 200 + misses);
        misses++;
        storm_request(1, pick == 3 ? OP_RDCUR : (pick == 4 ? OP_RDOWN : OP_WRPOSTED), line, wait_max, judged[1]);
        if (pick != 3)
          taken.push_back(line);
      end else begin
        int which;
        which = below(taken.size());
        storm_request(2, OP_WBMOD, taken[which], wait_max, judged[2]);
        taken.delete(which);
      end

      // Recalls start once the first request has passed. Their beats on the completion port would excuse a hit
      // from the bound, and a block that holds requests off for good is caught by the first one.
      iodc_tb_mesh::snoop_owned_per_mille = 25;
      repeat (below(4))
        storm_tick();
    end
    while (cycle < storm_end)
      storm_tick();
    wait_idle();
    $display("snoop storm: bank %0d, %0d snoops in %0d cycles (%0d delayed by the request slot), %0d recalls answered",
             bank, count_snoop - snoops_before, storm_end - start, iodc_tb_mesh::slot_delayed - slot_before,
             count_snoop_recall - recalls_before);
    $display("snoop storm: %0d hits, %0d misses and %0d writebacks and releases judged for their wait, longest %0d cycles",
             judged[0], judged[1], judged[2], wait_max);
    $display("FIGURE request_wait_max %0d", wait_max);
    $display("FIGURE snoop_storm_snoops %0d", count_snoop - snoops_before);
    $display("FIGURE snoop_storm_slot_delayed %0d", iodc_tb_mesh::slot_delayed - slot_before);
    check((count_snoop - snoops_before) * 4 >= storm_end - start,
          $sformatf("snoop storm: only %0d snoops in %0d cycles", count_snoop - snoops_before, storm_end - start));
    check(judged[0] >= 10 && judged[1] >= 10 && judged[2] >= 3,
          $sformatf("snoop storm: too few requests judged (%0d hits, %0d misses, %0d writebacks and releases)",
                    judged[0], judged[1], judged[2]));
    check(wait_max > 0, "snoop storm: no request waited behind the snoops");

    iodc_tb_mesh::snoop_bank = -1;
    iodc_tb_mesh::home_round_trip = saved_round_trip;
    iodc_tb_stack::cmp_ready_per_mille = saved_ready;
    iodc_tb_mesh::snoop_owned_per_mille = saved_owned;
    iodc_tb_mesh::snoop_period = saved_period;
    iodc_tb_mesh::snoop_per_mille = saved_rate;
    iodc_tb_mesh::snoop_whole_pool = saved_whole_pool;
    iodc_tb_mesh::snoop_one_per_line = saved_one_per_line;
    iodc_tb_stack::pool_sets = saved_sets;
    iodc_tb_stack::pool_set_base = saved_set_base;
    iodc_tb_stack::pool_set_stride = saved_stride;
    iodc_tb_stack::pool_tags = saved_tags;
    iodc_tb_stack::pool_tag_base = saved_tag_base;
  endtask

  // The request slot at the ports. A RdCur miss of one bank is the only request in flight, so the snoop model
  // times its bank read from its transfer, and snoops of that bank hold the read off from its fourth cycle. Two
  // snoops of another bank follow, which only the slot can hold. Each entry gives a snoop's arrival and its
  // answer in cycles after the miss's transfer (0 for a recall, whose answer is deferred): the snoop moves to S1
  // two cycles after it arrives unless held, and is answered four cycles after it moves.
  //
  // Form 0: two quiet snoops, then two recalls three cycles later, so that the fourth snoop is the third of a run
  // (the move in the read's first wanted cycle does not count). The recalls' writes hold the read off to the
  // slot's last cycle, so the other bank moves only after five slot cycles.
  // Form 1: three recalls and a quiet snoop, the third five cycles after the second, so that the run goes on
  // over a five-cycle gap and its fourth snoop opens the slot.
  typedef struct {
    int unsigned arrival;
    int kind;
    int unsigned answer;
  } slot_snoop_t;

  localparam int SLOT_QUIET = 0;
  localparam int SLOT_RECALL = 1;
  localparam int SLOT_OTHER_BANK = 2;

  task automatic race_request_slot(int form, int bank);
    slot_snoop_t plan [6];
    logic [39:0] line [6];
    logic [39:0] head;
    int other;
    int unsigned start;
    int unsigned transfer;
    int unsigned home_expected;
    int unsigned timed_before;
    int unsigned exact_before;
    int unsigned saved_delay;
    int unsigned saved_ready;
    int unsigned immediate;
    string where;
    string answers;
    if (form == 0) begin
      plan = '{'{2, SLOT_QUIET, 8}, '{3, SLOT_QUIET, 9}, '{6, SLOT_RECALL, 0}, '{7, SLOT_RECALL, 0},
               '{8, SLOT_OTHER_BANK, 19}, '{9, SLOT_OTHER_BANK, 20}};
      home_expected = 17;
    end else begin
      plan = '{'{2, SLOT_RECALL, 0}, '{3, SLOT_RECALL, 0}, '{8, SLOT_RECALL, 0}, '{9, SLOT_QUIET, 15},
               '{10, SLOT_OTHER_BANK, 21}, '{11, SLOT_OTHER_BANK, 22}};
      home_expected = 18;
    end
    other = (bank + 1 + int'(below(3))) % 4;
    where = $sformatf("request slot, form %0d, bank %0d", form, bank);
    immediate = 0;
    for (int i = 0; i < 6; i++)
      if (plan[i].kind != SLOT_RECALL)
        immediate++;
    for (int i = 0; i < 6; i++) begin
      line[i] = make_line(plan[i].kind == SLOT_OTHER_BANK ? other : bank, fresh_set(),
                          30'h0270_0000 + 64 * (4 * form + bank) + i);
      if (plan[i].kind == SLOT_RECALL)
        own(i % 4, line[i]);
    end
    head = make_line(bank, fresh_set(), 30'h0270_0000 + 64 * (4 * form + bank) + 8);
    wait_idle();
    clk_cycles(16);

    // Recall beats wait at the completion port until the immediate answers have gone, so that no deferred
    // answer is ready beside them.
    saved_delay = iodc_tb_stack::recall_delay_max;
    saved_ready = iodc_tb_stack::cmp_ready_per_mille;
    iodc_tb_stack::recall_delay_max = 0;
    iodc_tb_stack::cmp_ready_per_mille = 0;
    timed_before = iodc_tb_mesh::timed_judged;
    exact_before = iodc_tb_mesh::answers_timed;

    // each item goes in at the falling edge before the one whose step sends it
    @(negedge clk);
    #0.1;
    start = cycle;
    transfer = start + 1;
    iodc_tb_stack::direct(1, OP_RDCUR, head);
    for (int unsigned j = 1; j <= 12; j++) begin
      @(negedge clk);
      #0.1;
      if (j == 1) begin
        bit sent;
        sent = 0;
        foreach (iodc_tb_stack::instances[tag])
          if (iodc_tb_stack::instances[tag].line == head && iodc_tb_stack::instances[tag].issued == transfer)
            sent = 1;
        check(sent, $sformatf("%s: the RdCur of line %h did not transfer at cycle %0d", where, head, transfer));
      end
      for (int i = 0; i < 6; i++) begin
        if (plan[i].arrival == j)
          iodc_tb_mesh::direct_snoop(line[i], SNP_INV);
        if (plan[i].arrival + 1 == j)
          check(iodc_tb_mesh::last_snoop == transfer + plan[i].arrival,
                $sformatf("%s: the snoop of line %h was not sent %0d cycles after the transfer", where, line[i],
                          plan[i].arrival));
      end
    end
    clk_cycles(30);
    iodc_tb_stack::cmp_ready_per_mille = 1000;
    wait_idle();
    iodc_tb_stack::recall_delay_max = saved_delay;
    iodc_tb_stack::cmp_ready_per_mille = saved_ready;

    for (int i = 0; i < 6; i++) begin
      if (plan[i].kind == SLOT_RECALL) begin
        check(!holds(line[i]), $sformatf("%s: line %h is still held after its snoop", where, line[i]));
        continue;
      end
      check(iodc_tb_mesh::answered_at.exists(line[i]) && iodc_tb_mesh::answered_at[line[i]] == transfer + plan[i].answer,
            $sformatf("%s: the snoop of line %h (bank %0d), sent %0d cycles after the transfer, was answered %0d cycles after it, not %0d",
                      where, line[i], bank_of(line[i]), plan[i].arrival,
                      iodc_tb_mesh::answered_at.exists(line[i]) ? int'(iodc_tb_mesh::answered_at[line[i]] - transfer) : -1,
                      plan[i].answer));
    end
    check(iodc_tb_mesh::home_request_at.exists(head) && iodc_tb_mesh::home_request_at[head] == transfer + home_expected,
          $sformatf("%s: the RdCur miss of line %h sent its home request %0d cycles after its transfer, not %0d", where,
                    head, iodc_tb_mesh::home_request_at.exists(head) ? int'(iodc_tb_mesh::home_request_at[head] - transfer) : -1,
                    home_expected));
    check(iodc_tb_mesh::timed_judged - timed_before == 1 && iodc_tb_mesh::answers_timed - exact_before == immediate,
          $sformatf("%s: the snoop model timed %0d reads and %0d answers of the case, not 1 and %0d", where,
                    iodc_tb_mesh::timed_judged - timed_before, iodc_tb_mesh::answers_timed - exact_before, immediate));
    answers = "";
    for (int i = 0; i < 6; i++)
      if (plan[i].kind != SLOT_RECALL && iodc_tb_mesh::answered_at.exists(line[i]))
        answers = {answers, $sformatf(" %0d", iodc_tb_mesh::answered_at[line[i]] - transfer)};
    $display("%s: answers at%s cycles after the miss's transfer (the last two of bank %0d), home request at %0d", where,
             answers, other, iodc_tb_mesh::home_request_at.exists(head) ? iodc_tb_mesh::home_request_at[head] - transfer : 0);
  endtask

  task automatic request_slot_cases();
    for (int form = 0; form < 2; form++)
      for (int bank = 0; bank < 4; bank++)
        race_request_slot(form, bank);
  endtask

  task automatic test_request_slot();
    power_on();
    configure(13'(below(8192)), '0, '0);
    iodc_tb_mesh::home_round_trip = 30;
    request_slot_cases();
    drain();
    check_counters();
  endtask

  // A request of a stream claims the entry from which the same stream's last completion left, and a hit of the
  // stream follows it, which must wait for it. The entry is read from the index of the two home requests.
  task automatic race_entry_reuse(int stream, logic [39:0] held);
    logic [39:0] first;
    logic [39:0] second;
    first = make_line(stream % 4, fresh_set(), 30'h0280_0000 + 2 * stream);
    second = make_line(stream % 4, fresh_set(), 30'h0280_0001 + 2 * stream);
    iodc_tb_stack::direct(stream, OP_RDCUR, first);
    wait_idle();
    iodc_tb_stack::direct(stream, OP_RDCUR, second);
    iodc_tb_stack::direct(stream, OP_RDCUR, held);
    wait_idle();
    check(iodc_tb_mesh::home_request_tag.exists(first) && iodc_tb_mesh::home_request_tag.exists(second) &&
          iodc_tb_mesh::home_request_tag[first][TAG_INDEX_BITS-1:0] ==
          iodc_tb_mesh::home_request_tag[second][TAG_INDEX_BITS-1:0],
          $sformatf("entry reuse, stream %0d: the two snapshot reads did not use one entry", stream));
  endtask

  // A request of a line whose snoop recall is being decided, transferred from one cycle before to three cycles
  // after the snoop arrives. The snoop moves to S1 two cycles after its arrival (m) and reads at m + 2, and
  // the request wants its read four cycles after its transfer, held off at m, m + 2 and m + 4, because the
  // recall writes. From one cycle after the snoop's arrival the request reads after the snoop, so the line is
  // being recalled and the request must end in Retry.
  task automatic race_read_behind_recall(int bank, logic [3:0] opcode, int offset);
    logic [39:0] line;
    int unsigned start;
    int unsigned arrival;
    int unsigned transfer;
    int unsigned retries;
    int read;
    line = make_line(bank, fresh_set(), 30'h0290_0000 + 64 * bank + 8 * int'(opcode) + offset + 2);
    own(20, line);
    wait_idle();
    clk_cycles(16);
    retries = count_retry;
    @(negedge clk);
    #0.1;
    start = cycle;
    arrival = start + 3;
    transfer = arrival + offset;
    for (int unsigned j = 0; j <= 6; j++) begin
      if (j > 0) begin
        @(negedge clk);
        #0.1;
      end
      if (start + j + 1 == arrival)
        iodc_tb_mesh::direct_snoop(line, SNP_INV);
      if (start + j + 1 == transfer)
        iodc_tb_stack::direct(21, opcode, line);
      if (start + j == arrival)
        check(iodc_tb_mesh::last_snoop == arrival,
              $sformatf("read behind a recall: the snoop of line %h did not arrive at cycle %0d", line, arrival));
      if (start + j == transfer)
        check(get(request_out, line) == 1,
              $sformatf("read behind a recall: the %s of line %h did not transfer at cycle %0d", opcode_name(opcode),
                        line, transfer));
    end
    wait_idle();
    read = offset + 4;
    while (read == 2 || read == 4 || read == 6)
      read++;
    if (read > 4)
      check(count_retry > retries,
            $sformatf("read behind a recall: the %s of line %h, sent %0d cycles after the snoop of its line, reads its set %0d cycles after the snoop's move, after the snoop's read, and was not retried",
                      opcode_name(opcode), line, offset, read - 2));
  endtask

  // Every main entry in turn: an ownership miss of each opcode and then a snapshot read claim it, and the read
  // stays at the home to fill it, so that the next entry is the lowest free one. A snoop of each ownership miss
  // at the home must be answered RspConflict. The generation bit of the home tag must differ between the
  // three uses of an entry. Entries 44 and 45 take only writebacks and releases, the highest free entry first.
  task automatic entry_use(int stream, logic [3:0] opcode, logic [39:0] line, int entry, inout int generation,
                           input bit conflict);
    logic [19:0] tag;
    int unsigned conflicts;
    int unsigned since;
    since = cycle;
    if (opcode == OP_WBMOD)
      iodc_tb_stack::queue_writeback(line);
    else
      iodc_tb_stack::direct(stream, opcode, line);
    for (int i = 0; i < 400 && !(iodc_tb_mesh::home_request_at.exists(line) && iodc_tb_mesh::home_request_at[line] >= since);
         i++)
      @(posedge clk);
    if (!iodc_tb_mesh::home_request_at.exists(line) || iodc_tb_mesh::home_request_at[line] < since) begin
      check(0, $sformatf("entry %0d: %s of line %h sent no home request", entry, opcode_name(opcode), line));
      return;
    end
    tag = iodc_tb_mesh::home_request_tag[line];
    check(int'(tag[TAG_INDEX_BITS-1:0]) == entry,
          $sformatf("entry %0d: %s of line %h took entry %0d", entry, opcode_name(opcode), line, tag[TAG_INDEX_BITS-1:0]));
    check(generation < 0 || int'(tag[TAG_INDEX_BITS]) != generation,
          $sformatf("entry %0d: the generation of the home tag %h did not change from the entry's last claim", entry, tag));
    generation = int'(tag[TAG_INDEX_BITS]);
    if (conflict) begin
      conflicts = count_response[RSP_CONFLICT];
      iodc_tb_mesh::direct_snoop(line, SNP_INV);
      for (int i = 0; i < 200 && get(snoop_out, line) + iodc_tb_mesh::directed_snoops.size() > 0; i++)
        @(posedge clk);
      check(count_response[RSP_CONFLICT] == conflicts + 1,
            $sformatf("entry %0d: a snoop of line %h, whose %s was at the home, was not answered RspConflict", entry,
                      line, opcode_name(opcode)));
    end
  endtask

  // the home answers the requests that it held to fill entries
  task automatic release_home();
    foreach (iodc_tb_mesh::home_pending[i])
      iodc_tb_mesh::home_pending[i].due = cycle;
    iodc_tb_mesh::slow_extra.delete();
    wait_idle();
  endtask

  task automatic race_entry_ladder();
    logic [39:0] line;
    logic [39:0] owned [5];
    int generation;

    // the kept entries, by writebacks on an empty table: two uses of entry 45, then one held there and two
    // uses of entry 44
    for (int i = 0; i < 5; i++) begin
      owned[i] = make_line(i % 4, fresh_set(), 30'h02A0_1000 + i);
      own(29, owned[i]);
    end
    wait_idle();
    generation = -1;
    entry_use(0, OP_WBMOD, owned[0], MAIN_ENTRIES - 1, generation, 0);
    wait_idle();
    entry_use(0, OP_WBMOD, owned[1], MAIN_ENTRIES - 1, generation, 0);
    wait_idle();
    iodc_tb_mesh::slow_extra[owned[2]] = 100000;
    entry_use(0, OP_WBMOD, owned[2], MAIN_ENTRIES - 1, generation, 0);
    generation = -1;
    entry_use(0, OP_WBMOD, owned[3], MAIN_ENTRIES - 2, generation, 0);
    for (int i = 0; i < 200 && writebacks_at_home > 1; i++)
      @(posedge clk);
    entry_use(0, OP_WBMOD, owned[4], MAIN_ENTRIES - 2, generation, 0);
    release_home();

    // the main entries from the lowest, each filled by its snapshot read before the next
    for (int entry = 0; entry < MAIN_ENTRIES - 2; entry++) begin
      generation = -1;
      for (int k = 0; k < 3; k++) begin
        line = make_line(entry % 4, fresh_set(), 30'h02A0_0000 + 4 * entry + k);
        if (k == 2)
          iodc_tb_mesh::slow_extra[line] = 100000;
        entry_use(k == 2 ? 30 : 31, k == 0 ? OP_RDOWN : (k == 1 ? OP_WRPOSTED : OP_RDCUR), line, entry, generation,
                  k < 2);
        if (k < 2)
          for (int i = 0; i < 400 && get(request_out, line) > 0; i++)
            @(posedge clk);
      end
    end

    release_home();
  endtask

  task automatic entry_cases();
    logic [39:0] held;
    held = make_line(1, fresh_set(), 30'h0280_1000);
    own(0, held);
    wait_idle();
    for (int stream = 0; stream < 32; stream++)
      race_entry_reuse(stream, held);
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 3; k++)
        for (int offset = -1; offset <= 3; offset++)
          race_read_behind_recall(bank, k == 0 ? OP_RDCUR : (k == 1 ? OP_RDOWN : OP_WRPOSTED), offset);
    pick_held_cases();
    race_entry_ladder();
  endtask

  // Two ownership requests of one untracked line, one cycle apart on two streams, both held at the home, and a
  // snoop of the line eight cycles after the first. Untracked lines never retry on one another, so both wait at
  // the home together. The snoop must be answered RspConflict, and each request must complete Done exactly once
  // after its home completion.
  task automatic race_untracked_pair(int stream, logic [3:0] first, logic [3:0] second);
    logic [39:0] line;
    logic [19:0] tag [2];
    logic [3:0] opcode [2];
    int unsigned sent;
    int unsigned snoop_at;
    int unsigned conflicts;
    int unsigned done;
    int unsigned released;
    int waiting;
    string what;
    line = make_line(below(4), fresh_set(), 30'h0030_0000 + int'(first) * 2 + int'(second));
    opcode[0] = first;
    opcode[1] = second;
    what = $sformatf("untracked %s and %s of line %h", opcode_name(first), opcode_name(second), line);
    check(!tracked(line), $sformatf("%s: the line is tracked", what));
    iodc_tb_mesh::slow_extra[line] = 100000;
    done = count_kind[CMP_DONE];
    @(negedge clk);
    #0.1;
    iodc_tb_stack::direct(stream, first, line);
    iodc_tb_stack::direct(stream + 1, second, line);
    for (int i = 0; i < 40 && get(request_out, line) < 2; i++) begin
      @(negedge clk);
      #0.1;
    end
    if (get(request_out, line) < 2) begin
      check(0, $sformatf("%s: the requests did not transfer", what));
      return;
    end
    for (int k = 0; k < 2; k++)
      tag[k] = iodc_tb_stack::stream_tags[stream + k][iodc_tb_stack::stream_tags[stream + k].size() - 1];
    sent = iodc_tb_stack::instances[tag[0]].issued;
    check(iodc_tb_stack::instances[tag[1]].issued == sent + 1,
          $sformatf("%s: the second request transferred at cycle %0d, not in the cycle after the first (%0d)", what,
                    iodc_tb_stack::instances[tag[1]].issued, sent));

    // the snoop at cycle 8, once both home requests have left
    waiting = 0;
    for (int i = 0; i < 60; i++) begin
      waiting = 0;
      foreach (iodc_tb_mesh::home_pending[k])
        if (iodc_tb_mesh::home_pending[k].line == line)
          waiting++;
      if (waiting == 2 && cycle + 1 >= sent + 8)
        break;
      @(negedge clk);
      #0.1;
    end
    check(waiting == 2, $sformatf("%s: %0d home requests at the home before the snoop, not 2", what, waiting));
    conflicts = count_response[RSP_CONFLICT];
    snoop_at = cycle + 1 - sent;
    iodc_tb_mesh::direct_snoop(line, SNP_INV);
    for (int i = 0; i < 200 && get(snoop_out, line) + iodc_tb_mesh::directed_snoops.size() > 0; i++)
      @(posedge clk);
    check(get(snoop_out, line) == 0, $sformatf("%s: the snoop sent at cycle %0d was never answered", what, snoop_at));
    check(count_response[RSP_CONFLICT] == conflicts + 1,
          $sformatf("%s: the snoop sent at cycle %0d, with both requests at the home, was not answered RspConflict",
                    what, snoop_at));

    // the home grants both, and each completes once
    iodc_tb_mesh::slow_extra.delete(line);
    foreach (iodc_tb_mesh::home_pending[k])
      if (iodc_tb_mesh::home_pending[k].line == line)
        iodc_tb_mesh::home_pending[k].due = cycle;
    released = cycle;
    for (int i = 0; i < 200 && (iodc_tb_stack::instances.exists(tag[0]) || iodc_tb_stack::instances.exists(tag[1]));
         i++)
      @(posedge clk);
    for (int k = 0; k < 2; k++)
      check(!iodc_tb_stack::instances.exists(tag[k]),
            $sformatf("%s: the %s of stream %0d (tag %h, sent at cycle %0d) has not completed 200 cycles after the home was let answer it at cycle %0d",
                      what, opcode_name(opcode[k]), stream + k, tag[k], sent + k, released));
    check(count_kind[CMP_DONE] == done + 2,
          $sformatf("%s: %0d Done completions, not 2", what, count_kind[CMP_DONE] - done));
    $display("%s: snoop at cycle %0d answered RspConflict %0d, Done %0d", what, snoop_at,
             count_response[RSP_CONFLICT] - conflicts, count_kind[CMP_DONE] - done);
    wait_idle();
  endtask

  // each pair on a block fresh from reset, with lines whose address bit 30 is set untracked
  task automatic untracked_pair_cases();
    for (int k = 0; k < 3; k++) begin
      assert_clk_reset();
      clk_cycles(8);
      release_clk_reset();
      wait_ready();
      configure(13'(below(8192)), 10'h001, 10'h000);
      race_untracked_pair(1, k < 2 ? OP_RDOWN : OP_WRPOSTED, k == 0 ? OP_RDOWN : OP_WRPOSTED);
    end
  endtask

  task automatic test_snoop_storm();
    power_on();
    configure(13'(below(8192)), '0, '0);
    iodc_tb_stack::recall_delay_max = seed % 4;
    snoop_storm();
    drain();
    check_counters();
  endtask

  // the first completion of the request that a stream sent for a line while followed, or -1 if none came
  function automatic int followed_outcome(int stream, logic [39:0] line);
    int found;
    int unsigned first;
    found = -1;
    first = 0;
    foreach (iodc_tb_stack::followed[tag])
      if (iodc_tb_stack::followed[tag].stream == stream && iodc_tb_stack::followed[tag].line == line &&
          (found < 0 || iodc_tb_stack::followed[tag].issued < first)) begin
        found = int'(tag);
        first = iodc_tb_stack::followed[tag].issued;
      end
    if (found < 0 || !iodc_tb_stack::followed_kind.exists(found))
      return -1;
    return int'(iodc_tb_stack::followed_kind[found]);
  endfunction

  // allowed is a mask of completion codes
  function automatic void expect_outcome(string what, int stream, logic [39:0] line, logic [15:0] allowed,
                                         string expected);
    int kind;
    kind = followed_outcome(stream, line);
    if (kind < 0)
      check(0, $sformatf("%s: the request of stream %0d for line %h never completed", what, stream, line));
    else
      check(allowed[kind], $sformatf("%s: the request of stream %0d for line %h completed %s, not %s", what, stream,
                                     line, completion_name(4'(kind)), expected));
  endfunction

  localparam logic [15:0] ONLY_GRANT = 16'h000F;
  localparam logic [15:0] ONLY_DONE = 16'h1000;
  localparam logic [15:0] ONLY_RETRY = 16'h2000;
  localparam logic [15:0] RETRY_OR_GRANTED = 16'h2F00;

  // Fill one bank's queue of 4: snoops of that bank hold its reads off while ownership misses of it arrive one a
  // cycle, so the later ones must be parked. Snapshot reads of the other banks follow on the same streams, and
  // a read of the last line comes from another stream while that line's request is in the table. Called first
  // after reset, so that GQ_PEAK is this burst's own: the general queue moves one request a cycle whatever the
  // bank queues hold, so it never fills behind the blocked bank.
  task automatic race_parked_burst();
    int bank;
    int base;
    logic [39:0] blocked [12];
    logic [39:0] flowing [12];
    string what;
    bank = below(4);
    base = 1 + below(1000) * 64;
    what = $sformatf("parked burst, bank %0d", bank);
    for (int i = 0; i < 12; i++) begin
      blocked[i] = make_line(bank, fresh_set(), base + i);
      flowing[i] = make_line((bank + 1 + i % 3) % 4, fresh_set(), base + 16 + i);
    end
    iodc_tb_stack::follow_on = 1;
    for (int k = 0; k < 6; k++)
      iodc_tb_mesh::direct_snoop(make_line(bank, fresh_set(), base + 32 + k), SNP_INV);
    clk_cycles(3);
    for (int i = 0; i < 12; i++)
      iodc_tb_stack::direct(i % 4, OP_RDOWN, blocked[i]);
    iodc_tb_stack::direct(4, OP_RDCUR, blocked[11]);
    for (int i = 0; i < 12; i++)
      iodc_tb_stack::direct(i % 4, OP_RDCUR, flowing[i]);
    wait_idle();
    iodc_tb_stack::follow_on = 0;
    for (int i = 0; i < 12; i++) begin
      expect_outcome(what, i % 4, blocked[i], ONLY_GRANT, "Grant");
      expect_outcome(what, i % 4, flowing[i], ONLY_DONE, "Done");
    end
    expect_outcome({what, ", a read of a line whose request is in the table"}, 4, blocked[11], ONLY_RETRY, "Retry");
    check_general_queue_peak("parked_burst_gq_peak", PARKED_GQ_PEAK);
  endtask

  // Requests arrive at most one a cycle and the general queue moves one a cycle while entries are free and no
  // older writeback waits, so it holds a request only for the cycle after its transfer.
  localparam int PARKED_GQ_PEAK = 2;

  // A snapshot read of a line that the I/O stack owns is parked behind a full bank queue, and a snoop of the
  // line recalls it while the read waits. An older read of its stream waits long at the home, so the read
  // cannot complete before the snoop's decision: parked or not, it must complete Retry, and the younger
  // ownership request of its stream Retry or RetryGranted.
  task automatic race_parked_recall();
    int bank;
    int base;
    logic [39:0] blocked [10];
    logic [39:0] line;
    logic [39:0] slow;
    logic [39:0] younger;
    int unsigned recalls;
    string what;
    bank = below(4);
    base = 1 + below(1000) * 64;
    line = make_line(bank, fresh_set(), base + 40);
    slow = make_line((bank + 1) % 4, fresh_set(), base + 41);
    younger = make_line((bank + 2) % 4, fresh_set(), base + 42);
    what = $sformatf("parked read of line %h, recalled", line);
    own(8, line);
    wait_idle();
    check(holds(line), $sformatf("%s: the line was not granted before the case", what));
    for (int i = 0; i < 10; i++)
      blocked[i] = make_line(bank, fresh_set(), base + 48 + i);
    recalls = count_response[RSP_IWB] + count_response[RSP_IREL];
    iodc_tb_mesh::slow_extra[slow] = 120;
    iodc_tb_stack::follow_on = 1;
    iodc_tb_stack::direct(9, OP_RDCUR, slow);
    for (int k = 0; k < 12; k++)
      iodc_tb_mesh::direct_snoop(make_line(bank, fresh_set(), base + 60 + k), SNP_INV);
    clk_cycles(3);
    for (int i = 0; i < 10; i++) begin
      iodc_tb_stack::direct(i % 4, OP_RDOWN, blocked[i]);
      if (i == 6) begin
        iodc_tb_stack::direct(9, OP_RDCUR, line);
        iodc_tb_stack::direct(9, OP_RDOWN, younger);
      end
    end
    wait_accepted(line);
    iodc_tb_mesh::direct_snoop(line, SNP_INV);
    wait_idle();
    iodc_tb_stack::follow_on = 0;
    iodc_tb_mesh::slow_extra.delete(slow);
    expect_outcome(what, 9, slow, ONLY_DONE, "Done");
    expect_outcome(what, 9, line, ONLY_RETRY, "Retry");
    expect_outcome(what, 9, younger, RETRY_OR_GRANTED, "Retry or RetryGranted");
    for (int i = 0; i < 10; i++)
      expect_outcome(what, i % 4, blocked[i], ONLY_GRANT, "Grant");
    check(count_response[RSP_IWB] + count_response[RSP_IREL] == recalls + 1,
          $sformatf("%s: the snoop was not answered with the recall", what));
    check(!holds(line), $sformatf("%s: the I/O stack still holds the line", what));
  endtask

  task automatic test_races();
    power_on();
    configure(13'(below(8192)), '0, '0);
    iodc_tb_mesh::home_round_trip = 30;
    iodc_tb_stack::recall_delay_max = seed % 4;
    if (seed == 2)
      iodc_tb_stack::cmp_ready_per_mille = 600;
    race_parked_burst();
    race_parked_recall();
    for (int offset = -2; offset <= 9; offset++)
      race_victim_snoop(offset, 1);
    for (int offset = 0; offset <= 6; offset += 2)
      race_victim_snoop(offset, 0);
    for (int spacing = 0; spacing <= 3; spacing++) begin
      race_same_set(spacing, 0);
      race_same_set(spacing, 1);
    end
    race_completion_port();
    race_many_waiting_snoops();
    race_five_in_set();
    // the 16 ordered pairs of ways, a third in each seed, so that seeds 1 to 3 take them all
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        if ((first * 4 + second) % 3 == seed % 3)
          victim_tree_case(first, second);
    race_snoop_held_new();
    race_snoop_held_new_entry(35);
    race_retry_granted();
    race_marker_idle_stream();
    for (int busy = 36; busy <= 40; busy += 2)
      race_restart_full_table(busy);
    for (int stream = 0; stream < 32; stream++)
      for (int bank = 0; bank < 4; bank++)
        race_bank_retry_own_stream(stream, bank);
    race_recall_entries_busy();
    race_data_flag();
    race_snoop_held_write();
    race_second_takeback();
    for (int offset = -2; offset <= 3; offset++)
      race_snoop_meets_grant(offset);
    for (int offset = -4; offset <= 4; offset++)
      race_snoop_meets_picker(offset);
    for (int offset = 0; offset <= 4; offset++)
      race_dispatch_meets_recall(offset);
    race_release_then_read();
    for (int bank = 0; bank < 4; bank++)
      race_bank_port(bank);
    for (int bank = 0; bank < 4; bank++)
      race_hit_latency(bank);
    race_response_order(3, 3);
    race_response_order(4, 2);
    race_response_order(2, 4);
    for (int kind = 0; kind < 5; kind++)
      race_dispatch_pair(kind);
    for (int kind = 0; kind < 2; kind++)
      race_request_behind_writeback(kind);
    race_hit_behind_writeback();
    race_recalls_port_full();
    race_pool_full_recall();
    snoop_storm();
    request_slot_cases();
    entry_cases();
    untracked_pair_cases();
    drain();
    check_counters();
  endtask

  // reserved opcodes, unknown snoops, bad home completions, register errors and untracked lines
  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] saved;
    logic [39:0] line;
    int unsigned earlier;
    power_on();
    configure(13'h155, '0, '0);
    iodc_tb_mesh::home_round_trip = 12;

    // register port errors
    reg_read(12'h001, data, 1);
    reg_write(12'h002, 32'h1, 1);
    reg_read(12'h044, data, 1);
    reg_read(12'hFFC, data, 1);
    // read-only registers refuse writes and keep their value
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    reg_expect(REG_STATUS, 32'h3F, 32'h31, "STATUS after a write");
    reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 1);
    reg_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");
    reg_write(REG_BIST_ADDR, 32'hFFFF_FFFF, 1);
    reg_expect(REG_BIST_ADDR, 32'hFFFF_FFFF, 32'h0, "BIST_ADDR after a write");
    reg_expect(REG_GQ_PEAK, 32'hFFFF_FFFF, 32'h0, "GQ_PEAK after rst_n");
    reg_write(REG_GQ_PEAK, 32'hFFFF_FFFF, 1);
    reg_expect(REG_GQ_PEAK, 32'hFFFF_FFFF, 32'h0, "GQ_PEAK after a write");
    reg_write(REG_SCRATCH, 32'h8badf00d);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h8badf00d, "SCRATCH");
    for (int k = 0; k < 8; k++) begin
      logic [11:0] addr;
      addr = REG_CNT_REQUEST + 12'(4 * k);
      reg_read(addr, saved);
      reg_write(addr, 32'h5A00_0000 | (k << 8) | 32'h3C);
      reg_expect(addr, 32'hFFFF_FFFF, 32'h5A00_0000 | (k << 8) | 32'h3C, "counter load");
      reg_write(addr, saved);
    end

    // GQ_PEAK after a burst: with the home holding every request, the table takes all but its two kept entries
    // and the rest of the I/O stack's 60 wait in the general queue
    iodc_tb_mesh::home_round_trip = 300;
    for (int i = 0; i < GENERAL_LIMIT; i++)
      iodc_tb_stack::direct(i % 16, OP_RDCUR, make_line(i % 4, fresh_set(), 500 + i));
    for (int i = 0; i < 400 && iodc_tb_stack::instances.num() < GENERAL_LIMIT; i++)
      @(posedge clk);
    clk_cycles(8);
    check(iodc_tb_stack::instances.num() == GENERAL_LIMIT && iodc_tb_mesh::home_pending.size() <= MAIN_ENTRIES - 2,
          $sformatf("GQ_PEAK burst: %0d general requests outstanding, %0d home requests", iodc_tb_stack::instances.num(),
                    iodc_tb_mesh::home_pending.size()));
    reg_read(REG_GQ_PEAK, saved);
    $display("general queue peak with %0d snapshot reads held at the home: %0d", GENERAL_LIMIT, saved);
    check(saved[31:7] == 0 && saved >= GENERAL_LIMIT - (MAIN_ENTRIES - 2),
          $sformatf("GQ_PEAK reads %0d with %0d general requests outstanding and %0d main entries open to them", saved,
                    GENERAL_LIMIT, MAIN_ENTRIES - 2));
    reg_write(REG_GQ_PEAK, 32'h0, 1);
    reg_expect(REG_GQ_PEAK, 32'hFFFF_FFFF, saved, "GQ_PEAK after a write");
    wait_idle();
    iodc_tb_mesh::home_round_trip = 12;

    // reserved opcodes
    for (int k = 5; k < 16; k++)
      iodc_tb_stack::direct(3, 4'(k), make_line(k % 4, fresh_set(), 40 + k));
    wait_idle();
    check(count_error_completion == 11, $sformatf("%0d Error completions for 11 reserved opcodes",
                                                  count_error_completion));
    reg_expect(REG_ERROR, 32'h18, 32'h08, "ERROR after reserved opcodes");
    reg_write(REG_ERROR, 32'h08);
    reg_expect(REG_ERROR, 32'h1F, 32'h00, "ERROR after clearing");

    // unknown snoop types
    earlier = count_response[RSP_ERROR];
    for (int k = 3; k < 16; k++)
      iodc_tb_mesh::direct_snoop(make_line(k % 4, fresh_set(), 60 + k), 4'(k));
    wait_idle();
    check(count_response[RSP_ERROR] - earlier == 13, "unknown snoop types not all answered RspError");

    // home completions that must be dropped
    for (int k = 0; k < 3; k++) begin
      iodc_tb_mesh::bad_completions.push_back(k);
      clk_cycles(20);
      reg_expect(REG_ERROR, 32'h1F, 32'h10, "ERROR after a bad home completion");
      reg_write(REG_ERROR, 32'h10);
    end
    for (int k = 3; k < 5; k++) begin
      line = make_line(1, fresh_set(), 77 + k);
      iodc_tb_mesh::slow_extra[line] = 60;
      own(5, line);
      clk_cycles(30);
      check(iodc_tb_mesh::home_pending.size() == 1, "the home holds no single request to answer wrongly");
      iodc_tb_mesh::bad_completions.push_back(k);
      wait_idle();
      iodc_tb_mesh::slow_extra.delete(line);
      check(holds(line), $sformatf("a request whose home completion had %s first was not granted",
                                   k == 3 ? "a wrong type" : "the other generation"));
      reg_expect(REG_ERROR, 32'h1F, 32'h10, k == 3 ? "ERROR after a wrong completion type" :
                 "ERROR after a completion of the other generation");
      reg_write(REG_ERROR, 32'h10);
    end
    // an illegal state code in each way of a set in each bank
    for (int way = 0; way < 4; way++)
      illegal_state_case(way);
    drain();
    check_counters();

    // untracked lines: only lines with A[39:30] = 1 use the directory
    writeback_all();
    drain();
    configure(13'h155, 10'h3FF, 10'h001);
    load_knobs(1);
    iodc_tb_stack::pool_tag_base = (1 << 20) + 1;
    iodc_tb_stack::untracked_high = 10'h000;
    iodc_tb_stack::untracked_per_mille = 300;
    iodc_tb_mesh::home_round_trip = 20;
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(2000);
    drain();
    writeback_all();
    drain();

    // a match bit outside the mask leaves every line untracked
    configure(13'h155, 10'h000, 10'h004);
    iodc_tb_stack::issue_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(800);
    drain();
    check_counters();
  endtask

  // Ways below the given way hold lines, and the state macro of each bank turns that way's code to 10, with good
  // parity, as the ownership miss into the set reads it. The way counts as owned, so the miss takes the next way,
  // or for way 3 evicts the pseudo-LRU victim (way 0 after ways 0 to 2 were allocated in order), and ERROR shows a
  // state parity error. Afterwards the lines are given back and a snoop's read clears the word.
  task automatic illegal_state_case(int way);
    int set [4];
    logic [39:0] line [4][4];
    int expected;
    bit [2:0] tree;
    for (int bank = 0; bank < 4; bank++) begin
      set[bank] = empty_set(bank);
      for (int i = 0; i <= way; i++)
        line[bank][i] = make_line(bank, set[bank], 32'h3A00 + 16 * way + i);
    end
    tree = '0;
    for (int i = 0; i < way; i++) begin
      for (int bank = 0; bank < 4; bank++)
        own(6, line[bank][i]);
      tree_touch(tree, i);
    end
    wait_idle();
    expected = way < 3 ? way + 1 : tree_victim(tree);

    for (int bank = 0; bank < 4; bank++) begin
      fakeram7_256x32_upset::keep[set[bank]] = 32'hFFFF_FFFF;
      fakeram7_256x32_upset::flip[set[bank]] = (32'h1 << (7 * way + 1)) | (32'h1 << 31);
      fakeram7_256x32_upset::armed[set[bank]] = 1;
      own(7, line[bank][way]);
    end
    wait_idle();
    for (int bank = 0; bank < 4; bank++) begin
      check(!fakeram7_256x32_upset::armed[set[bank]],
            $sformatf("illegal state: bank %0d never read the state word of set %0d", bank, set[bank]));
      check(holds(line[bank][way]) && held_location[line[bank][way]] == location(line[bank][way], 2'(expected)),
            $sformatf("illegal state in way %0d of bank %0d set %0d: the ownership miss of line %h did not take way %0d",
                      way, bank, set[bank], line[bank][way], expected));
      for (int i = 0; i < way; i++)
        check(holds(line[bank][i]) == (i != expected || way < 3),
              $sformatf("illegal state in way %0d of bank %0d set %0d: the line of way %0d is %s held", way, bank,
                        set[bank], i, holds(line[bank][i]) ? "still" : "no longer"));
    end
    reg_expect(REG_ERROR, 32'h1F, 32'h2, $sformatf("ERROR after an illegal state in way %0d", way));

    writeback_all();
    wait_idle();
    for (int bank = 0; bank < 4; bank++) begin
      fakeram7_256x32_upset::keep[set[bank]] = '0;
      fakeram7_256x32_upset::flip[set[bank]] = '0;
      fakeram7_256x32_upset::armed[set[bank]] = 1;
      iodc_tb_mesh::direct_snoop(make_line(bank, set[bank], 32'h3AFF), SNP_INV);
    end
    wait_idle();
    for (int bank = 0; bank < 4; bank++)
      check(!fakeram7_256x32_upset::armed[set[bank]],
            $sformatf("illegal state: the snoop of bank %0d did not read set %0d", bank, set[bank]));
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h1F, 32'h0, "ERROR after the illegal states were cleared");
  endtask

  // everything drawn at random, with heavy contention
  task automatic test_random();
    power_on();
    configure(13'(below(8192)), '0, '0);
    iodc_tb_stack::stream_count = 1 + below(32);
    iodc_tb_stack::stream_base = below(32);
    iodc_tb_stack::pool_tag_base = 1 + below(1 << 29);
    iodc_tb_stack::mix_rdcur = below(500);
    iodc_tb_stack::mix_rdown = 100 + below(500);
    iodc_tb_stack::mix_wrposted = below(500);
    iodc_tb_stack::hit_per_mille = below(500);
    iodc_tb_stack::writeback_per_mille = below(40);
    iodc_tb_stack::release_per_mille = below(1001);
    iodc_tb_stack::cmp_ready_per_mille = 300 + below(701);
    iodc_tb_stack::recall_delay_max = below(4);
    iodc_tb_stack::pool_banks = 1 + below(4);
    iodc_tb_stack::pool_sets = 1 + below(6);
    iodc_tb_stack::pool_set_base = below(200);
    iodc_tb_stack::pool_tags = 5 + below(4);
    iodc_tb_stack::avoid_busy = chance(500);
    iodc_tb_stack::issue_per_mille = 300 + below(701);
    iodc_tb_mesh::home_round_trip = 2 + below(70);
    iodc_tb_mesh::snoop_period = 1 + below(6);
    iodc_tb_mesh::snoop_owned_per_mille = below(600);
    iodc_tb_mesh::snoop_one_per_line = chance(500);
    iodc_tb_mesh::snoop_whole_pool = 1;
    iodc_tb_mesh::credit_per_mille = 200 + below(801);
    iodc_tb_mesh::response_credit_limit = 1 + below(15);
    iodc_tb_mesh::request_credit_limit = 1 + below(15);
    $display("random: %0d streams from %0d, home round trip %0d, pool %0d banks x %0d sets x %0d tags from %h, cmp ready %0d/1000",
             iodc_tb_stack::stream_count, iodc_tb_stack::stream_base, iodc_tb_mesh::home_round_trip,
             iodc_tb_stack::pool_banks, iodc_tb_stack::pool_sets, iodc_tb_stack::pool_tags,
             iodc_tb_stack::pool_tag_base, iodc_tb_stack::cmp_ready_per_mille);
    $display("random: credits %0d/1000 a cycle, at most %0d response and %0d home request credits, snoop every %0d",
             iodc_tb_mesh::credit_per_mille, iodc_tb_mesh::response_credit_limit, iodc_tb_mesh::request_credit_limit,
             iodc_tb_mesh::snoop_period);
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(6000);
    drain(40000);
    check_counters();

    // Then part of the pool untracked (address bit 30 set), requests sent whatever is in flight on their line,
    // and snoops of those lines, so that several ownership requests of one untracked line meet a snoop at the home.
    writeback_all();
    drain();
    configure(iodc_tb_mesh::source_id, 10'h001, 10'h000);
    iodc_tb_stack::pool_tag_base = iodc_tb_stack::pool_tag_base & ~(1 << 20);
    iodc_tb_stack::untracked_high = 10'h001 | 10'(below(512) << 1);
    iodc_tb_stack::untracked_per_mille = 500 + below(401);
    iodc_tb_stack::avoid_busy = 0;
    iodc_tb_stack::pool_sets = 1 + below(2);
    iodc_tb_stack::pool_tags = 2 + below(3);
    iodc_tb_stack::mix_rdcur = below(300);
    iodc_tb_stack::mix_rdown = 300 + below(500);
    iodc_tb_stack::mix_wrposted = below(500);
    iodc_tb_stack::issue_per_mille = 600 + below(401);
    iodc_tb_stack::cmp_ready_per_mille = 500 + below(501);
    iodc_tb_mesh::home_round_trip = 20 + below(50);
    iodc_tb_mesh::snoop_period = 1 + below(3);
    iodc_tb_mesh::snoop_untracked_per_mille = 500 + below(401);
    $display("random, untracked: %0d/1000 of requests and %0d/1000 of snoops untracked, pool %0d banks x %0d sets x %0d tags, home round trip %0d",
             iodc_tb_stack::untracked_per_mille, iodc_tb_mesh::snoop_untracked_per_mille, iodc_tb_stack::pool_banks,
             iodc_tb_stack::pool_sets, iodc_tb_stack::pool_tags, iodc_tb_mesh::home_round_trip);
    iodc_tb_stack::issue_on = 1;
    iodc_tb_stack::writeback_on = 1;
    iodc_tb_mesh::snoop_on = 1;
    clk_cycles(4000);
    drain(40000);
    $display("random, untracked: %0d snoops met two or more ownership requests of their line at the home",
             iodc_tb_mesh::untracked_pair_snoops);
    check(iodc_tb_mesh::untracked_pair_snoops > 0,
          "no snoop of an untracked line met two ownership requests of the line at the home");
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("home_rt=%d", home_rt));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("mix=%s", load_mix));
    void'($value$plusargs("window=%d", miss_window));
    void'($value$plusargs("warm_up=%d", miss_warm_up));
    check(load_mix == "mixed" || load_mix == "rdcur", $sformatf("unknown mix %s", load_mix));
    trace = $test$plusargs("trace");
    seed_rng(seed);

    // the tallies start at their declared zero; Verilator folds a clear made here into the final report
    iodc_tb_stack::reset_state();
    iodc_tb_mesh::reset_state();
    iodc_tb_ref::clear();
    $display("test %s, seed %0d, home round trip %0d, clk %0.3f ns", test, seed, home_rt, clk_period);
    case (test)
      "workload": test_load(1);
      "quarter": test_load(0);
      "no_writeback": test_load(1, 0);
      "all_miss": test_load(1, 1, 1);
      "idle": test_idle();
      "reset_clk": test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "bist": test_bist();
      "races": test_races();
      "snoop_storm": test_snoop_storm();
      "request_slot": test_request_slot();
      "errors": test_errors();
      "random": test_random();
      default: check(0, $sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
