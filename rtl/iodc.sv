module iodc
  import iodc_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ios_req_valid,
  output logic        ios_req_ready,
  input  logic [71:0] ios_req_data,
  output logic        ios_cmp_valid,
  input  logic        ios_cmp_ready,
  output logic [23:0] ios_cmp_data,

  input  logic        snp_req_valid,
  input  logic [63:0] snp_req_data,
  output logic        snp_req_crd,
  output logic        snp_rsp_valid,
  output logic [23:0] snp_rsp_data,
  input  logic        snp_rsp_crd,

  output logic        hom_req_valid,
  output logic [71:0] hom_req_data,
  input  logic        hom_req_crd,
  input  logic        hom_cmp_valid,
  input  logic [23:0] hom_cmp_data,
  output logic        hom_cmp_crd,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic                                rst;

  // configuration and status
  logic                                cfg_traffic_enable;
  logic [9:0]                          cfg_home_mask;
  logic [9:0]                          cfg_home_match;
  logic [12:0]                         cfg_source_id;
  logic                                reg_req_valid;
  logic                                reg_req_write;
  logic [11:0]                         reg_req_addr;
  logic [31:0]                         reg_req_wdata;
  logic                                reg_rsp_valid;
  logic [31:0]                         reg_rsp_rdata;
  logic                                reg_rsp_slverr;
  logic                                core_empty;
  logic                                owned_zero;
  logic                                err_tag_parity;
  logic                                err_state_parity;
  logic                                err_queue_parity;
  logic                                err_opcode;
  logic                                err_home_cmp;
  logic [2:0]                          evt_request;
  logic [2:0]                          evt_snoop;
  logic [2:0]                          evt_eviction;
  logic [2:0]                          evt_snoop_recall;
  logic [2:0]                          evt_retry;
  logic [2:0]                          evt_home_request;
  logic [2:0]                          evt_dir_hit;
  logic [2:0]                          evt_completion;

  // memory test and directory clear
  logic                                bist_start;
  logic                                bist_sel;
  logic                                bist_tag_ce;
  logic                                bist_tag_we;
  logic [7:0]                          bist_tag_addr;
  logic [127:0]                        bist_tag_wdata;
  logic [4*128-1:0]                    bist_tag_rdata;
  logic                                bist_state_ce;
  logic                                bist_state_we;
  logic [7:0]                          bist_state_addr;
  logic [31:0]                         bist_state_wdata;
  logic [4*32-1:0]                     bist_state_rdata;
  logic                                bist_rf_wen;
  logic [5:0]                          bist_rf_waddr;
  logic [63:0]                         bist_rf_wdata;
  logic                                bist_rf_ren;
  logic [5:0]                          bist_rf_raddr;
  logic [2*64-1:0]                     bist_rf_rdata;
  logic                                init_done;
  logic                                seq_done;
  logic                                bist_busy;
  logic                                bist_done;
  logic                                bist_pass;
  logic [9:0]                          bist_fail;
  logic [7:0]                          bist_fail_addr;
  logic [3:0]                          bist_fail_macro;
  logic                                bist_fail_valid;

  // request queues to dispatch
  logic                                gq_valid;
  req_t                                gq_req;
  logic                                gq_parity_err;
  logic                                gq_pop;
  logic                                wq_valid;
  req_t                                wq_req;
  logic                                wq_older;
  logic                                wq_pop;
  logic                                req_queue_empty;
  logic [6:0]                          gq_peak;

  // dispatch to table
  logic [ADDR_W-1:0]                   c2_addr;
  logic [STREAM_W-1:0]                 c2_stream;
  logic                                c2_hit_main;
  logic                                c2_hit_wb;
  logic                                c2_hit_recall;
  logic [3:0]                          c2_recall_idx;
  logic                                c2_stream_retrying;
  logic                                claim_ok_req;
  logic                                claim_ok_wb;
  logic [IDX_W-1:0]                    claim_index;
  logic                                claim_valid;
  req_t                                claim_req;
  claim_outcome_e                      claim_outcome;
  logic                                claim_restart;
  logic [ADDR_W-1:0]                   wb_c2_addr;
  logic                                wb_hit_recall;
  logic [3:0]                          wb_recall_idx;
  logic [IDX_W-1:0]                    wb_claim_index;
  logic                                wb_claim_valid;
  req_t                                wb_claim_req;
  logic                                wb_claim_tracked;
  logic                                claim_park;
  logic                                park_borrow;
  logic                                park_check;
  logic [ADDR_W-1:0]                   park_addr;
  logic [3:0]                          park_opcode;
  logic [STREAM_W-1:0]                 park_stream;
  logic [IDX_W-1:0]                    park_index;
  logic                                park_hit_wb;
  logic                                park_hit_recall;
  logic                                park_go;
  logic                                s1_free;

  // banks
  logic [NUM_BANKS-1:0]                bank_space;
  logic [NUM_BANKS-1:0]                bank_op_valid;
  bank_op_t                            bank_op;
  logic [NUM_BANKS-1:0]                wb_op_valid;
  bank_op_t                            wb_op;
  c5_event_t [NUM_BANKS-1:0]           c5_event;
  logic [NUM_BANKS-1:0]                pin_valid;
  logic [NUM_BANKS-1:0][SET_W-1:0]     pin_set;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]  pin_mask;
  logic [NUM_RECALLS-1:0]              recall_free;
  logic [NUM_BANKS-1:0]                bank_tag_parity;
  logic [NUM_BANKS-1:0]                bank_state_parity;
  logic [NUM_BANKS-1:0]                bank_owned_zero;
  logic [NUM_BANKS-1:0]                bank_dir_hit;

  // snoops
  logic                                snp_s1_valid;
  logic [3:0][ADDR_W-1:0]              snp_s1_addr;
  logic [NUM_BANKS-1:0]                snp_s1_bank_valid;
  snoop_op_t                           snp_s1_op;
  logic [NUM_BANKS-1:0]                snp_s0_notice;
  logic [NUM_BANKS-1:0]                bank_read_held;
  snp_match_t                          snp_s1_match;
  c5_event_e [NUM_BANKS-1:0]           c5_kind;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     c5_snp_tag;
  logic [NUM_BANKS-1:0][3:0]           c5_rsp_type;
  logic [NUM_BANKS-1:0][2:0]           c5_snp_buf;
  logic                                drsp_valid;
  logic [3:0]                          drsp_type;
  logic [TAG_W-1:0]                    drsp_tag;
  logic                                drsp_ready;
  logic                                snoop_empty;

  // home and completions
  logic                                hreq_valid;
  req_t                                hreq;
  logic                                hreq_ready;
  logic                                hcmp_valid;
  logic [3:0]                          hcmp_type;
  logic [TAG_W-1:0]                    hcmp_tag;
  logic                                home_empty;
  logic                                cmp_valid;
  logic [23:0]                         cmp_data;
  logic                                cmp_ready;
  logic                                cmp_empty;
  logic                                table_empty;

  // the layout stitches the chains
  assign scan_out = scan_in;

  iodc_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  iodc_apb_if u_apb_if (
    .pclk       (pclk),
    .presetn    (presetn),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .clk_rst    (rst),
    .clk_ready  (seq_done),
    .req_valid  (reg_req_valid),
    .req_write  (reg_req_write),
    .req_addr   (reg_req_addr),
    .req_wdata  (reg_req_wdata),
    .rsp_valid  (reg_rsp_valid),
    .rsp_rdata  (reg_rsp_rdata),
    .rsp_slverr (reg_rsp_slverr),
    .scan_en    (scan_en)
  );

  assign core_empty = table_empty & req_queue_empty & snoop_empty & home_empty & cmp_empty;
  assign owned_zero = &bank_owned_zero;
  assign err_tag_parity = |bank_tag_parity;
  assign err_state_parity = |bank_state_parity;
  assign evt_dir_hit = 3'(bank_dir_hit[0]) + 3'(bank_dir_hit[1]) + 3'(bank_dir_hit[2]) + 3'(bank_dir_hit[3]);

  iodc_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .req_valid          (reg_req_valid),
    .req_write          (reg_req_write),
    .req_addr           (reg_req_addr),
    .req_wdata          (reg_req_wdata),
    .rsp_valid          (reg_rsp_valid),
    .rsp_rdata          (reg_rsp_rdata),
    .rsp_slverr         (reg_rsp_slverr),
    .cfg_traffic_enable (cfg_traffic_enable),
    .cfg_home_mask      (cfg_home_mask),
    .cfg_home_match     (cfg_home_match),
    .cfg_source_id      (cfg_source_id),
    .bist_start         (bist_start),
    .init_done          (init_done),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .bist_fail_addr     (bist_fail_addr),
    .bist_fail_macro    (bist_fail_macro),
    .bist_fail_valid    (bist_fail_valid),
    .core_empty         (core_empty),
    .owned_zero         (owned_zero),
    .err_tag_parity     (err_tag_parity),
    .err_state_parity   (err_state_parity),
    .err_queue_parity   (err_queue_parity),
    .err_opcode         (err_opcode),
    .err_home_cmp       (err_home_cmp),
    .evt_request        (evt_request),
    .evt_snoop          (evt_snoop),
    .evt_eviction       (evt_eviction),
    .evt_snoop_recall   (evt_snoop_recall),
    .evt_retry          (evt_retry),
    .evt_home_request   (evt_home_request),
    .evt_dir_hit        (evt_dir_hit),
    .evt_completion     (evt_completion),
    .gq_peak            (gq_peak),
    .scan_en            (scan_en)
  );

  iodc_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start       (bist_start),
    .bist_sel    (bist_sel),
    .tag_ce      (bist_tag_ce),
    .tag_we      (bist_tag_we),
    .tag_addr    (bist_tag_addr),
    .tag_wdata   (bist_tag_wdata),
    .tag_rdata   (bist_tag_rdata),
    .state_ce    (bist_state_ce),
    .state_we    (bist_state_we),
    .state_addr  (bist_state_addr),
    .state_wdata (bist_state_wdata),
    .state_rdata (bist_state_rdata),
    .rf_wen      (bist_rf_wen),
    .rf_waddr    (bist_rf_waddr),
    .rf_wdata    (bist_rf_wdata),
    .rf_ren      (bist_rf_ren),
    .rf_raddr    (bist_rf_raddr),
    .rf_rdata    (bist_rf_rdata),
    .init_done   (init_done),
    .seq_done    (seq_done),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail        (bist_fail),
    .fail_addr   (bist_fail_addr),
    .fail_macro  (bist_fail_macro),
    .fail_valid  (bist_fail_valid),
    .scan_en     (scan_en)
  );

  iodc_req_queue u_req_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_traffic_enable (cfg_traffic_enable),
    .init_done          (init_done),
    .ios_req_valid      (ios_req_valid),
    .ios_req_data       (ios_req_data),
    .ios_req_ready      (ios_req_ready),
    .gq_valid           (gq_valid),
    .gq_req             (gq_req),
    .gq_parity_err      (gq_parity_err),
    .gq_pop             (gq_pop),
    .wq_valid           (wq_valid),
    .wq_req             (wq_req),
    .wq_older           (wq_older),
    .wq_pop             (wq_pop),
    .bist_sel           (bist_sel),
    .bist_rf_wen        (bist_rf_wen),
    .bist_rf_waddr      (bist_rf_waddr),
    .bist_rf_wdata      (bist_rf_wdata),
    .bist_rf_ren        (bist_rf_ren),
    .bist_rf_raddr      (bist_rf_raddr),
    .rf_rdata           (bist_rf_rdata),
    .empty              (req_queue_empty),
    .gq_peak            (gq_peak),
    .err_queue_parity   (err_queue_parity),
    .evt_request        (evt_request)
  );

  iodc_dispatch u_dispatch (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_home_mask      (cfg_home_mask),
    .cfg_home_match     (cfg_home_match),
    .gq_valid           (gq_valid),
    .gq_req             (gq_req),
    .gq_parity_err      (gq_parity_err),
    .gq_pop             (gq_pop),
    .wq_valid           (wq_valid),
    .wq_req             (wq_req),
    .wq_older           (wq_older),
    .wq_pop             (wq_pop),
    .c2_addr            (c2_addr),
    .c2_stream          (c2_stream),
    .c2_hit_main        (c2_hit_main),
    .c2_hit_wb          (c2_hit_wb),
    .c2_hit_recall      (c2_hit_recall),
    .c2_recall_idx      (c2_recall_idx),
    .c2_stream_retrying (c2_stream_retrying),
    .wb_c2_addr         (wb_c2_addr),
    .wb_hit_recall      (wb_hit_recall),
    .wb_recall_idx      (wb_recall_idx),
    .claim_ok_req       (claim_ok_req),
    .claim_ok_wb        (claim_ok_wb),
    .claim_index        (claim_index),
    .wb_claim_index     (wb_claim_index),
    .claim_valid        (claim_valid),
    .claim_req          (claim_req),
    .claim_outcome      (claim_outcome),
    .claim_restart      (claim_restart),
    .wb_claim_valid     (wb_claim_valid),
    .wb_claim_req       (wb_claim_req),
    .wb_claim_tracked   (wb_claim_tracked),
    .park_check         (park_check),
    .park_addr          (park_addr),
    .park_opcode        (park_opcode),
    .park_stream        (park_stream),
    .park_index         (park_index),
    .park_hit_wb        (park_hit_wb),
    .park_hit_recall    (park_hit_recall),
    .park_go            (park_go),
    .claim_park         (claim_park),
    .bank_space         (bank_space),
    .c5_event           (c5_event),
    .bank_op_valid      (bank_op_valid),
    .bank_op            (bank_op),
    .wb_op_valid        (wb_op_valid),
    .wb_op              (wb_op),
    .err_opcode         (err_opcode)
  );

  iodc_txn_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_source_id      (cfg_source_id),
    .c2_addr            (c2_addr),
    .c2_stream          (c2_stream),
    .c2_hit_main        (c2_hit_main),
    .c2_hit_wb          (c2_hit_wb),
    .c2_hit_recall      (c2_hit_recall),
    .c2_recall_idx      (c2_recall_idx),
    .c2_stream_retrying (c2_stream_retrying),
    .wb_c2_addr         (wb_c2_addr),
    .wb_hit_recall      (wb_hit_recall),
    .wb_recall_idx      (wb_recall_idx),
    .claim_ok_req       (claim_ok_req),
    .claim_ok_wb        (claim_ok_wb),
    .claim_index        (claim_index),
    .wb_claim_index     (wb_claim_index),
    .claim_valid        (claim_valid),
    .claim_req          (claim_req),
    .claim_outcome      (claim_outcome),
    .claim_restart      (claim_restart),
    .wb_claim_valid     (wb_claim_valid),
    .wb_claim_req       (wb_claim_req),
    .wb_claim_tracked   (wb_claim_tracked),
    .claim_park         (claim_park),
    .bank_space         (bank_space),
    .s1_free            (s1_free),
    .park_borrow        (park_borrow),
    .park_check         (park_check),
    .park_addr          (park_addr),
    .park_opcode        (park_opcode),
    .park_stream        (park_stream),
    .park_index         (park_index),
    .park_hit_wb        (park_hit_wb),
    .park_hit_recall    (park_hit_recall),
    .park_go            (park_go),
    .snp_s1_valid       (snp_s1_valid),
    .snp_s1_addr        (snp_s1_addr),
    .snp_s1_match       (snp_s1_match),
    .pin_valid          (pin_valid),
    .pin_set            (pin_set),
    .pin_mask           (pin_mask),
    .recall_free        (recall_free),
    .c5_event           (c5_event),
    .hreq_valid         (hreq_valid),
    .hreq               (hreq),
    .hreq_ready         (hreq_ready),
    .hcmp_valid         (hcmp_valid),
    .hcmp_type          (hcmp_type),
    .hcmp_tag           (hcmp_tag),
    .cmp_valid          (cmp_valid),
    .cmp_data           (cmp_data),
    .cmp_ready          (cmp_ready),
    .drsp_valid         (drsp_valid),
    .drsp_type          (drsp_type),
    .drsp_tag           (drsp_tag),
    .drsp_ready         (drsp_ready),
    .table_empty        (table_empty),
    .err_home_cmp       (err_home_cmp),
    .evt_retry          (evt_retry),
    .evt_completion     (evt_completion),
    .evt_home_request   (evt_home_request),
    .evt_eviction       (evt_eviction),
    .evt_snoop_recall   (evt_snoop_recall)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    iodc_tag_bank #(
      .BANK    (b[1:0]),
      .ENTRY_W ($clog2(main_entries(TABLE_DEPTH)))
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .cfg_home_mask    (cfg_home_mask),
      .cfg_home_match   (cfg_home_match),
      .op_offer         (gq_valid | wq_valid | park_check),
      .op_valid         (bank_op_valid[b] | wb_op_valid[b]),
      .op               (wb_op_valid[b] ? wb_op : bank_op),
      .space            (bank_space[b]),
      .snp_s0_notice    (snp_s0_notice[b]),
      .snp_s1_valid     (snp_s1_bank_valid[b]),
      .snp_s1_op        (snp_s1_op),
      .snp_s1_match     (snp_s1_match),
      .pin_valid        (pin_valid[b]),
      .pin_set          (pin_set[b]),
      .pin_mask         (pin_mask[b]),
      .recall_free      (recall_free[4*b +: 4]),
      .c5_event         (c5_event[b]),
      .bist_sel         (bist_sel),
      .bist_tag_ce      (bist_tag_ce),
      .bist_tag_we      (bist_tag_we),
      .bist_tag_addr    (bist_tag_addr),
      .bist_tag_wdata   (bist_tag_wdata),
      .bist_state_ce    (bist_state_ce),
      .bist_state_we    (bist_state_we),
      .bist_state_addr  (bist_state_addr),
      .bist_state_wdata (bist_state_wdata),
      .tag_rdata        (bist_tag_rdata[128*b +: 128]),
      .state_rdata      (bist_state_rdata[32*b +: 32]),
      .err_tag_parity   (bank_tag_parity[b]),
      .err_state_parity (bank_state_parity[b]),
      .owned_zero       (bank_owned_zero[b]),
      .evt_dir_hit      (bank_dir_hit[b]),
      .read_held        (bank_read_held[b])
    );

    assign c5_kind[b] = c5_event[b].kind;
    assign c5_snp_tag[b] = c5_event[b].snp_tag;
    assign c5_rsp_type[b] = c5_event[b].rsp_type;
    assign c5_snp_buf[b] = c5_event[b].snp_buf;
  end

  iodc_snoop_if u_snoop_if (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .snp_req_valid     (snp_req_valid),
    .snp_req_data      (snp_req_data),
    .snp_req_crd       (snp_req_crd),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_data      (snp_rsp_data),
    .snp_rsp_crd       (snp_rsp_crd),
    .snp_s1_valid      (snp_s1_valid),
    .snp_s1_addr       (snp_s1_addr),
    .park_borrow       (park_borrow),
    .park_addr         (park_addr),
    .s1_free           (s1_free),
    .snp_s1_bank_valid (snp_s1_bank_valid),
    .snp_s1_op         (snp_s1_op),
    .snp_s0_notice     (snp_s0_notice),
    .read_held         (bank_read_held),
    .c5_kind           (c5_kind),
    .c5_snp_tag        (c5_snp_tag),
    .c5_rsp_type       (c5_rsp_type),
    .c5_snp_buf        (c5_snp_buf),
    .drsp_valid        (drsp_valid),
    .drsp_type         (drsp_type),
    .drsp_tag          (drsp_tag),
    .drsp_ready        (drsp_ready),
    .empty             (snoop_empty),
    .evt_snoop         (evt_snoop)
  );

  iodc_home_if u_home_if (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .hreq_valid    (hreq_valid),
    .hreq          (hreq),
    .hreq_ready    (hreq_ready),
    .hom_req_valid (hom_req_valid),
    .hom_req_data  (hom_req_data),
    .hom_req_crd   (hom_req_crd),
    .hom_cmp_valid (hom_cmp_valid),
    .hom_cmp_data  (hom_cmp_data),
    .hom_cmp_crd   (hom_cmp_crd),
    .hcmp_valid    (hcmp_valid),
    .hcmp_type     (hcmp_type),
    .hcmp_tag      (hcmp_tag),
    .empty         (home_empty)
  );

  iodc_cmp_arb u_cmp_arb (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cmp_valid     (cmp_valid),
    .cmp_data      (cmp_data),
    .cmp_ready     (cmp_ready),
    .ios_cmp_valid (ios_cmp_valid),
    .ios_cmp_data  (ios_cmp_data),
    .ios_cmp_ready (ios_cmp_ready),
    .empty         (cmp_empty)
  );

endmodule
