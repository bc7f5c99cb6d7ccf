`timescale 1ns/1ps

module msel_tb;

  // stimulus events
  localparam int EV_CORE_RESET = 1;
  localparam int EV_MEMORY_TEST = 2;
  localparam int EV_AXI_RESET = 3;
  localparam int EV_QUIESCE = 4;
  localparam int EV_CONFIG = 5;
  localparam int EV_AXI_RESET_IDLE = 6;
  localparam int EV_BOTH_RESET = 7;
  localparam int EV_IDLE = 8;
  localparam int EV_STALL = 9;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] AVG = 12'h008;
  localparam logic [11:0] THR_DIV = 12'h018;
  localparam logic [11:0] HYST = 12'h01C;
  localparam logic [11:0] DEC_COUNT = 12'h020;
  localparam logic [11:0] SET_COUNT = 12'h024;
  localparam logic [11:0] DROP_COUNT = 12'h028;
  localparam logic [11:0] VOTE = 12'h02C;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h4D530100;

  localparam int INFO_CONFIG = 16;
  localparam int INFO_CHECKPOINT = 144;
  localparam int DEFAULTS_INDEX = 15;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int MEMORY_TEST_CYCLES = 20000;

  // clocks
  real period_ns;
  logic clk;
  logic axi_phase;
  longint cycle;

  initial begin
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // axi_phase is high in every other core cycle
  always @(negedge clk) begin
    axi_phase <= ~axi_phase;
  end

  // pins
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        bist_start;
  logic        est_valid;
  logic        est_ready;
  logic [95:0] est_data;
  logic [5:0]  est_subband;
  logic        est_pilot;
  logic [1:0]  est_row;
  logic        dec_valid;
  logic        dec_ready;
  logic [5:0]  dec_subband;
  logic [1:0]  dec_mode;
  logic [1:0]  dec_link_mode;
  logic [11:0] dec_sinr;
  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic [2:0]  awprot;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic [2:0]  arprot;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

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
    .dec_ready     (dec_ready),
    .dec_subband   (dec_subband),
    .dec_mode      (dec_mode),
    .dec_link_mode (dec_link_mode),
    .dec_sinr      (dec_sinr),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (awprot),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (arprot),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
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

  msel_axi_master axi (
    .clk      (clk),
    .axi_phase(axi_phase),
    .aresetn  (s_axi_aresetn),
    .cycle    (cycle),
    .awvalid  (awvalid),
    .awready  (awready),
    .awaddr   (awaddr),
    .awprot   (awprot),
    .wvalid   (wvalid),
    .wready   (wready),
    .wdata    (wdata),
    .wstrb    (wstrb),
    .bvalid   (bvalid),
    .bready   (bready),
    .bresp    (bresp),
    .arvalid  (arvalid),
    .arready  (arready),
    .araddr   (araddr),
    .arprot   (arprot),
    .rvalid   (rvalid),
    .rready   (rready),
    .rdata    (rdata),
    .rresp    (rresp)
  );

  msel_est_driver est (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_subband (est_subband),
    .est_pilot   (est_pilot),
    .est_row     (est_row)
  );

  msel_dec_monitor monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_subband   (dec_subband),
    .dec_mode      (dec_mode),
    .dec_link_mode (dec_link_mode),
    .dec_sinr      (dec_sinr)
  );

  msel_scoreboard scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_subband   (dec_subband),
    .dec_mode      (dec_mode),
    .dec_link_mode (dec_link_mode),
    .dec_sinr      (dec_sinr)
  );

  // bench state
  string test;
  int seed;
  int errors;
  logic [31:0] random_state;
  logic [31:0] config_value [6];
  int checkpoint;
  bit bist_done_expected;
  logic [31:0] set_base;
  logic [31:0] drop_base;
  bit poll_enable;
  bit poll_busy;
  int polls;
  bit verbose;

  initial begin
    errors = 0;
    checkpoint = 0;
    bist_done_expected = 1'b0;
    set_base = '0;
    drop_base = '0;
    poll_enable = 1'b0;
    poll_busy = 1'b0;
    polls = 0;
    axi_phase = 1'b0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    bist_start = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h6b8b4567 ^ (seed * 32'h9e3779b9);
    for (int n = 0; n < 6; n++) begin
      config_value[n] = '0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    end
  endfunction

  function automatic int unsigned random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range == 0 ? random_state : random_state % range;
  endfunction

  function automatic logic [31:0] config_mask(int n);
    case (n)
      0: return 32'h0F0F;
      1: return 32'hFFFFFF;
      5: return 32'h7FF;
      default: return 32'hFFF;
    endcase
  endfunction

  // defaults as the model states them
  function automatic logic [31:0] config_default(int n);
    return scoreboard.info[INFO_CONFIG + 8 * DEFAULTS_INDEX + n];
  endfunction

  function automatic int config_index(logic [11:0] address);
    if (address >= AVG && address <= HYST && address[1:0] == 2'd0) begin
      return int'((address - AVG) >> 2);
    end
    return -1;
  endfunction

  function automatic void decide_config_changed(longint start, int lag);
    scoreboard.config_change(config_value[2], config_value[3], config_value[4], config_value[5], start, lag);
  endfunction

  // ports held while their logic is in reset
  int core_released;
  int axi_released;
  bit checks_armed;
  bit memory_test_window;
  bit carried_offer;

  initial begin
    core_released = 0;
    axi_released = 0;
    checks_armed = 1'b0;
    memory_test_window = 1'b0;
    carried_offer = 1'b0;
  end

  always @(negedge rst_n) begin
    core_released = 0;
  end

  always @(negedge s_axi_aresetn) begin
    axi_released = 0;
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      if (core_released < 2) begin
        if (est_ready) begin
          fail("est_ready while the core is in reset");
        end
        if (dec_valid) begin
          fail("dec_valid while the core is in reset");
        end
      end
      if (!s_axi_aresetn || (axi_phase && axi_released < 2)) begin
        if (awready || wready || arready) begin
          fail("AXI ready while the AXI side is in reset");
        end
        if (bvalid || rvalid) begin
          fail("AXI response while the AXI side is in reset");
        end
      end
      if (memory_test_window) begin
        if (est_ready) begin
          fail("est_ready during memory test");
        end
        if (dec_valid && !carried_offer) begin
          fail("new decision offered during memory test");
        end
        if (dec_valid && dec_ready) begin
          carried_offer = 1'b0;
        end
      end
    end
    if (rst_n && core_released < 1000) begin
      core_released++;
    end
    if (axi_phase && s_axi_aresetn && axi_released < 1000) begin
      axi_released++;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit ok;
    longint effect;
    int n;
    axi.write(address, data, 4'hF, 0, 0, 0, response, ok, effect);
    if (!ok) begin
      fail($sformatf("write to 0x%03h did not complete", address));
      return;
    end
    if (response != expected) begin
      fail($sformatf("write to 0x%03h: response %0d, expected %0d", address, response, expected));
    end
    n = config_index(address);
    if (n >= 0) begin
      config_value[n] = data & config_mask(n);
      if (n >= 2) begin
        decide_config_changed(effect, 20);
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ok;
    longint accepted;
    axi.read(address, 0, 0, data, response, ok, accepted);
    if (!ok) begin
      fail($sformatf("read of 0x%03h did not complete", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("%s: read of 0x%03h: response %0d", what, address, response));
    end else if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic check_config(input string what);
    for (int n = 0; n < 6; n++) begin
      expect_read(AVG + 12'(4 * n), config_value[n], what);
    end
  endtask

  task automatic program_config(input int index);
    for (int n = 0; n < 6; n++) begin
      reg_write(AVG + 12'(4 * n), scoreboard.info[INFO_CONFIG + 8 * index + n], OKAY);
    end
    check_config("configuration");
  endtask

  task automatic set_defaults(input longint start, input int lag);
    for (int n = 0; n < 6; n++) begin
      config_value[n] = config_default(n);
    end
    decide_config_changed(start, lag);
  endtask

  // resets

  // wait for an edge that is (align 1) or is not (align 0) an axi_clk edge, then for an offset into the cycle
  task automatic reset_point(input int align, input int offset);
    do begin
      @(posedge clk);
    end while (axi_phase != align[0]);
    case (offset)
      0: #(0.1);
      1: #(period_ns / 2.0 + 0.1);
      default: #(period_ns - 0.1);
    endcase
  endtask

  task automatic release_point();
    @(posedge clk);
    #(0.1);
  endtask

  task automatic core_assert();
    rst_n = 1'b0;
    scoreboard.boundary(1'b1);
    bist_done_expected = 1'b0;
    memory_test_window = 1'b0;
    #(0.01);
    if (est_ready || dec_valid) begin
      fail("est_ready or dec_valid not cleared at once by rst_n");
    end
  endtask

  task automatic axi_assert(input int lag);
    s_axi_aresetn = 1'b0;
    axi.abandon();
    set_defaults(cycle, lag);
    #(0.01);
    if (awready || wready || arready || bvalid || rvalid) begin
      fail("AXI ready or response not cleared at once by s_axi_aresetn");
    end
  endtask

  task automatic wait_axi_edges(input int count);
    repeat (count) begin
      axi.axi_edge();
    end
  endtask

  // transfers in flight when a reset asserts; those that survive must complete correctly
  logic [31:0] phase_read_data;
  logic [1:0] phase_read_response;
  bit phase_read_ok;
  bit phase_read_started;
  bit phase_write_started;
  bit phase_read_done;
  logic [1:0] phase_write_response;
  bit phase_write_ok;
  bit phase_write_done;
  logic [31:0] phase_write_data;
  logic [11:0] phase_read_address;
  logic [31:0] phase_read_expected;

  int phase_count_low;
  int phase_count_high;

  task automatic start_transfers(input int phase, input bit core_status);
    longint accepted;
    longint effect;
    phase_read_done = 1'b1;
    phase_write_done = 1'b1;
    phase_read_address = 12'(AVG + 4 * random(6));
    phase_count_low = scoreboard.transfers;
    phase_count_high = scoreboard.transfers;
    if (core_status && random(2) == 0) begin
      phase_read_address = DEC_COUNT;
    end
    phase_read_expected = phase_read_address == DEC_COUNT ? 0 : config_value[config_index(phase_read_address)];
    phase_write_data = 32'h080 + random(32'h100);
    phase_read_started = phase == 2 || phase == 3 || phase == 5;
    phase_write_started = phase == 1 || phase == 4 || phase == 5;
    if (phase == 2 || phase == 3 || phase == 5) begin
      phase_read_done = 1'b0;
      fork
        begin
          axi.read(phase_read_address, 0, phase == 3 ? 0 : 12, phase_read_data, phase_read_response,
                   phase_read_ok, accepted);
          phase_read_done = 1'b1;
        end
      join_none
    end
    if (phase == 1 || phase == 4 || phase == 5) begin
      phase_write_done = 1'b0;
      fork
        begin
          axi.write(THR_DIV, phase_write_data, 4'hF, phase == 4 ? 6 : 0, 0, 12, phase_write_response,
                    phase_write_ok, effect);
          if (phase_write_ok) begin
            config_value[4] = phase_write_data & 32'hFFF;
            decide_config_changed(effect, 20);
          end
          phase_write_done = 1'b1;
        end
      join_none
    end
    case (phase)
      1, 5: wait_axi_edges(3);
      4: wait_axi_edges(2);
      default: ;
    endcase
  endtask

  task automatic finish_transfers(input bit dropped);
    longint limit;
    limit = cycle + 4000;
    while (!(phase_read_done && phase_write_done) && cycle < limit) begin
      @(posedge clk);
    end
    if (dropped) begin
      return;
    end
    if (!(phase_read_done && phase_write_done)) begin
      fail("transfer in flight across a core reset did not complete");
      return;
    end
  endtask

  task automatic check_transfers(input bit dropped);
    if (dropped) begin
      return;
    end
    // a decision count read across the reset holds the count before it or the cleared count
    if (phase_read_started && phase_read_address == DEC_COUNT && phase_read_ok && phase_read_response == OKAY
        && int'(phase_read_data) >= phase_count_low && int'(phase_read_data) <= phase_count_high) begin
      phase_read_expected = phase_read_data;
    end
    if (phase_read_started && (!phase_read_ok || phase_read_response != OKAY || phase_read_data !== phase_read_expected)) begin
      fail($sformatf("read of 0x%03h across a core reset gave 0x%08h (%0d), expected 0x%08h",
                     phase_read_address, phase_read_data, phase_read_response, phase_read_expected));
    end
    if (phase_write_started && (!phase_write_ok || phase_write_response != OKAY)) begin
      fail("write across a core reset did not complete with OKAY");
    end
  endtask

  // a random configuration that leaves folds unchanged: thresholds, hysteresis, a low noise floor
  task automatic scramble_config();
    reg_write(12'h00C, 32'd1 + random(scoreboard.info[6]), OKAY);
    reg_write(12'h010, 32'h200 + random(32'h200), OKAY);
    reg_write(12'h014, 32'h100 + random(32'h200), OKAY);
    reg_write(THR_DIV, 32'h040 + random(32'h100), OKAY);
    reg_write(HYST, random(32'h100), OKAY);
  endtask

  task automatic core_reset_event(input int param, input bit both);
    int length;
    int offset;
    int align;
    int phase;
    int release_order;
    bit keep_reads;
    logic [31:0] data;
    logic [1:0] response;
    length = param & 8'hFF;
    offset = (param >> 8) & 3;
    align = (param >> 10) & 1;
    phase = (param >> 11) & 7;
    release_order = (param >> 14) & 3;
    if (test == "reset_min") begin
      scramble_config();
    end

    start_transfers(phase, !both);
    reset_point(align, offset);
    phase_count_high = scoreboard.transfers;
    core_assert();
    est.event_offer = 1'b1;
    if (both) begin
      axi_assert(64);
    end

    // core status reads while the core is in reset
    keep_reads = length >= 24 && !both;
    if (keep_reads) begin
      finish_transfers(1'b0);
      repeat (4) @(posedge clk);
      expect_read(DEC_COUNT, 0, "core reset");
      expect_read(VOTE, 0, "core reset");
      expect_read(SET_COUNT, 0, "core reset");
      expect_read(AVG, config_value[0], "core reset");
    end

    if (both) begin
      case (release_order)
        1: begin
          wait_axi_edges(length);
          release_point();
          rst_n = 1'b1;
          s_axi_aresetn = 1'b1;
        end
        2: begin
          wait_axi_edges(length);
          release_point();
          s_axi_aresetn = 1'b1;
          release_point();
          rst_n = 1'b1;
        end
        default: begin
          repeat (length) @(posedge clk);
          release_point();
          rst_n = 1'b1;
          wait_axi_edges(length);
          release_point();
          s_axi_aresetn = 1'b1;
        end
      endcase
    end else begin
      repeat (length) @(posedge clk);
      release_point();
      rst_n = 1'b1;
    end

    // an access in the first cycle after the reset ends: the held beat, and a read. the held beat may
    // already have opened a set, so the hunting bit is not compared
    reg_read(STATUS, data, response);
    if (response != OKAY || (data & 32'hFFFFFFF7) != 0) begin
      fail($sformatf("STATUS 0x%08h (%0d) after core reset", data, response));
    end
    finish_transfers(both);
    check_transfers(both);
    check_config(both ? "after both resets" : "after core reset");
    if (bist_done) begin
      fail("bist_done after a core reset");
    end
  endtask

  task automatic axi_reset_event(input int param, input bit idle);
    int length;
    int offset;
    int align;
    int phase;
    length = param & 8'hFF;
    offset = (param >> 8) & 3;
    align = (param >> 10) & 1;
    phase = (param >> 11) & 7;
    if (test == "reset_min") begin
      scramble_config();
    end
    start_transfers(phase, 1'b0);
    reset_point(align, offset);
    axi_assert(2 * length + 24);
    wait_axi_edges(length);
    release_point();
    s_axi_aresetn = 1'b1;
    check_config(idle ? "after AXI reset" : "after AXI reset in traffic");
    expect_read(ID, ID_VALUE, "after AXI reset");
    finish_transfers(1'b1);
  endtask

  task automatic memory_test_event(input int param);
    bit hold;
    bit offer;
    longint start;
    longint limit;
    logic [31:0] data;
    logic [1:0] response;
    hold = param[0];
    offer = param[1];

    // a decision already offered must survive the start
    if (hold) begin
      monitor.hold = 1'b1;
      limit = cycle + 30000;
      do begin
        @(posedge clk);
      end while (!dec_valid && cycle < limit);
      if (!dec_valid) begin
        fail("no decision offered before the memory test");
      end
    end

    @(negedge clk);
    bist_start = 1'b1;
    start = cycle;
    bist_done_expected = 1'b0;
    repeat (8) @(posedge clk);
    if (bist_done) begin
      fail("bist_done not cleared by a new start");
    end
    carried_offer = dec_valid;
    memory_test_window = 1'b1;
    if (offer) begin
      est.event_offer = 1'b1;
    end
    reg_read(STATUS, data, response);
    if (response != OKAY || data[1:0] != 2'b01) begin
      fail($sformatf("STATUS 0x%08h during memory test, expected busy and not done", data));
    end
    @(negedge clk);
    bist_start = 1'b0;
    if (hold) begin
      repeat (300) @(posedge clk);
      monitor.hold = 1'b0;
    end

    limit = start + MEMORY_TEST_CYCLES;
    while (!bist_done && cycle < limit) begin
      @(posedge clk);
    end
    memory_test_window = 1'b0;
    if (!bist_done) begin
      fail($sformatf("bist_done not seen within %0d cycles", MEMORY_TEST_CYCLES));
      return;
    end
    $display("memory test: %0d cycles", cycle - start);
    if (bist_fail) begin
      fail("bist_fail on good memories");
    end
    scoreboard.boundary(1'b0);
    bist_done_expected = 1'b1;

    // counters are kept; later checkpoints count from here
    reg_read(SET_COUNT, set_base, response);
    reg_read(DROP_COUNT, drop_base, response);
    reg_read(STATUS, data, response);
    if ((data & 32'hFFFFFFF7) != 32'h2) begin
      fail($sformatf("STATUS 0x%08h after memory test, expected done with no decided subband", data));
    end
    expect_read(VOTE, 0, "after memory test");
  endtask

  // dec_ready held low while the beats after the event go on; a decision must be waiting at the end
  task automatic stall_event(input int length);
    monitor.hold = 1'b1;
    est.event_offer = 1'b1;
    repeat (length) @(posedge clk);
    if (!dec_valid) begin
      fail("no decision waiting at the end of a dec_ready stall");
    end
    @(negedge clk);
    monitor.hold = 1'b0;
  endtask

  // wait until every accepted set has had time to reach a decision, then compare
  task automatic quiesce();
    int saved;
    longint start;
    int pending;
    saved = monitor.mode;
    monitor.mode = 0;
    start = cycle;
    forever begin
      @(posedge clk);
      pending = 0;
      for (int s = 0; s < 64; s++) begin
        pending += int'(scoreboard.avail[s] > scoreboard.used[s]);
      end
      if (cycle - scoreboard.last_accept_cycle >= 2500 + 200 * pending
          && cycle - scoreboard.last_transfer_cycle >= 2000 && !dec_valid && !poll_busy) begin
        break;
      end
      if (cycle - start > 80000) begin
        fail("decisions still coming after 80000 cycles");
        break;
      end
    end
    void'(scoreboard.settle());
    check_registers();
    monitor.mode = saved;
  endtask

  task automatic check_registers();
    int word;
    logic [31:0] expected;
    logic [31:0] sets;
    logic [31:0] drops;
    int relative;
    word = INFO_CHECKPOINT + 4 * checkpoint;
    if (checkpoint >= int'(scoreboard.info[3])) begin
      fail("more quiet points than the expected results hold");
      return;
    end
    relative = int'(scoreboard.info[word + 3]);
    sets = scoreboard.info[word] + (relative != 0 ? set_base : 0);
    drops = scoreboard.info[word + 1] + (relative != 0 ? drop_base : 0);
    expected = 32'(scoreboard.link_of()) << 16 | 32'(scoreboard.decided_count()) << 8
               | scoreboard.info[word + 2] << 3 | 32'(bist_done_expected) << 1;
    expect_read(STATUS, expected, $sformatf("quiet point %0d", checkpoint));
    expected = 0;
    for (int level = 0; level < 4; level++) begin
      expected |= 32'(scoreboard.votes[level]) << (8 * level);
    end
    expect_read(VOTE, expected, $sformatf("quiet point %0d", checkpoint));
    expect_read(DEC_COUNT, 32'(scoreboard.transfers), $sformatf("quiet point %0d", checkpoint));
    expect_read(SET_COUNT, sets, $sformatf("quiet point %0d", checkpoint));
    expect_read(DROP_COUNT, drops, $sformatf("quiet point %0d", checkpoint));
    check_config($sformatf("quiet point %0d", checkpoint));
    if (bist_done !== bist_done_expected || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %0d bist_fail %0d, expected %0d 0", bist_done, bist_fail, bist_done_expected));
    end
    checkpoint++;
  endtask

  // decision count read in traffic lies between the counts before and after the read
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int low;
    forever begin
      repeat (200 + random(400)) @(posedge clk);
      if (poll_enable) begin
        poll_busy = 1'b1;
        low = scoreboard.transfers;
        reg_read(DEC_COUNT, data, response);
        if (poll_enable && (response != OKAY || int'(data) < low || int'(data) > scoreboard.transfers)) begin
          fail($sformatf("DEC_COUNT reads %0d while %0d to %0d decisions were taken", data, low,
                         scoreboard.transfers));
        end
        reg_read(STATUS, data, response);
        if (poll_enable && (response != OKAY || data[14:8] > 7'd64)) begin
          fail($sformatf("STATUS reads 0x%08h in traffic", data));
        end
        polls++;
        poll_busy = 1'b0;
      end
    end
  end

  task automatic polling(input bit enable);
    poll_enable = enable;
    while (!enable && poll_busy) begin
      @(posedge clk);
    end
  endtask

  // register map, strobes, channel order, reserved and unmapped addresses
  task automatic register_tests();
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint effect;
    longint accepted;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;

    // every configuration register with random data and every byte strobe
    for (int n = 0; n < 6; n++) begin
      address = AVG + 12'(4 * n);
      mask = config_mask(n);
      for (int trial = 0; trial < 4; trial++) begin
        value = random(0);
        reg_write(address, value, OKAY);
        expect_read(address, value & mask, "full write");
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] earlier;
        logic [31:0] bytes;
        earlier = config_value[n];
        value = random(0);
        bytes = 32'hFF << (8 * lane);
        axi.write(address, value, 4'(1 << lane), random(3), random(3), random(3), response, ok, effect);
        if (!ok || response != OKAY) begin
          fail($sformatf("strobed write to 0x%03h failed", address));
        end
        config_value[n] = ((earlier & ~bytes) | (value & bytes)) & mask;
        expect_read(address, config_value[n], $sformatf("write with strobe %0d", lane));
      end
      value = random(0);
      axi.write(address, value, 4'h0, 0, 0, 0, response, ok, effect);
      expect_read(address, config_value[n], "write without strobes");
    end

    // address before data, data before address, both at once, with late response ready
    for (int order = 0; order < 9; order++) begin
      int n;
      n = 2 + order % 4;
      address = AVG + 12'(4 * n);
      value = random(0);
      axi.write(address, value, 4'hF, order % 3 == 1 ? 1 + order / 3 : 0, order % 3 == 2 ? 1 + order / 3 : 0,
                order / 3, response, ok, effect);
      if (!ok || response != OKAY) begin
        fail($sformatf("write to 0x%03h in order %0d failed", address, order));
      end
      config_value[n] = value & config_mask(n);
      axi.read(address, random(3), random(4), data, response, ok, accepted);
      if (!ok || response != OKAY || data != config_value[n]) begin
        fail($sformatf("0x%03h reads 0x%08h after a write in order %0d", address, data, order));
      end
    end

    // read and write of one register in the same cycle: the read returns the old value
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] old_value;
      logic [31:0] read_data;
      logic [1:0] read_response;
      bit read_ok;
      longint write_edge;
      longint read_edge;
      int n;
      n = 1 + trial % 5;
      address = AVG + 12'(4 * n);
      old_value = config_value[n];
      value = random(0);
      fork
        axi.write(address, value, 4'hF, 0, trial >= 3 ? 1 : 0, 0, response, ok, write_edge);
        axi.read(address, trial >= 3 ? 1 : 0, 0, read_data, read_response, read_ok, read_edge);
      join
      config_value[n] = value & config_mask(n);
      if (!ok || !read_ok || read_response != OKAY) begin
        fail($sformatf("simultaneous access to 0x%03h failed", address));
      end else if (read_edge <= write_edge && read_data != old_value) begin
        fail($sformatf("read of 0x%03h accepted with the write gave 0x%08h, expected the old 0x%08h",
                       address, read_data, old_value));
      end else if (read_edge > write_edge && read_data != config_value[n]) begin
        fail($sformatf("read of 0x%03h after the write gave 0x%08h, expected 0x%08h",
                       address, read_data, config_value[n]));
      end
    end

    // read-only registers ignore writes
    reg_write(ID, 32'hFFFFFFFF, OKAY);
    expect_read(ID, ID_VALUE, "write to ID");
    reg_write(DEC_COUNT, 32'h1234, OKAY);
    expect_read(DEC_COUNT, 0, "write to DEC_COUNT");
    reg_write(VOTE, 32'h01010101, OKAY);
    expect_read(VOTE, 0, "write to VOTE");
    reg_write(STATUS, 32'hFFFFFFFF, OKAY);
    expect_read(STATUS, 32'h8, "write to STATUS");

    // reserved block: reads 0, writes ignored, OKAY
    for (int word = 0; word < 64; word++) begin
      address = 12'h100 + 12'(4 * word);
      reg_write(address, random(0), OKAY);
      expect_read(address, 0, "reserved block");
    end
    expect_read(12'h102, 0, "reserved block, unaligned");

    // unmapped addresses: SLVERR, read 0, writes ignored
    for (int trial = 0; trial < 40; trial++) begin
      case (trial % 4)
        0: address = 12'h030 + 12'(4 * random(52));
        1: address = 12'h200 + 12'(4 * random(384));
        2: address = 12'(4 * random(12)) + 12'(1 + random(3));
        default: address = 12'hFFC - 12'(4 * random(4));
      endcase
      reg_write(address, random(0), SLVERR);
      reg_read(address, data, response);
      if (response != SLVERR || data != 0) begin
        fail($sformatf("unmapped 0x%03h reads 0x%08h with response %0d", address, data, response));
      end
    end
    check_config("after the register map");
    expect_read(ID, ID_VALUE, "after the register map");
  endtask

  // the run

  task automatic handle_event(input int code, input int param);
    if (verbose) begin
      $display("cycle %0d: event %0d (0x%04h) before beat %0d, %0d beats taken", cycle, code, param, est.event_beat,
               scoreboard.beats_accepted);
    end
    case (code)
      EV_CORE_RESET: core_reset_event(param, 1'b0);
      EV_BOTH_RESET: core_reset_event(param, 1'b1);
      EV_AXI_RESET: begin
        est.event_offer = 1'b1;
        axi_reset_event(param, 1'b0);
      end
      EV_MEMORY_TEST: memory_test_event(param);
      EV_QUIESCE: quiesce();
      EV_CONFIG: begin
        quiesce();
        program_config(param);
      end
      EV_AXI_RESET_IDLE: begin
        quiesce();
        axi_reset_event(param, 1'b1);
      end
      EV_IDLE: repeat (param) @(posedge clk);
      EV_STALL: stall_event(param);
      default: fail($sformatf("unknown stimulus event %0d", code));
    endcase
  endtask

  task automatic finish_run();
    int total;
    total = errors + axi.errors + est.errors + monitor.errors + scoreboard.errors;
    $display("run %s seed %0d: %0d cycles, %0d beats, %0d decisions, %0d register polls, longest dec_ready stall %0d cycles",
             test, seed, cycle, scoreboard.beats_accepted, scoreboard.decisions, polls, monitor.longest_stall);
    if (scoreboard.repeats > 0) begin
      $display("decisions repeating an average already decided: %0d", scoreboard.repeats);
    end
    if (scoreboard.intervals > 0) begin
      $display("decision intervals per subband in steady state: %0d, mean %0d, longest %0d cycles",
               scoreboard.intervals, scoreboard.interval_sum / scoreboard.intervals, scoreboard.longest_interval);
    end
    if (scoreboard.tolerance > 0) begin
      $display("largest SINR deviation from the input power: %0d of %0d allowed", scoreboard.worst_deviation,
               scoreboard.tolerance);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    string stem;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    stem = {"tests/cases/bench_", test};
    scoreboard.load({stem, "_folds.hex"}, {stem, "_info.hex"});
    est.load({stem, "_stream.hex"}, int'(scoreboard.info[1]));
    if (scoreboard.errors != 0 || est.errors != 0) begin
      finish_run();
    end

    // estimator and decision policies
    case (test)
      // a set every 65 cycles keeps every subband updated between its reads at any lane count
      "workload": begin
        est.gap_mode = 3;
        est.set_gap = 40;
        monitor.mode = 0;
      end
      "backpressure": begin
        est.gap_mode = 2;
        monitor.mode = 2;
      end
      default: begin
        est.gap_mode = 1;
        monitor.mode = 1;
      end
    endcase

    // power-on reset, both domains
    #(1.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    // from a random start an asynchronous clear acts only at the first edge of its clock
    repeat (6) @(posedge clk);
    checks_armed = 1'b1;
    axi.checks_enabled = 1;
    repeat (6) @(posedge clk);
    release_point();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    set_defaults(cycle, 0);

    // reset values
    expect_read(ID, ID_VALUE, "reset value");
    expect_read(STATUS, 32'h8, "reset value");
    check_config("reset value");
    expect_read(DEC_COUNT, 0, "reset value");
    expect_read(SET_COUNT, 0, "reset value");
    expect_read(DROP_COUNT, 0, "reset value");
    expect_read(VOTE, 0, "reset value");
    if (bist_done !== 1'b0) begin
      fail("bist_done after reset");
    end

    if (test == "axi_regs") begin
      register_tests();
    end
    program_config(0);

    polling(test != "axi_regs");
    fork
      est.run();
    join_none
    while (!est.done) begin
      @(negedge clk);
      if (est.event_pending) begin
        polling(1'b0);
        handle_event(est.event_code, est.event_param);
        est.event_pending = 1'b0;
        polling(test != "axi_regs");
      end
    end
    scoreboard.steady_until = cycle;
    polling(1'b0);
    quiesce();

    if (test == "workload") begin
      if (scoreboard.intervals == 0) begin
        fail("no steady-state interval between decisions of one subband");
      end else begin
        // the mean interval is the time of one pass over all subbands; single intervals also carry
        // the jitter of where a subband falls in two successive passes
        $display("FIGURE resolve_cycles %0d", (scoreboard.interval_sum + scoreboard.intervals - 1) / scoreboard.intervals);
      end
    end
    if (test == "backpressure" && monitor.longest_stall < 2000) begin
      fail($sformatf("longest dec_ready stall only %0d cycles", monitor.longest_stall));
    end
    finish_run();
  end

endmodule
