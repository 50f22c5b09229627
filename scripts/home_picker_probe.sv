// bank results that reach the home picker in one cycle, and which of their home requests the bench judged
// exactly, bound into the bench for the full-load seed study
module iodc_home_picker_probe;
  localparam int unsigned WINDOW = 16;

  typedef struct {
    int unsigned at;
    logic [39:0] first;
    logic [39:0] behind [3];
    int behind_count;
    bit judged;
    bit judged_behind;
  } meeting_t;

  meeting_t open_meetings [$];
  int unsigned meetings = 0;
  int unsigned entries_behind = 0;
  int unsigned judged = 0;
  int unsigned judged_behind = 0;
  int unsigned edges = 0;

  // the lowest bank's entry goes straight to the pick register, the others wait for the picker
  always @(posedge iodc_tb.dut.clk) begin
    meeting_t meeting;
    int count;
    edges++;
    count = 0;
    meeting.at = edges;
    meeting.behind_count = 0;
    meeting.judged = 0;
    meeting.judged_behind = 0;
    for (int b = 0; b < 4; b++)
      if (iodc_tb.dut.u_table.act_read_miss[b] | iodc_tb.dut.u_table.act_alloc[b] | iodc_tb.dut.u_table.act_wb_done[b]) begin
        if (count == 0)
          meeting.first = iodc_tb.dut.u_table.c5_event[b].line;
        else begin
          meeting.behind[meeting.behind_count] = iodc_tb.dut.u_table.c5_event[b].line;
          meeting.behind_count++;
        end
        count++;
      end
    if (count >= 2) begin
      meetings++;
      entries_behind += meeting.behind_count;
      open_meetings.push_back(meeting);
    end
    while (open_meetings.size() > 0 && open_meetings[0].at + WINDOW < edges)
      close_meeting(open_meetings.pop_front());
  end

  // the bench's step at the falling edge has judged the home request on the port when it marks this cycle
  always @(negedge iodc_tb.clk) begin
    #0.2;
    if (iodc_tb.rst_n && iodc_tb.hom_req_valid === 1 && iodc_tb_mesh::home_judged_at == iodc_tb_pkg::cycle &&
        iodc_tb_pkg::cycle != 0)
      foreach (open_meetings[i]) begin
        if (open_meetings[i].first == iodc_tb.hom_req_data[39:0])
          open_meetings[i].judged = 1;
        for (int k = 0; k < open_meetings[i].behind_count; k++)
          if (open_meetings[i].behind[k] == iodc_tb.hom_req_data[39:0]) begin
            open_meetings[i].judged = 1;
            open_meetings[i].judged_behind = 1;
          end
      end
  end

  function automatic void close_meeting(meeting_t meeting);
    if (meeting.judged)
      judged++;
    if (meeting.judged_behind)
      judged_behind++;
  endfunction

  final begin
    while (open_meetings.size() > 0)
      close_meeting(open_meetings.pop_front());
    $display("PROBE home_picker meetings %0d entries_behind %0d judged %0d judged_behind %0d", meetings,
             entries_behind, judged, judged_behind);
  end
endmodule

bind iodc_tb iodc_home_picker_probe home_picker_probe ();
