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

  // in test mode the reset port drives the domain directly for scan control
  assign rst = test_mode ? ~arst_n : stage3;

endmodule
