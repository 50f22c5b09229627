module iodc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_slverr,
  output logic        cfg_traffic_enable,
  output logic [9:0]  cfg_home_mask,
  output logic [9:0]  cfg_home_match,
  output logic [12:0] cfg_source_id,
  output logic        bist_start,
  input  logic        init_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [9:0]  bist_fail,
  input  logic [7:0]  bist_fail_addr,
  input  logic [3:0]  bist_fail_macro,
  input  logic        bist_fail_valid,
  input  logic        core_empty,
  input  logic        owned_zero,
  input  logic        err_tag_parity,
  input  logic        err_state_parity,
  input  logic        err_queue_parity,
  input  logic        err_opcode,
  input  logic        err_home_cmp,
  input  logic [2:0]  evt_request,
  input  logic [2:0]  evt_snoop,
  input  logic [2:0]  evt_eviction,
  input  logic [2:0]  evt_snoop_recall,
  input  logic [2:0]  evt_retry,
  input  logic [2:0]  evt_home_request,
  input  logic [2:0]  evt_dir_hit,
  input  logic [2:0]  evt_completion,
  input  logic [6:0]  gq_peak,
  input  logic        scan_en
);

  localparam int COUNTERS = 8;

  // word index of each register (byte address / 4)
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] HOME_MAP = 10'h001;
  localparam logic [9:0] SOURCE_ID = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] ERROR = 10'h004;
  localparam logic [9:0] BIST_FAIL = 10'h005;
  localparam logic [9:0] BIST_ADDR = 10'h006;
  localparam logic [9:0] SCRATCH = 10'h007;
  localparam logic [9:0] COUNTER_BASE = 10'h008;
  localparam logic [9:0] GQ_PEAK = 10'h010;

  logic [9:0]  word;
  logic        aligned;
  logic        hit_ctrl;
  logic        hit_home_map;
  logic        hit_source_id;
  logic        hit_status;
  logic        hit_error;
  logic        hit_bist_fail;
  logic        hit_bist_addr;
  logic        hit_scratch;
  logic        hit_counter;
  logic        hit_gq_peak;
  logic        mapped;
  logic        read_only;
  logic        bist_request;
  logic        bist_allowed;
  logic        refused;
  logic        write_ok;

  logic        write_ctrl;
  logic        write_home_map;
  logic        write_source_id;
  logic        write_error;
  logic        write_scratch;
  logic [COUNTERS-1:0] write_counter;

  logic [4:0]  error_flags;
  logic [4:0]  error_events;
  logic [31:0] scratch;
  logic [31:0] counter [COUNTERS];
  logic [2:0]  event_count [COUNTERS];
  logic [2:0]  event_input [COUNTERS];
  logic [31:0] read_data;

  logic        config_clk;
  logic        config_enable;
  logic        scratch_clk;
  logic        scratch_enable;
  logic        error_clk;
  logic        error_enable;
  logic        response_clk;
  logic        response_enable;
  logic        event_clk;
  logic        event_enable;

  // decode
  assign word = req_addr[11:2];
  assign aligned = req_addr[1:0] == 2'b00;
  assign hit_ctrl = aligned & (word == CTRL);
  assign hit_home_map = aligned & (word == HOME_MAP);
  assign hit_source_id = aligned & (word == SOURCE_ID);
  assign hit_status = aligned & (word == STATUS);
  assign hit_error = aligned & (word == ERROR);
  assign hit_bist_fail = aligned & (word == BIST_FAIL);
  assign hit_bist_addr = aligned & (word == BIST_ADDR);
  assign hit_scratch = aligned & (word == SCRATCH);
  assign hit_counter = aligned & (word[9:3] == COUNTER_BASE[9:3]);
  assign hit_gq_peak = aligned & (word == GQ_PEAK);
  assign mapped = hit_ctrl | hit_home_map | hit_source_id | hit_status | hit_error | hit_bist_fail
                | hit_bist_addr | hit_scratch | hit_counter | hit_gq_peak;
  assign read_only = hit_status | hit_bist_fail | hit_bist_addr | hit_gq_peak;

  // a test may start only on an idle, empty block that holds no line, and the
  // same write must leave traffic disabled
  assign bist_request = hit_ctrl & req_wdata[1];
  assign bist_allowed = ~cfg_traffic_enable & ~req_wdata[0] & core_empty & owned_zero & init_done;
  assign refused = ~mapped | (req_write & read_only) | (req_write & bist_request & ~bist_allowed);
  assign write_ok = req_valid & req_write & ~refused;

  assign write_ctrl = write_ok & hit_ctrl;
  assign write_home_map = write_ok & hit_home_map;
  assign write_source_id = write_ok & hit_source_id;
  assign write_error = write_ok & hit_error;
  assign write_scratch = write_ok & hit_scratch;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      write_counter[i] = write_ok & hit_counter & (word[2:0] == 3'(i));
    end
  end

  // configuration
  assign config_enable = rst | write_ctrl | write_home_map | write_source_id;

  iodc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_traffic_enable <= 1'b1;
      cfg_home_mask <= 10'd0;
      cfg_home_match <= 10'd0;
      cfg_source_id <= 13'd0;
    end else begin
      if (write_ctrl) begin
        cfg_traffic_enable <= req_wdata[0];
      end
      if (write_home_map) begin
        cfg_home_mask <= req_wdata[9:0];
        cfg_home_match <= req_wdata[25:16];
      end
      if (write_source_id) begin
        cfg_source_id <= req_wdata[12:0];
      end
    end
  end

  assign scratch_enable = rst | write_scratch;

  iodc_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_enable),
    .test_enable (scan_en),
    .gclk        (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= req_wdata;
    end
  end

  // error flags, set by events and cleared by writing ones
  assign error_events = {err_home_cmp, err_opcode, err_queue_parity, err_state_parity, err_tag_parity};
  assign error_enable = rst | write_error | (error_events != 5'd0);

  iodc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_flags <= 5'd0;
    end else if (write_error) begin
      error_flags <= (error_flags & ~req_wdata[4:0]) | error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // event inputs are registered before the counters
  assign event_input[0] = evt_request;
  assign event_input[1] = evt_snoop;
  assign event_input[2] = evt_eviction;
  assign event_input[3] = evt_snoop_recall;
  assign event_input[4] = evt_retry;
  assign event_input[5] = evt_home_request;
  assign event_input[6] = evt_dir_hit;
  assign event_input[7] = evt_completion;

  always_comb begin
    event_enable = rst;
    for (int i = 0; i < COUNTERS; i++) begin
      event_enable = event_enable | (event_input[i] != 3'd0) | (event_count[i] != 3'd0);
    end
  end

  iodc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        event_count[i] <= 3'd0;
      end else begin
        event_count[i] <= event_input[i];
      end
    end
  end

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic        counter_enable;
    logic [31:0] value;

    assign counter_enable = rst | write_counter[i] | (event_count[i] != 3'd0);

    iodc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else if (write_counter[i]) begin
        value <= req_wdata;
      end else begin
        value <= value + 32'(event_count[i]);
      end
    end

    assign counter[i] = value;
  end

  // read data
  always_comb begin
    read_data = 32'd0;
    if (hit_ctrl) begin
      read_data[0] = cfg_traffic_enable;
    end
    if (hit_home_map) begin
      read_data[9:0] = cfg_home_mask;
      read_data[25:16] = cfg_home_match;
    end
    if (hit_source_id) begin
      read_data[12:0] = cfg_source_id;
    end
    if (hit_status) begin
      read_data[5:0] = {owned_zero, core_empty, bist_pass, bist_done, bist_busy, init_done};
    end
    if (hit_error) begin
      read_data[4:0] = error_flags;
    end
    if (hit_bist_fail) begin
      read_data[9:0] = bist_fail;
    end
    if (hit_bist_addr) begin
      read_data[12:0] = {bist_fail_valid, bist_fail_macro, bist_fail_addr};
    end
    if (hit_scratch) begin
      read_data = scratch;
    end
    if (hit_counter) begin
      read_data = counter[word[2:0]];
    end
    if (hit_gq_peak) begin
      read_data[6:0] = gq_peak;
    end
  end

  // response, one cycle after the request
  assign response_enable = rst | req_valid | rsp_valid;

  iodc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
      rsp_slverr <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
      rsp_rdata <= (req_valid && !req_write && !refused) ? read_data : 32'd0;
      rsp_slverr <= req_valid & refused;
      bist_start <= write_ctrl & req_wdata[1];
    end
  end

endmodule
