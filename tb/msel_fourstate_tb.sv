`timescale 1ns/1ps

module msel_fourstate_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam int CHECK_CYCLES = 3000;

  logic        clk;
  logic        axi_phase;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        est_valid;
  logic        est_ready;
  logic [95:0] est_data;
  logic [5:0]  est_subband;
  logic        est_pilot;
  logic [1:0]  est_row;
  logic        dec_valid;
  logic [5:0]  dec_subband;
  logic [1:0]  dec_mode;
  logic [1:0]  dec_link_mode;
  logic [11:0] dec_sinr;
  logic        awvalid;
  logic        awready;
  logic        wvalid;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [7:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  int          unknown;
  int          checked;
  int          decisions;
  bit          checking;

  msel_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_subband   (est_subband),
    .est_pilot     (est_pilot),
    .est_row       (est_row),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b1),
    .dec_subband   (dec_subband),
    .dec_mode      (dec_mode),
    .dec_link_mode (dec_link_mode),
    .dec_sinr      (dec_sinr),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (12'h004),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // every other cycle, starting from an unknown-free value
  initial begin
    axi_phase = 1'b0;
    forever begin
      @(negedge clk);
      axi_phase = ~axi_phase;
    end
  end

  // control outputs, from the point where both resets have acted
  always @(posedge clk) begin
    if (checking) begin
      checked++;
      decisions += int'(dec_valid === 1'b1);
      if ($isunknown({est_ready, dec_valid, awready, wready, bvalid, arready, rvalid, bist_done, bist_fail})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown control output at %0t: est_ready %b dec_valid %b awready %b wready %b bvalid %b arready %b rvalid %b bist_done %b bist_fail %b",
                   $realtime, est_ready, dec_valid, awready, wready, bvalid, arready, rvalid, bist_done, bist_fail);
        end
      end
    end
  end

  initial begin
    unknown = 0;
    checked = 0;
    decisions = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    est_valid = 1'b0;
    est_data = '0;
    est_subband = '0;
    est_pilot = 1'b0;
    est_row = '0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    bist_start = 1'b0;

    // synchronous parts of the reset need a few edges of each clock
    repeat (12) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    // a few subband sets, register reads and a write
    for (int set = 0; set < 8; set++) begin
      for (int beat = 0; beat < 5; beat++) begin
        est_valid = 1'b1;
        est_subband = 6'(set * 7);
        est_pilot = beat == 4;
        est_row = beat == 4 ? 2'd0 : 2'(beat);
        est_data = {8{12'(100 * (set + 1) + 37 * beat)}};
        do begin
          @(posedge clk);
        end while (est_ready !== 1'b1 && checked < CHECK_CYCLES);
        @(negedge clk);
      end
    end
    est_valid = 1'b0;
    for (int read = 0; read < 12; read++) begin
      araddr = 12'(4 * read);
      arvalid = 1'b1;
      do begin
        @(posedge clk);
      end while (!(axi_phase && arready === 1'b1) && checked < CHECK_CYCLES);
      @(negedge clk);
      arvalid = 1'b0;
      repeat (4) @(negedge clk);
    end
    awvalid = 1'b1;
    wvalid = 1'b1;
    repeat (6) @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;

    // decisions leave while the check goes on
    while (checked < CHECK_CYCLES) begin
      @(negedge clk);
    end
    if (unknown != 0) begin
      $error("%0d of %0d cycles with an unknown control output", unknown, checked);
    end else begin
      $display("no unknown control output in %0d cycles after reset, %0d decisions", checked, decisions);
    end
    $finish;
  end

endmodule
