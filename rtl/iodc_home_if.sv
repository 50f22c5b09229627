module iodc_home_if
  import iodc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              init_done,

  input  logic              hreq_valid,
  input  req_t              hreq,
  output logic              hreq_ready,

  output logic              hom_req_valid,
  output logic [71:0]       hom_req_data,
  input  logic              hom_req_crd,

  input  logic              hom_cmp_valid,
  input  logic [23:0]       hom_cmp_data,
  output logic              hom_cmp_crd,

  output logic              hcmp_valid,
  output logic [3:0]        hcmp_type,
  output logic [TAG_W-1:0]  hcmp_tag,

  output logic              empty
);

  localparam int DEPTH = 4;

  // request queue
  req_t              queue [DEPTH];
  logic [DEPTH-1:0]  queue_load;
  logic [DEPTH-1:0]  queue_clk;
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        count;
  logic              push;
  logic              pop;
  logic              send;
  logic              bypass;
  logic              ctrl_clk;

  // request credits
  logic              credit_seen;
  logic [3:0]        credit;
  logic              credit_clk;
  logic              out_clk;

  // completions and their credits
  logic              cmp_seen;
  logic [23:0]       cmp_data;
  logic              cmp_clk;
  logic [3:0]        return_pending;
  logic              credits_given;
  logic              initial_credits;
  logic              return_clk;

  // a request goes straight to the port register when nothing waits and a credit is held
  assign hreq_ready = count != 3'(DEPTH);
  assign send = ((count != 3'd0) | hreq_valid) & (credit != 4'd0);
  assign bypass = send & (count == 3'd0);
  assign push = hreq_valid & hreq_ready & ~bypass;
  assign pop = send & ~bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    req_t stored;

    assign queue_load[i] = push & (write_ptr == i[1:0]);

    iodc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[i] | rst),
      .test_enable (scan_en),
      .gclk        (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      stored <= hreq;
    end

    assign queue[i] = stored;
  end

  iodc_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // C6 home request register
  iodc_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (send | hom_req_valid | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      hom_req_valid <= 1'b0;
      hom_req_data <= '0;
    end else begin
      hom_req_valid <= send;
      if (send) begin
        hom_req_data <= bypass ? hreq : queue[read_ptr];
      end
    end
  end

  // request credits from the mesh stop, at most 15 held
  iodc_clock_gate u_gate_credit (
    .clk         (clk),
    .enable      (hom_req_crd | credit_seen | send | rst),
    .test_enable (scan_en),
    .gclk        (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credit_seen <= 1'b0;
      credit <= '0;
    end else begin
      credit_seen <= hom_req_crd;
      if (credit_seen & ~send & (credit != 4'd15)) begin
        credit <= credit + 4'd1;
      end else if (~credit_seen & send) begin
        credit <= credit - 4'd1;
      end
    end
  end

  // completion port register, handed to the table in the next cycle
  iodc_clock_gate u_gate_cmp (
    .clk         (clk),
    .enable      (hom_cmp_valid | cmp_seen | rst),
    .test_enable (scan_en),
    .gclk        (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    if (rst) begin
      cmp_seen <= 1'b0;
    end else begin
      cmp_seen <= hom_cmp_valid;
    end
    cmp_data <= hom_cmp_data;
  end

  assign hcmp_valid = cmp_seen;
  assign hcmp_type = cmp_data[3:0];
  assign hcmp_tag = cmp_data[23:4];

  // eight completion credits once the reset sequence ends, then one per completion taken
  assign initial_credits = init_done & ~credits_given;

  iodc_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (initial_credits | cmp_seen | (return_pending != 4'd0) | hom_cmp_crd | rst),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (rst) begin
      return_pending <= '0;
      credits_given <= 1'b0;
      hom_cmp_crd <= 1'b0;
    end else begin
      return_pending <= return_pending + (initial_credits ? 4'd8 : 4'd0) + {3'd0, cmp_seen} -
                        {3'd0, return_pending != 4'd0};
      if (initial_credits) begin
        credits_given <= 1'b1;
      end
      hom_cmp_crd <= return_pending != 4'd0;
    end
  end

  assign empty = (count == 3'd0) & ~hom_req_valid & ~cmp_seen;

endmodule
