module iodc_mbist (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              bist_sel,
  output logic              tag_ce,
  output logic              tag_we,
  output logic [7:0]        tag_addr,
  output logic [127:0]      tag_wdata,
  input  logic [4*128-1:0]  tag_rdata,
  output logic              state_ce,
  output logic              state_we,
  output logic [7:0]        state_addr,
  output logic [31:0]       state_wdata,
  input  logic [4*32-1:0]   state_rdata,
  output logic              rf_wen,
  output logic [5:0]        rf_waddr,
  output logic [63:0]       rf_wdata,
  output logic              rf_ren,
  output logic [5:0]        rf_raddr,
  input  logic [2*64-1:0]   rf_rdata,
  output logic              init_done,
  output logic              seq_done,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [9:0]        fail,
  output logic [7:0]        fail_addr,
  output logic [3:0]        fail_macro,
  output logic              fail_valid,
  input  logic              scan_en
);

  // march c- elements, one address per step:
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       clearing;
  logic       testing;
  logic [2:0] element;
  logic       write;
  logic [7:0] addr;
  logic       check;
  logic       expect_ones;
  logic [7:0] check_addr;
  logic       check_rf;

  logic       clearing_next;
  logic       testing_next;
  logic [2:0] element_next;
  logic       write_next;
  logic [7:0] addr_next;
  logic       init_done_next;
  logic       busy_next;
  logic       done_next;
  logic       pass_next;

  logic       start_accept;
  logic       running;
  logic       single_op;
  logic       descending;
  logic       last_addr;
  logic [7:0] addr_step;

  logic       miss_valid;
  logic [9:0] miss;
  logic [7:0] miss_addr;
  logic [9:0] compare_miss;
  logic [3:0] first_macro;

  logic       sequence_clk;
  logic       sequence_enable;
  logic       miss_clk;
  logic       miss_enable;
  logic       result_clk;
  logic       result_enable;

  assign start_accept = start & init_done;

  assign running = clearing | testing;

  // memory ports
  assign bist_sel = running;
  assign tag_ce = running;
  assign tag_we = write;
  assign tag_addr = addr;
  assign tag_wdata = {128{element[0]}};
  assign state_ce = running;
  assign state_we = write;
  assign state_addr = addr;
  assign state_wdata = {32{element[0]}};

  // the register files take the first 64 addresses of every element
  assign rf_wen = testing & write & (addr[7:6] == 2'b00);
  assign rf_ren = testing & ~write & (addr[7:6] == 2'b00);
  assign rf_waddr = addr[5:0];
  assign rf_raddr = addr[5:0];
  assign rf_wdata = {64{element[0]}};

  // sequence
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_addr = descending ? (addr == 8'h00) : (addr == 8'hff);
  assign addr_step = descending ? addr - 8'd1 : addr + 8'd1;

  always_comb begin
    clearing_next = clearing;
    testing_next = testing;
    element_next = element;
    write_next = write;
    addr_next = addr;
    init_done_next = init_done;
    busy_next = busy;
    done_next = done;
    pass_next = pass;

    if (clearing) begin
      addr_next = addr + 8'd1;
      if (addr == 8'hff) begin
        clearing_next = 1'b0;
        write_next = 1'b0;
        init_done_next = 1'b1;
        busy_next = 1'b0;
        done_next = busy;
        pass_next = busy & (fail == 10'd0);
      end
    end else if (testing) begin
      if (!single_op && !write) begin
        write_next = 1'b1;
      end else if (!last_addr) begin
        addr_next = addr_step;
        write_next = (element == 3'd0);
      end else if (element == LAST_ELEMENT) begin
        testing_next = 1'b0;
        clearing_next = 1'b1;
        element_next = 3'd0;
        write_next = 1'b1;
        addr_next = addr + 8'd1;
      end else begin
        element_next = element + 3'd1;
        write_next = 1'b0;
        // elements 3 and 5 begin where the one before ended
        if (element != 3'd2 && element != 3'd4) begin
          addr_next = addr_step;
        end
      end
    end else if (!init_done) begin
      clearing_next = 1'b1;
      element_next = 3'd0;
      write_next = 1'b1;
      addr_next = 8'h00;
    end else if (start_accept) begin
      testing_next = 1'b1;
      element_next = 3'd0;
      write_next = 1'b1;
      addr_next = 8'h00;
      init_done_next = 1'b0;
      busy_next = 1'b1;
      done_next = 1'b0;
      pass_next = 1'b0;
    end
  end

  assign sequence_enable = rst | ~init_done | start;

  iodc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      clearing <= 1'b0;
      testing <= 1'b0;
      element <= 3'd0;
      write <= 1'b0;
      addr <= 8'h00;
      init_done <= 1'b0;
      seq_done <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      check <= 1'b0;
      expect_ones <= 1'b0;
      check_addr <= 8'h00;
      check_rf <= 1'b0;
    end else begin
      clearing <= clearing_next;
      testing <= testing_next;
      element <= element_next;
      write <= write_next;
      addr <= addr_next;
      init_done <= init_done_next;
      // The reset sequence is over once the first clear has ended, and BIST keeps it so.
      // It is a register of its own because the other clock samples it.
      seq_done <= init_done_next | busy_next;
      busy <= busy_next;
      done <= done_next;
      pass <= pass_next;
      check <= testing & ~write;
      expect_ones <= ~element[0];
      check_addr <= addr;
      check_rf <= addr[7:6] == 2'b00;
    end
  end

  // compare, one cycle after the read
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      compare_miss[i] = expect_ones ? ~&tag_rdata[128*i +: 128] : |tag_rdata[128*i +: 128];
    end
    for (int i = 0; i < 4; i++) begin
      compare_miss[4+i] = expect_ones ? ~&state_rdata[32*i +: 32] : |state_rdata[32*i +: 32];
    end
    for (int i = 0; i < 2; i++) begin
      compare_miss[8+i] = check_rf & (expect_ones ? ~&rf_rdata[64*i +: 64] : |rf_rdata[64*i +: 64]);
    end
  end

  assign miss_enable = rst | check | miss_valid;

  iodc_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_enable),
    .test_enable (scan_en),
    .gclk        (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      miss <= 10'd0;
      miss_addr <= 8'h00;
    end else begin
      miss_valid <= check;
      miss <= compare_miss;
      miss_addr <= check_addr;
    end
  end

  // result
  always_comb begin
    first_macro = 4'd0;
    for (int i = 9; i >= 0; i--) begin
      if (miss[i]) begin
        first_macro = 4'(i);
      end
    end
  end

  assign result_enable = rst | start_accept | miss_valid;

  iodc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || start_accept) begin
      fail <= 10'd0;
      fail_valid <= 1'b0;
      fail_addr <= 8'h00;
      fail_macro <= 4'd0;
    end else begin
      fail <= fail | miss;
      if (!fail_valid && miss != 10'd0) begin
        fail_valid <= 1'b1;
        fail_addr <= miss_addr;
        fail_macro <= first_macro;
      end
    end
  end

endmodule
