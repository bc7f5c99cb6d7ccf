module msel_top #(
  parameter int LANES = 2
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

  assign est_ready = 1'b0;
  assign dec_valid = 1'b0;
  assign dec_subband = 6'd0;
  assign dec_mode = 2'd0;
  assign dec_link_mode = 2'd0;
  assign dec_sinr = 12'd0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'd0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = 32'd0;
  assign s_axi_rresp = 2'd0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;

endmodule
