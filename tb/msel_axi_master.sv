`timescale 1ns/1ps

module msel_axi_master (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        aresetn,
  input  longint      cycle,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT_EDGES = 4000;

  int errors;
  int epoch;
  int checks_enabled;
  logic [31:0] random_state;

  initial begin
    int seed;
    errors = 0;
    epoch = 0;
    checks_enabled = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ seed;
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: axi: %s (cycle %0d)", message, cycle);
    end
  endfunction

  function automatic int unsigned random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range == 0 ? random_state : random_state % range;
  endfunction

  // the posedge of clk that is also an axi_clk edge
  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (!axi_phase);
  endtask

  // drop every transfer in flight, as at an AXI reset
  task automatic abandon();
    epoch++;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  bit write_busy;
  bit read_busy;

  initial begin
    write_busy = 1'b0;
    read_busy = 1'b0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int aw_delay, input int w_delay, input int b_delay,
                       output logic [1:0] response, output bit ok, output longint effect_cycle);
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
    write_channel(address, data, strobe, aw_delay, w_delay, b_delay, response, ok, effect_cycle);
    write_busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, input int ar_delay, input int r_delay,
                      output logic [31:0] data, output logic [1:0] response, output bit ok,
                      output longint accept_cycle);
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    read_channel(address, ar_delay, r_delay, data, response, ok, accept_cycle);
    read_busy = 1'b0;
  endtask

  task automatic write_channel(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int aw_delay, input int w_delay, input int b_delay,
                       output logic [1:0] response, output bit ok, output longint effect_cycle);
    int own;
    bit aw_done;
    bit w_done;
    longint aw_cycle;
    longint w_cycle;
    int waited;

    own = epoch;
    ok = 1'b0;
    response = 2'b11;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_cycle = 0;
    w_cycle = 0;
    effect_cycle = 0;

    fork
      begin
        repeat (aw_delay) axi_edge();
        @(negedge clk);
        if (epoch == own) begin
          awaddr = address;
          awprot = 3'(random(8));
          awvalid = 1'b1;
          waited = 0;
          while (epoch == own && !aw_done && waited < TIMEOUT_EDGES) begin
            axi_edge();
            waited++;
            if (epoch == own && awready) begin
              aw_done = 1'b1;
              aw_cycle = cycle;
            end
          end
          @(negedge clk);
          if (epoch == own) begin
            awvalid = 1'b0;
          end
        end
      end
      begin
        int w_waited;
        repeat (w_delay) axi_edge();
        @(negedge clk);
        if (epoch == own) begin
          wdata = data;
          wstrb = strobe;
          wvalid = 1'b1;
          w_waited = 0;
          while (epoch == own && !w_done && w_waited < TIMEOUT_EDGES) begin
            axi_edge();
            w_waited++;
            if (epoch == own && wready) begin
              w_done = 1'b1;
              w_cycle = cycle;
            end
          end
          @(negedge clk);
          if (epoch == own) begin
            wvalid = 1'b0;
          end
        end
      end
    join

    if (epoch != own) begin
      return;
    end
    if (!aw_done || !w_done) begin
      fail($sformatf("write to 0x%03h not accepted (aw %0d, w %0d)", address, aw_done, w_done));
      return;
    end
    effect_cycle = aw_cycle > w_cycle ? aw_cycle : w_cycle;

    repeat (b_delay) axi_edge();
    @(negedge clk);
    if (epoch != own) begin
      return;
    end
    bready = 1'b1;
    waited = 0;
    while (epoch == own && !ok && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
      if (epoch == own && bvalid) begin
        response = bresp;
        ok = 1'b1;
      end
    end
    @(negedge clk);
    if (epoch == own) begin
      bready = 1'b0;
      if (!ok) begin
        fail($sformatf("no write response from 0x%03h", address));
      end
    end
  endtask

  task automatic read_channel(input logic [11:0] address, input int ar_delay, input int r_delay,
                              output logic [31:0] data, output logic [1:0] response, output bit ok,
                              output longint accept_cycle);
    int own;
    bit ar_done;
    int waited;

    own = epoch;
    ok = 1'b0;
    data = '0;
    response = 2'b11;
    ar_done = 1'b0;
    accept_cycle = 0;

    repeat (ar_delay) axi_edge();
    @(negedge clk);
    if (epoch != own) begin
      return;
    end
    araddr = address;
    arprot = 3'(random(8));
    arvalid = 1'b1;
    waited = 0;
    while (epoch == own && !ar_done && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
      if (epoch == own && arready) begin
        ar_done = 1'b1;
        accept_cycle = cycle;
      end
    end
    @(negedge clk);
    if (epoch != own) begin
      return;
    end
    arvalid = 1'b0;
    if (!ar_done) begin
      fail($sformatf("read of 0x%03h not accepted", address));
      return;
    end

    repeat (r_delay) axi_edge();
    @(negedge clk);
    if (epoch != own) begin
      return;
    end
    rready = 1'b1;
    waited = 0;
    while (epoch == own && !ok && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
      if (epoch == own && rvalid) begin
        data = rdata;
        response = rresp;
        ok = 1'b1;
      end
    end
    @(negedge clk);
    if (epoch == own) begin
      rready = 1'b0;
      if (!ok) begin
        fail($sformatf("no read data from 0x%03h", address));
      end
    end
  endtask

  // handshake rules, checked at every axi_clk edge
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit aw_wait;
  bit w_wait;
  bit ar_wait;
  bit b_wait;
  bit r_wait;
  logic [11:0] aw_held;
  logic [31:0] w_held;
  logic [3:0] strobe_held;
  logic [11:0] ar_held;
  logic [1:0] b_held;
  logic [33:0] r_held;

  initial begin
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
    b_wait = 1'b0;
    r_wait = 1'b0;
  end

  always @(negedge aresetn) begin
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
    b_wait = 1'b0;
    r_wait = 1'b0;
  end

  always @(posedge clk) begin
    if (axi_phase && aresetn && checks_enabled != 0) begin
      if (aw_wait && !(awvalid && awaddr == aw_held)) begin
        fail("write address withdrawn or changed before awready");
      end
      if (w_wait && !(wvalid && wdata == w_held && wstrb == strobe_held)) begin
        fail("write data withdrawn or changed before wready");
      end
      if (ar_wait && !(arvalid && araddr == ar_held)) begin
        fail("read address withdrawn or changed before arready");
      end
      if (b_wait && !(bvalid && bresp == b_held)) begin
        fail("write response withdrawn or changed before bready");
      end
      if (r_wait && !(rvalid && {rresp, rdata} == r_held)) begin
        fail("read data withdrawn or changed before rready");
      end

      if (bvalid && !(b_count < aw_count && b_count < w_count)) begin
        fail("write response without a complete write");
      end
      if (rvalid && !(r_count < ar_count)) begin
        fail("read data without a read");
      end
      if (awready && b_count < aw_count) begin
        fail("awready while a write is outstanding");
      end
      if (wready && b_count < w_count) begin
        fail("wready while a write is outstanding");
      end
      if (arready && r_count < ar_count) begin
        fail("arready while a read is outstanding");
      end

      aw_count += int'(awvalid && awready);
      w_count += int'(wvalid && wready);
      b_count += int'(bvalid && bready);
      ar_count += int'(arvalid && arready);
      r_count += int'(rvalid && rready);
      aw_wait = awvalid && !awready;
      w_wait = wvalid && !wready;
      ar_wait = arvalid && !arready;
      b_wait = bvalid && !bready;
      r_wait = rvalid && !rready;
      aw_held = awaddr;
      w_held = wdata;
      strobe_held = wstrb;
      ar_held = araddr;
      b_held = bresp;
      r_held = {rresp, rdata};
    end
  end

endmodule
