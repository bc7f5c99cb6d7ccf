module msel_top #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_phase,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [95:0] est_data,
  input  logic [5:0]  est_subband,
  input  logic        est_pilot,
  input  logic [1:0]  est_row,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [5:0]  dec_subband,
  output logic [1:0]  dec_mode,
  output logic [1:0]  dec_link_mode,
  output logic [11:0] dec_sinr,

  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // clocks
  logic axi_clk;

  msel_clock_div clock_div (
    .clk       (clk),
    .axi_phase (axi_phase),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk)
  );

  // resets
  logic core_arst_n;
  logic core_srst_n;
  logic axi_arst_n;
  logic axi_srst_n;

  msel_reset_sync core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  msel_reset_sync axi_reset (
    .clk       (axi_clk),
    .rst_pin_n (s_axi_aresetn),
    .test_mode (test_mode),
    .arst_n    (axi_arst_n),
    .srst_n    (axi_srst_n)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // memory test
  logic        mtest;
  logic        mtest_end;
  logic        bist_busy;
  logic [12:0] bist_sp;
  logic [26:0] bist_tp;
  logic [11:0] bist_fail_cov;
  logic [1:0]  bist_fail_ws;
  logic        bist_fail_sinr;

  msel_bist bist (
    .clk            (clk),
    .rst_n          (core_arst_n),
    .srst_n         (core_srst_n),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_busy      (bist_busy),
    .mtest          (mtest),
    .mtest_end      (mtest_end),
    .bist_sp        (bist_sp),
    .bist_tp        (bist_tp),
    .bist_fail_cov  (bist_fail_cov),
    .bist_fail_ws   (bist_fail_ws),
    .bist_fail_sinr (bist_fail_sinr)
  );

  // configuration and status
  logic [3:0]  cfg_k_gram;
  logic [3:0]  cfg_k_res;
  logic [23:0] cfg_noise_floor;
  logic [11:0] cfg_thr_four;
  logic [11:0] cfg_thr_two;
  logic [11:0] cfg_thr_div;
  logic [10:0] cfg_hyst;
  logic        st_hunting;
  logic        ev_set_drop;
  logic        ev_beat_drop;
  logic        ev_dec;
  logic [6:0]  vote_n0;
  logic [6:0]  vote_n1;
  logic [6:0]  vote_n2;
  logic [6:0]  vote_n3;
  logic [1:0]  link_mode;
  logic [6:0]  decided_count;
  logic        upd_valid;
  logic [5:0]  upd_subband;

  msel_regs regs (
    .clk             (clk),
    .srst_n          (core_srst_n),
    .axi_clk         (axi_clk),
    .axi_arst_n      (axi_arst_n),
    .axi_srst_n      (axi_srst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .st_hunting      (st_hunting),
    .decided_count   (decided_count),
    .link_mode       (link_mode),
    .vote_n0         (vote_n0),
    .vote_n1         (vote_n1),
    .vote_n2         (vote_n2),
    .vote_n3         (vote_n3),
    .ev_dec          (ev_dec),
    .ev_set_folded   (upd_valid),
    .ev_set_drop     (ev_set_drop),
    .ev_beat_drop    (ev_beat_drop),
    .cfg_k_gram      (cfg_k_gram),
    .cfg_k_res       (cfg_k_res),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_thr_four    (cfg_thr_four),
    .cfg_thr_two     (cfg_thr_two),
    .cfg_thr_div     (cfg_thr_div),
    .cfg_hyst        (cfg_hyst)
  );

  // ingest
  logic         set_valid;
  logic         set_ready;
  logic [5:0]   set_subband;
  logic [383:0] set_h;
  logic [95:0]  set_r;

  msel_ingest ingest (
    .clk          (clk),
    .rst_n        (core_arst_n),
    .srst_n       (core_srst_n),
    .mtest        (mtest),
    .mtest_end    (mtest_end),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_data     (est_data),
    .est_subband  (est_subband),
    .est_pilot    (est_pilot),
    .est_row      (est_row),
    .set_valid    (set_valid),
    .set_ready    (set_ready),
    .set_subband  (set_subband),
    .set_h        (set_h),
    .set_r        (set_r),
    .st_hunting   (st_hunting),
    .ev_set_drop  (ev_set_drop),
    .ev_beat_drop (ev_beat_drop)
  );

  // covariance update
  logic        ld_req;
  logic [5:0]  ld_subband;
  logic        ld_ready;
  logic        ld_valid;
  logic [3:0]  ld_index;
  logic [23:0] ld_value;
  logic [25:0] ld_trace;

  msel_cov cov (
    .clk           (clk),
    .rst_n         (core_arst_n),
    .mtest         (mtest),
    .mtest_end     (mtest_end),
    .cfg_k_gram    (cfg_k_gram),
    .cfg_k_res     (cfg_k_res),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_subband   (set_subband),
    .set_h         (set_h),
    .set_r         (set_r),
    .ld_req        (ld_req),
    .ld_subband    (ld_subband),
    .ld_ready      (ld_ready),
    .ld_valid      (ld_valid),
    .ld_index      (ld_index),
    .ld_value      (ld_value),
    .ld_trace      (ld_trace),
    .upd_valid     (upd_valid),
    .upd_subband   (upd_subband),
    .bist_sp       (bist_sp),
    .bist_fail_cov (bist_fail_cov)
  );

  // eigen engine
  logic        eg_valid;
  logic        eg_ready;
  logic [5:0]  eg_subband;
  logic        eg_nosignal;
  logic [3:0]  eg_exp;
  logic [63:0] eg_lam;
  logic [25:0] eg_trace;

  msel_eig #(
    .LANES (LANES)
  ) eig (
    .clk          (clk),
    .rst_n        (core_arst_n),
    .mtest        (mtest),
    .mtest_end    (mtest_end),
    .ld_req       (ld_req),
    .ld_subband   (ld_subband),
    .ld_ready     (ld_ready),
    .ld_valid     (ld_valid),
    .ld_index     (ld_index),
    .ld_value     (ld_value),
    .ld_trace     (ld_trace),
    .upd_valid    (upd_valid),
    .upd_subband  (upd_subband),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_subband   (eg_subband),
    .eg_nosignal  (eg_nosignal),
    .eg_exp       (eg_exp),
    .eg_lam       (eg_lam),
    .eg_trace     (eg_trace),
    .bist_tp      (bist_tp),
    .bist_fail_ws (bist_fail_ws)
  );

  // SINR
  logic        sn_valid;
  logic        sn_ready;
  logic [5:0]  sn_subband;
  logic        sn_nosignal;
  logic [47:0] sn_sinr;

  msel_sinr sinr (
    .clk             (clk),
    .rst_n           (core_arst_n),
    .mtest           (mtest),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready),
    .eg_subband      (eg_subband),
    .eg_nosignal     (eg_nosignal),
    .eg_exp          (eg_exp),
    .eg_lam          (eg_lam),
    .eg_trace        (eg_trace),
    .cfg_noise_floor (cfg_noise_floor),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_subband      (sn_subband),
    .sn_nosignal     (sn_nosignal),
    .sn_sinr         (sn_sinr)
  );

  // decision
  msel_decide decide (
    .clk            (clk),
    .rst_n          (core_arst_n),
    .srst_n         (core_srst_n),
    .mtest          (mtest),
    .mtest_end      (mtest_end),
    .sn_valid       (sn_valid),
    .sn_ready       (sn_ready),
    .sn_subband     (sn_subband),
    .sn_nosignal    (sn_nosignal),
    .sn_sinr        (sn_sinr),
    .cfg_thr_four   (cfg_thr_four),
    .cfg_thr_two    (cfg_thr_two),
    .cfg_thr_div    (cfg_thr_div),
    .cfg_hyst       (cfg_hyst),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_subband    (dec_subband),
    .dec_mode       (dec_mode),
    .dec_link_mode  (dec_link_mode),
    .dec_sinr       (dec_sinr),
    .ev_dec         (ev_dec),
    .vote_n0        (vote_n0),
    .vote_n1        (vote_n1),
    .vote_n2        (vote_n2),
    .vote_n3        (vote_n3),
    .link_mode      (link_mode),
    .decided_count  (decided_count),
    .bist_sp        (bist_sp),
    .bist_fail_sinr (bist_fail_sinr)
  );

endmodule
