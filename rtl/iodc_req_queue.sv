module iodc_req_queue
  import iodc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              cfg_traffic_enable,
  input  logic              init_done,

  input  logic              ios_req_valid,
  input  logic [71:0]       ios_req_data,
  output logic              ios_req_ready,

  output logic              gq_valid,
  output req_t              gq_req,
  output logic              gq_parity_err,
  input  logic              gq_pop,

  output logic              wq_valid,
  output req_t              wq_req,
  output logic              wq_older,
  input  logic              wq_pop,

  input  logic              bist_sel,
  input  logic              bist_rf_wen,
  input  logic [5:0]        bist_rf_waddr,
  input  logic [63:0]       bist_rf_wdata,
  input  logic              bist_rf_ren,
  input  logic [5:0]        bist_rf_raddr,
  output logic [2*64-1:0]   rf_rdata,

  output logic              empty,
  output logic [6:0]        gq_peak,
  output logic              err_queue_parity,
  output logic [2:0]        evt_request
);

  localparam int BUFFER_DEPTH = 3;
  localparam int WB_DEPTH = 8;
  localparam int WB_RING = WB_DEPTH - 1;

  typedef struct packed {
    logic parity_err;
    req_t req;
  } head_t;

  // port register
  logic              port_seen;
  logic              port_ready;
  req_t              port_req;
  logic              port_clk;
  logic              port_valid;
  logic              port_is_wb;

  // general queue in the register files
  logic [5:0]        rf_write_ptr;
  logic [5:0]        rf_read_ptr;
  logic [6:0]        rf_count;
  logic [6:0]        rf_count_next;
  logic              read_pending;
  logic              rf_write;
  logic              rf_read;
  logic              rf_clk;
  logic [127:0]      rf_word;
  logic [127:0]      rf_word_mask;
  logic [63:0]       rf_read_low;
  logic [63:0]       rf_read_high;
  req_t              read_req;
  logic [8:0]        read_parity;
  logic              read_parity_err;

  // head buffer
  head_t             buffer [BUFFER_DEPTH];
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_count_next;
  logic              bypass;
  logic              buffer_push;
  head_t             buffer_in;
  logic [1:0]        buffer_slot;
  logic              buffer_clk;

  // writeback queue
  req_t              wb_ring [WB_RING];
  logic [7:0]        wb_ring_order [WB_RING];
  logic [7:0]        wq_order;
  logic [WB_RING-1:0] wb_ring_clk;
  logic [2:0]        wb_write_ptr;
  logic [2:0]        wb_read_ptr;
  logic [2:0]        wb_write_next;
  logic [2:0]        wb_read_next;
  logic [2:0]        wb_ring_count;
  logic              wb_ring_empty;
  logic              wb_ring_write_if_pop;
  logic              wb_ring_write_if_hold;
  logic [3:0]        wb_count;
  logic              wb_push;
  logic              wb_clk;

  logic              ready_next;
  logic              ready_clk;

  // deepest general queue
  logic [6:0]        gq_depth;
  logic              peak_clk;

  // order of writebacks against general requests
  logic [7:0]        general_in;
  logic [7:0]        general_out;
  logic [7:0]        wq_distance;
  logic              order_clk;

  function automatic logic [8:0] byte_parity(req_t value);
    logic [71:0] bits;
    logic [8:0]  parity;
    bits = value;
    for (int i = 0; i < 9; i++) begin
      parity[i] = ^bits[8*i +: 8];
    end
    return parity;
  endfunction

  // C0 port register
  iodc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (ios_req_valid | port_seen | rst),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_seen <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_seen <= ios_req_valid;
      port_ready <= ios_req_ready;
    end
    port_req <= ios_req_data;
  end

  assign port_valid = port_seen & port_ready;
  assign port_is_wb = (port_req.opcode == OP_WBMOD) | (port_req.opcode == OP_RELEASE);
  assign evt_request = {2'd0, port_valid};

  // C1 bypass into the head buffer while the register files are empty
  assign bypass = port_valid & ~port_is_wb & (rf_count == 7'd0) & ~read_pending & (buffer_count <= 2'd1);
  assign rf_write = port_valid & ~port_is_wb & ~bypass;
  assign rf_read = (rf_count != 7'd0) & ({1'b0, buffer_count} + {2'd0, read_pending} <= 3'd2);
  assign rf_count_next = rf_count + {6'd0, rf_write} - {6'd0, rf_read};

  assign rf_word = {47'd0, byte_parity(port_req), port_req};
  assign rf_word_mask = {47'd0, {81{1'b1}}};

  iodc_clock_gate u_gate_rf (
    .clk         (clk),
    .enable      (rf_write | rf_read | read_pending | rst),
    .test_enable (scan_en),
    .gclk        (rf_clk)
  );

  always_ff @(posedge rf_clk) begin
    if (rst) begin
      rf_write_ptr <= '0;
      rf_read_ptr <= '0;
      rf_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (rf_write) begin
        rf_write_ptr <= rf_write_ptr + 6'd1;
      end
      if (rf_read) begin
        rf_read_ptr <= rf_read_ptr + 6'd1;
      end
      rf_count <= rf_count_next;
      read_pending <= rf_read;
    end
  end

  iodc_rf_64x64 u_rf_low (
    .clk        (clk),
    .wen        (rf_write),
    .waddr      (rf_write_ptr),
    .wdata      (rf_word[63:0]),
    .wmask      (rf_word_mask[63:0]),
    .ren        (rf_read),
    .raddr      (rf_read_ptr),
    .rdata      (rf_read_low),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_rf_wen),
    .bist_waddr (bist_rf_waddr),
    .bist_wdata (bist_rf_wdata),
    .bist_ren   (bist_rf_ren),
    .bist_raddr (bist_rf_raddr)
  );

  iodc_rf_64x64 u_rf_high (
    .clk        (clk),
    .wen        (rf_write),
    .waddr      (rf_write_ptr),
    .wdata      (rf_word[127:64]),
    .wmask      (rf_word_mask[127:64]),
    .ren        (rf_read),
    .raddr      (rf_read_ptr),
    .rdata      (rf_read_high),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_rf_wen),
    .bist_waddr (bist_rf_waddr),
    .bist_wdata (bist_rf_wdata),
    .bist_ren   (bist_rf_ren),
    .bist_raddr (bist_rf_raddr)
  );

  assign rf_rdata = {rf_read_high, rf_read_low};
  assign read_req = {rf_read_high[7:0], rf_read_low};
  assign read_parity = rf_read_high[16:8];
  assign read_parity_err = byte_parity(read_req) != read_parity;

  // head buffer, oldest in slot 0
  // the pop comes late from dispatch, so the buffer is clocked while a head waits
  assign buffer_push = bypass | read_pending;
  assign buffer_in.req = read_pending ? read_req : port_req;
  assign buffer_in.parity_err = read_pending & read_parity_err;
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, gq_pop};
  assign buffer_slot = buffer_count - {1'b0, gq_pop};

  iodc_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_push | gq_valid | rst),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      buffer_count <= '0;
      err_queue_parity <= 1'b0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_push & (buffer_slot == i[1:0])) begin
          buffer[i] <= buffer_in;
        end else if (gq_pop & (i < BUFFER_DEPTH - 1)) begin
          buffer[i] <= buffer[(i + 1) % BUFFER_DEPTH];
        end
      end
      buffer_count <= buffer_count_next;
      err_queue_parity <= buffer_push & buffer_in.parity_err;
    end
  end

  assign gq_valid = buffer_count != 2'd0;
  assign gq_req = buffer[0].req;
  assign gq_parity_err = buffer[0].parity_err;

  // writeback queue: the oldest waits in a register for dispatch, the others in a ring behind it
  // An arriving writeback is always written at the ring's write pointer, and the pointer passes it only if it
  // did not go to the head. The late pop then only selects between two prepared next states.
  assign wb_push = port_valid & port_is_wb;
  assign wb_ring_empty = wb_ring_count == 3'd0;
  assign wb_write_next = (wb_write_ptr == 3'(WB_RING - 1)) ? 3'd0 : wb_write_ptr + 3'd1;
  assign wb_read_next = (wb_read_ptr == 3'(WB_RING - 1)) ? 3'd0 : wb_read_ptr + 3'd1;
  assign wb_ring_write_if_pop = wb_push & ~wb_ring_empty;
  assign wb_ring_write_if_hold = wb_push & wq_valid;

  for (genvar i = 0; i < WB_RING; i++) begin : g_wb
    req_t stored;
    logic [7:0] stored_order;

    iodc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((wb_push & (wb_write_ptr == 3'(i))) | rst),
      .test_enable (scan_en),
      .gclk        (wb_ring_clk[i])
    );

    always_ff @(posedge wb_ring_clk[i]) begin
      stored <= port_req;
      stored_order <= general_in;
    end

    assign wb_ring[i] = stored;
    assign wb_ring_order[i] = stored_order;
  end

  iodc_clock_gate u_gate_wb (
    .clk         (clk),
    .enable      (wb_push | wq_valid | rst),
    .test_enable (scan_en),
    .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (rst) begin
      wq_valid <= 1'b0;
      wb_write_ptr <= '0;
      wb_read_ptr <= '0;
      wb_ring_count <= '0;
    end else if (wq_pop) begin
      wq_valid <= ~wb_ring_empty | wb_push;
      wq_req <= wb_ring_empty ? port_req : wb_ring[wb_read_ptr];
      wq_order <= wb_ring_empty ? general_in : wb_ring_order[wb_read_ptr];
      wb_write_ptr <= wb_ring_write_if_pop ? wb_write_next : wb_write_ptr;
      wb_read_ptr <= wb_ring_empty ? wb_read_ptr : wb_read_next;
      wb_ring_count <= wb_ring_count + {2'd0, wb_ring_write_if_pop} - {2'd0, ~wb_ring_empty};
    end else begin
      wq_valid <= wq_valid | wb_push;
      wq_req <= wq_valid ? wq_req : port_req;
      wq_order <= wq_valid ? wq_order : general_in;
      wb_write_ptr <= wb_ring_write_if_hold ? wb_write_next : wb_write_ptr;
      wb_ring_count <= wb_ring_count + {2'd0, wb_ring_write_if_hold};
    end
  end

  assign wb_count = {3'd0, wq_valid} + {1'b0, wb_ring_count};

  // Each writeback keeps the count of general requests that reached the port before it. A general
  // request may not pass a writeback that reached the port before it, which may be of its own line,
  // and the queue is in order, so only the head of the writeback queue is compared.
  iodc_clock_gate u_gate_order (
    .clk         (clk),
    .enable      ((port_valid & ~port_is_wb) | gq_pop | rst),
    .test_enable (scan_en),
    .gclk        (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst) begin
      general_in <= '0;
      general_out <= '0;
    end else begin
      if (port_valid & ~port_is_wb) begin
        general_in <= general_in + 8'd1;
      end
      if (gq_pop) begin
        general_out <= general_out + 8'd1;
      end
    end
  end

  assign wq_distance = general_out - wq_order;
  assign wq_older = wq_valid & ~wq_distance[7];

  // ready allows for one writeback in the port register and one more in flight
  // the I/O stack keeps at most 60 general requests outstanding, so the general queue never fills
  // the pop is left out, as it comes late, so ready may reopen one cycle later than it could
  assign ready_next = init_done & cfg_traffic_enable &
                      ({1'b0, wb_count} + {4'd0, wb_push} + {4'd0, ios_req_ready} <= 5'd7);

  iodc_clock_gate u_gate_ready (
    .clk         (clk),
    .enable      (ready_next != ios_req_ready | rst),
    .test_enable (scan_en),
    .gclk        (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (rst) begin
      ios_req_ready <= 1'b0;
    end else begin
      ios_req_ready <= ready_next;
    end
  end

  // deepest general queue since reset, for the APB port
  assign gq_depth = rf_count + {6'd0, read_pending} + {5'd0, buffer_count};

  iodc_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      ((gq_depth > gq_peak) | rst),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      gq_peak <= '0;
    end else begin
      gq_peak <= gq_depth;
    end
  end

  assign empty = ~port_valid & (rf_count == 7'd0) & ~read_pending & (buffer_count == 2'd0) & (wb_count == 4'd0);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(gq_pop && !gq_valid));
      assert (!(wq_pop && !wq_valid));
      assert (!(rf_write && rf_count == 7'd64));
      assert (!(wb_push && wb_count == 4'd8));
    end
  end
`endif

endmodule
