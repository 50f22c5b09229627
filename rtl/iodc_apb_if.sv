module iodc_apb_if (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        clk_rst,
  input  logic        clk_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_slverr,
  input  logic        scan_en
);

  logic        bridge_rst;
  logic        link_rst;
  logic        handshake_rst;
  logic        ready_sync;
  logic        ack_sync;

  logic        sel_q;
  logic        enable_q;
  logic        waiting;
  logic        fresh;
  logic        req_level;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  logic        start;
  logic        link_ok;
  logic        forward;
  logic        raise;
  logic        finish;

  logic        bus_clk;
  logic        bus_enable;
  logic        control_clk;
  logic        control_enable;
  logic        hold_clk;
  logic        hold_enable;
  logic        level_clk;
  logic        level_enable;
  logic        rdata_clk;
  logic        rdata_enable;

  logic        clk_bridge_rst;
  logic        clk_handshake_rst;
  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic        ack_level;
  logic [31:0] rsp_hold_rdata;
  logic        rsp_hold_slverr;

  logic        request_clk;
  logic        request_enable;
  logic        capture_clk;
  logic        capture_enable;
  logic        response_clk;
  logic        response_enable;

  // pclk resets: presetn for the bridge, rst_n for the handshake as well
  iodc_reset_sync u_bridge_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (bridge_rst)
  );

  iodc_reset_sync u_link_reset (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (link_rst)
  );

  assign handshake_rst = bridge_rst | link_rst;

  iodc_sync u_ready_sync (
    .clk (pclk),
    .rst (link_rst),
    .d   (clk_ready),
    .q   (ready_sync)
  );

  // the acknowledge reads high until it is seen low after a reset, so that no request is raised while the
  // clk half may still acknowledge one from before the reset
  iodc_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (pclk),
    .rst (handshake_rst),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // bus sampling
  assign bus_enable = bridge_rst | apb_sel | sel_q;

  iodc_clock_gate u_bus_gate (
    .clk         (pclk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (bridge_rst) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= apb_sel;
      enable_q <= apb_enable;
    end
  end

  // a transfer starts at its setup phase; the first one after a bridge reset
  // may already be in its access phase, because the master leaves reset earlier
  assign start = sel_q & ~waiting & ~apb_ready & (~enable_q | fresh);
  assign link_ok = ready_sync & ~link_rst;
  assign forward = start & link_ok;

  // four-phase handshake: the request rises only while the acknowledge is low and falls when the
  // acknowledge is seen high, which ends the access
  assign raise = ~req_level & ~ack_sync & ~link_rst & (waiting | (start & ready_sync));
  assign finish = waiting & req_level & ack_sync & ~link_rst;

  assign control_enable = bridge_rst | sel_q | waiting | apb_ready;

  iodc_clock_gate u_control_gate (
    .clk         (pclk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (bridge_rst) begin
      waiting <= 1'b0;
      fresh <= 1'b1;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else if (apb_ready) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else if (waiting) begin
      if (link_rst) begin
        waiting <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= rsp_hold_slverr;
      end
    end else if (start) begin
      fresh <= 1'b0;
      waiting <= link_ok;
      apb_ready <= ~link_ok;
      apb_slverr <= ~link_ok;
    end
  end

  // request fields change only when an access starts, while the request is low, so they need no reset
  assign hold_enable = forward;

  iodc_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_write;
    hold_addr <= apb_addr;
    hold_wdata <= apb_wdata;
  end

  assign level_enable = handshake_rst | raise | finish;

  iodc_clock_gate u_level_gate (
    .clk         (pclk),
    .enable      (level_enable),
    .test_enable (scan_en),
    .gclk        (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (handshake_rst) begin
      req_level <= 1'b0;
    end else begin
      req_level <= raise;
    end
  end

  assign rdata_enable = bridge_rst | finish;

  iodc_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (bridge_rst) begin
      apb_rdata <= 32'd0;
    end else begin
      apb_rdata <= rsp_hold_rdata;
    end
  end

  // clk side of the handshake, reset by either domain
  iodc_reset_sync u_clk_bridge_reset (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (clk_bridge_rst)
  );

  assign clk_handshake_rst = clk_rst | clk_bridge_rst;

  // after a reset of either domain a request counts only once it has been seen low, because the pclk half
  // may still hold the request of an access from before the reset until its own reset reaches it
  iodc_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk (clk),
    .rst (clk_handshake_rst),
    .d   (req_level),
    .q   (req_sync)
  );

  assign req_new = req_sync & ~req_seen;
  assign request_enable = clk_handshake_rst | (req_sync ^ req_seen) | req_valid;

  iodc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (clk_handshake_rst) begin
      req_seen <= 1'b1;
      req_valid <= 1'b0;
    end else begin
      req_seen <= req_sync;
      req_valid <= req_new;
    end
  end

  assign capture_enable = clk_handshake_rst | req_new;

  iodc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (clk_handshake_rst) begin
      req_write <= 1'b0;
      req_addr <= 12'h000;
      req_wdata <= 32'd0;
    end else begin
      req_write <= hold_write;
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  assign response_enable = clk_handshake_rst | rsp_valid | (ack_level & ~req_sync);

  iodc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (clk_handshake_rst) begin
      ack_level <= 1'b0;
      rsp_hold_rdata <= 32'd0;
      rsp_hold_slverr <= 1'b0;
    end else if (rsp_valid) begin
      ack_level <= 1'b1;
      rsp_hold_rdata <= rsp_rdata;
      rsp_hold_slverr <= rsp_slverr;
    end else begin
      ack_level <= 1'b0;
    end
  end

endmodule
