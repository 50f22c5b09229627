module iodc_txn_picker #(
  parameter int N = 58
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [N-1:0] request,
  input  logic [N-1:0] last,
  input  logic         last_valid,
  output logic [N-1:0] grant,
  output logic         any
);

  logic         gclk;
  logic [N-1:0] above_q;
  logic [N-1:0] above_d;
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;
  logic [N-1:0] masked_prefix;
  logic [N-1:0] plain_prefix;
  logic [N-1:0] last_prefix;
  logic         masked_any;

  // lowest request at or above the pointer, else the lowest request
  assign masked = request & above_q;

  iodc_txn_prefix_or #(.N(N)) u_masked_prefix (
    .in  (masked),
    .out (masked_prefix)
  );

  iodc_txn_prefix_or #(.N(N)) u_plain_prefix (
    .in  (request),
    .out (plain_prefix)
  );

  assign masked_grant = masked & ~{masked_prefix[N-2:0], 1'b0};
  assign plain_grant = request & ~{plain_prefix[N-2:0], 1'b0};
  assign masked_any = masked_prefix[N-1];
  assign any = plain_prefix[N-1];
  assign grant = masked_any ? masked_grant : plain_grant;

  // the pointer follows the pick register, one cycle behind; the pick itself is left out of the requests
  iodc_txn_prefix_or #(.N(N)) u_last_prefix (
    .in  (last),
    .out (last_prefix)
  );

  assign above_d = {last_prefix[N-2:0], 1'b0};

  iodc_clock_gate u_gate (
    .clk         (clk),
    .enable      ((last_valid & last_prefix[N-1]) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      above_q <= '0;
    end else begin
      above_q <= above_d;
    end
  end

endmodule
