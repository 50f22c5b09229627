// upsets that the bench places in the state macros: an armed address takes (word & keep) ^ flip at the next
// read of that address by any of them, before the read, so the bench reaches one bank's macro through the set
// that it reads
package fakeram7_256x32_upset;
  bit armed [256] = '{default: 1'b0};
  logic [31:0] keep [256];
  logic [31:0] flip [256];
endpackage

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  import fakeram7_256x32_upset::*;

  logic [31:0] mem [0:255];
  logic [31:0] upset_word;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in && armed[addr_in]) begin
      armed[addr_in] = 1'b0;
      upset_word = (mem[addr_in] & keep[addr_in]) ^ flip[addr_in];
      mem[addr_in] <= upset_word;
      rd_out <= upset_word;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
