module iodc_cmp_arb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmp_valid,
  input  logic [23:0] cmp_data,
  output logic        cmp_ready,

  output logic        ios_cmp_valid,
  output logic [23:0] ios_cmp_data,
  input  logic        ios_cmp_ready,

  output logic        empty
);

  localparam int DEPTH = 4;

  logic [23:0]       queue [DEPTH];
  logic [DEPTH-1:0]  queue_load;
  logic [DEPTH-1:0]  queue_clk;
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        count;
  logic              incoming;
  logic              head_valid;
  logic [23:0]       head;
  logic              ctrl_clk;
  logic              out_clk;

  logic              next_valid;
  logic [23:0]       next_data;
  logic              push_on_load;
  logic [1:0]        write_ptr_if_load;
  logic [1:0]        write_ptr_if_hold;
  logic [1:0]        read_ptr_if_load;
  logic [2:0]        count_if_load;
  logic [2:0]        count_if_hold;

  assign incoming = cmp_valid & cmp_ready;
  assign cmp_ready = count != 3'(DEPTH);
  assign head_valid = count != 3'd0;
  assign head = queue[read_ptr];

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic [23:0] stored;

    assign queue_load[i] = incoming & (write_ptr == i[1:0]);

    iodc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[i] | rst),
      .test_enable (scan_en),
      .gclk        (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      stored <= cmp_data;
    end

    assign queue[i] = stored;
  end

  // a beat is always written at the write pointer, and the pointer passes it only if the beat did not go
  // straight to the completion register, so ios_cmp_ready only selects between two prepared outcomes
  assign next_valid = head_valid | incoming;
  assign next_data = head_valid ? head : cmp_data;
  assign push_on_load = incoming & head_valid;
  assign write_ptr_if_load = write_ptr + {1'b0, push_on_load};
  assign write_ptr_if_hold = write_ptr + {1'b0, incoming};
  assign read_ptr_if_load = read_ptr + {1'b0, head_valid};
  assign count_if_load = count + {2'd0, push_on_load} - {2'd0, head_valid};
  assign count_if_hold = count + {2'd0, incoming};

  iodc_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (incoming | head_valid | rst),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (ios_cmp_ready | ~ios_cmp_valid) begin
      write_ptr <= write_ptr_if_load;
      read_ptr <= read_ptr_if_load;
      count <= count_if_load;
    end else begin
      write_ptr <= write_ptr_if_hold;
      count <= count_if_hold;
    end
  end

  // completion register, held until the I/O stack takes it
  iodc_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (next_valid | ios_cmp_valid | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      ios_cmp_valid <= 1'b0;
      ios_cmp_data <= '0;
    end else begin
      ios_cmp_valid <= ios_cmp_ready ? next_valid : (ios_cmp_valid | next_valid);
      ios_cmp_data <= (ios_cmp_ready | ~ios_cmp_valid) ? next_data : ios_cmp_data;
    end
  end

  assign empty = ~head_valid & ~ios_cmp_valid;

endmodule
