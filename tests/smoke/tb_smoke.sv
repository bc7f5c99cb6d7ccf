`timescale 1ps / 1ps

module tb_smoke;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_phase = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [95:0] est_data = '0;
  logic [5:0]  est_subband = '0;
  logic        est_pilot = 1'b0;
  logic [1:0]  est_row = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [5:0]  dec_subband;
  logic [1:0]  dec_mode;
  logic [1:0]  dec_link_mode;
  logic [11:0] dec_sinr;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  msel_top dut (
    .clk, .rst_n, .axi_phase,
    .est_valid, .est_ready, .est_data, .est_subband, .est_pilot, .est_row,
    .dec_valid, .dec_ready, .dec_subband, .dec_mode, .dec_link_mode, .dec_sinr,
    .s_axi_aresetn,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_awprot(3'd0),
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_araddr, .s_axi_arprot(3'd0),
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
    .scan_in(8'd0), .scan_out, .scan_en(1'b0), .test_mode(1'b0),
    .bist_start, .bist_done, .bist_fail
  );

  // 137.5 MHz core clock and the AXI phase of every other cycle, as a register in the core domain would drive it
  always #3636 clk = ~clk;

  always @(posedge clk) begin
    axi_phase <= ~axi_phase;
  end

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  // stimulus changes on the falling edge, and a handshake seen there with axi_phase high completes on the next axi_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic address_fire;
    logic data_fire;
    logic response_fire;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      address_fire = axi_phase && s_axi_awvalid && s_axi_awready;
      data_fire = axi_phase && s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_fire) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    response_fire = 1'b0;
    while (!response_fire) begin
      response_fire = axi_phase && s_axi_bvalid;
      response = s_axi_bresp;
      @(negedge clk);
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_fire;
    logic data_fire;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_fire = 1'b0;
    while (!address_fire) begin
      address_fire = axi_phase && s_axi_arready;
      @(negedge clk);
    end
    s_axi_arvalid = 1'b0;
    data_fire = 1'b0;
    while (!data_fire) begin
      data_fire = axi_phase && s_axi_rvalid;
      data = s_axi_rdata;
      response = s_axi_rresp;
      @(negedge clk);
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check($sformatf("read %03h", address), data, want);
    check($sformatf("read response %03h", address), 32'(response), 32'(want_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] want_response);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check($sformatf("write response %03h", address), 32'(response), 32'(want_response));
  endtask

  // register map with reset values and writable bits
  localparam int REGISTERS = 12;
  localparam logic [11:0] ADDRESS [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                                 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'h4D53_0100, 32'h0000_0008, 32'h0000_0604, 32'h0000_0010,
                                                     32'h0000_0200, 32'h0000_0140, 32'h0000_00A0, 32'h0000_0020,
                                                     32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] WRITABLE [REGISTERS] = '{32'h0, 32'h0, 32'h0000_0F0F, 32'h00FF_FFFF, 32'h0000_0FFF,
                                                  32'h0000_0FFF, 32'h0000_0FFF, 32'h0000_07FF, 32'h0, 32'h0, 32'h0, 32'h0};

  // one estimator beat
  task automatic send_beat(input logic [127:0] word);
    logic fire;
    est_data = word[95:0];
    est_subband = word[101:96];
    est_pilot = word[102];
    est_row = word[104:103];
    est_valid = 1'b1;
    fire = 1'b0;
    while (!fire) begin
      fire = est_ready;
      @(negedge clk);
    end
    est_valid = 1'b0;
  endtask

  task automatic expect_decision(input logic [127:0] want, input int limit);
    int cycles;
    cycles = 0;
    dec_ready = 1'b1;
    while (!dec_valid && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (!dec_valid) begin
      errors++;
      $display("FAIL no decision within %0d cycles", limit);
    end else begin
      $display("decision after %0d cycles: subband %0d mode %0d link %0d sinr %0d", cycles, dec_subband, dec_mode, dec_link_mode, $signed(dec_sinr));
      check("dec_subband", 32'(dec_subband), 32'(want[5:0]));
      check("dec_mode", 32'(dec_mode), 32'(want[9:8]));
      check("dec_link_mode", 32'(dec_link_mode), 32'(want[13:12]));
      check("dec_sinr", 32'(dec_sinr), 32'(want[27:16]));
    end
    @(negedge clk);
    dec_ready = 1'b0;
    check("single decision", 32'(dec_valid), 32'd0);
  endtask

  logic [127:0] stimulus [6];
  string        case_file;
  logic [31:0]  data;
  logic [1:0]   response;
  logic [31:0]  mode_vote;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("FAIL no +case file");
      $finish;
    end
    $readmemh(case_file, stimulus);

    // both resets, longer than their minimum
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (6) @(negedge clk);

    $display("reset released");

    // reset values, reserved block and unmapped addresses
    for (int i = 0; i < REGISTERS; i++) begin
      expect_read(ADDRESS[i], RESET_VALUE[i], 2'b00);
    end
    expect_read(12'h100, 32'h0, 2'b00);
    expect_read(12'h1FC, 32'h0, 2'b00);
    expect_read(12'h030, 32'h0, 2'b10);
    expect_read(12'h200, 32'h0, 2'b10);
    expect_read(12'h00A, 32'h0, 2'b10);

    // all ones, one byte cleared, then the defaults again
    for (int i = 0; i < REGISTERS; i++) begin
      expect_write(ADDRESS[i], 32'hFFFF_FFFF, 4'hF, 2'b00);
      expect_read(ADDRESS[i], WRITABLE[i] != 0 ? WRITABLE[i] : RESET_VALUE[i], 2'b00);
      if (WRITABLE[i] != 0) begin
        expect_write(ADDRESS[i], 32'h0, 4'b0001, 2'b00);
        expect_read(ADDRESS[i], WRITABLE[i] & 32'hFFFF_FF00, 2'b00);
        expect_write(ADDRESS[i], RESET_VALUE[i], 4'hF, 2'b00);
        expect_read(ADDRESS[i], RESET_VALUE[i], 2'b00);
      end
    end
    expect_write(12'h100, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_read(12'h100, 32'h0, 2'b00);
    expect_write(12'h030, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h00B, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_read(12'h008, 32'h0000_0604, 2'b00);

    $display("registers checked");

    // one subband through to a decision
    for (int i = 0; i < 5; i++) begin
      send_beat(stimulus[i]);
    end
    expect_decision(stimulus[5], 20000);
    mode_vote = 32'h1 << (8 * stimulus[5][9:8]);
    expect_read(12'h004, {14'd0, stimulus[5][13:12], 8'd1, 8'h08}, 2'b00);
    expect_read(12'h020, 32'd1, 2'b00);
    expect_read(12'h024, 32'd1, 2'b00);
    expect_read(12'h028, 32'd0, 2'b00);
    expect_read(12'h02C, mode_vote, 2'b00);

    // memory test, then the same set decides afresh
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (4) @(negedge clk);
    check("est_ready in memory test", 32'(est_ready), 32'd0);
    expect_read(12'h004, 32'h0000_0009 | {14'd0, stimulus[5][13:12], 8'd1, 8'h0}, 2'b00);
    while (!bist_done) begin
      @(negedge clk);
    end
    check("bist_fail", 32'(bist_fail), 32'd0);
    expect_read(12'h004, 32'h0000_000A, 2'b00);
    expect_read(12'h02C, 32'h0, 2'b00);
    for (int i = 0; i < 5; i++) begin
      send_beat(stimulus[i]);
    end
    expect_decision(stimulus[5], 20000);
    expect_read(12'h020, 32'd2, 2'b00);
    expect_read(12'h024, 32'd2, 2'b00);

    if (errors == 0) begin
      $display("PASS smoke");
    end else begin
      $display("FAIL smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL smoke: time-out");
    $finish;
  end

endmodule
