module iodc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // A plain register after the synchronizer: the domain's reset reaches the
  // clock-gate enables and the synchronous resets from a flip-flop clocked in
  // the domain, never through the asynchronous set of the synchronizer. Reset
  // assertion moves to the first rising edge after the reset port falls, and
  // release to the third or fourth rising edge after it rises.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // In test mode the reset port drives the domain directly for scan control. The select is a kit cell, kept
  // as it is through synthesis and layout, so that with test_mode low the port reaches the domain only through
  // the synchronizer: mapped freely, the select was merged into the logic it drives with a redundant term in
  // the port, which a structural search of the crossings follows.
  logic arst;
  logic func_mode;

  assign arst = ~arst_n;
  assign func_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_test_select (
    .A1 (test_mode),
    .A2 (arst),
    .B1 (func_mode),
    .B2 (stage3),
    .Y  (rst)
  );

endmodule
