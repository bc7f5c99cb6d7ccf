`timescale 1ns/1ps

module msel_dec_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [5:0]  dec_subband,
  input  logic [1:0]  dec_mode,
  input  logic [1:0]  dec_link_mode,
  input  logic [11:0] dec_sinr
);

  // back-pressure modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;

  int errors;
  int mode;
  bit hold;
  int stall_left;
  longint longest_stall;
  longint stall_start;
  logic [31:0] random_state;

  initial begin
    int seed;
    errors = 0;
    mode = READY_ALWAYS;
    hold = 1'b0;
    stall_left = 0;
    longest_stall = 0;
    stall_start = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h7f4a7c15 ^ (seed * 32'h2c1b3c6d);
    dec_ready = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: dec: %s (cycle %0d)", message, cycle);
    end
  endfunction

  function automatic int unsigned random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range == 0 ? random_state : random_state % range;
  endfunction

  // ready policy
  always @(negedge clk) begin
    logic ready;
    case (mode)
      READY_RANDOM: ready = random(4) != 0;
      READY_LONG: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (random(3000) == 0) begin
          stall_left = 2000 + random(4000);
          ready = 1'b0;
        end else begin
          ready = random(3) != 0;
        end
      end
      default: ready = 1'b1;
    endcase
    if (mode != READY_LONG) begin
      stall_left = 0;
    end
    dec_ready = ready && !hold;
  end

  // an offered decision stays valid and unchanged until taken; only a core reset withdraws it
  bit waiting;
  bit reset_seen;
  logic [21:0] held;

  initial begin
    waiting = 1'b0;
    reset_seen = 1'b0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (waiting && !reset_seen && rst_n) begin
      if (!dec_valid) begin
        fail($sformatf("decision for subband %0d withdrawn before dec_ready", held[21:16]));
      end else if ({dec_subband, dec_mode, dec_link_mode, dec_sinr} != held) begin
        fail($sformatf("decision for subband %0d changed before dec_ready", held[21:16]));
      end
    end
    if (dec_valid && !dec_ready && !waiting) begin
      stall_start = cycle;
    end
    if (waiting && !(dec_valid && !dec_ready) && cycle - stall_start > longest_stall) begin
      longest_stall = cycle - stall_start;
    end
    waiting = dec_valid && !dec_ready && rst_n;
    reset_seen = 1'b0;
    held = {dec_subband, dec_mode, dec_link_mode, dec_sinr};
  end

endmodule
