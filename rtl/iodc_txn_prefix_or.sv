module iodc_txn_prefix_or #(
  parameter int N = 58
) (
  input  logic [N-1:0] in,
  output logic [N-1:0] out
);

  localparam int LEVELS = $clog2(N);

  // out[i] = in[0] | ... | in[i], in log depth
  logic [N-1:0] level [LEVELS+1];

  assign level[0] = in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < N; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_or
        assign level[l+1][i] = level[l][i] | level[l][i-(1<<l)];
      end else begin : g_pass
        assign level[l+1][i] = level[l][i];
      end
    end
  end

  assign out = level[LEVELS];

endmodule
