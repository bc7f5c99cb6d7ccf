`timescale 1ns/1ps

module msel_est_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        est_valid,
  input  logic        est_ready,
  output logic [95:0] est_data,
  output logic [5:0]  est_subband,
  output logic        est_pilot,
  output logic [1:0]  est_row
);

  localparam int MAX_BEATS = 8192;

  // gap modes
  localparam int GAP_NONE = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_LONG = 2;
  localparam int GAP_SET = 3;

  logic [127:0] stream [0:MAX_BEATS-1];
  int beats;
  int next;
  int accepted;
  int errors;
  int gap_mode;
  int set_gap;
  bit running;
  bit done;

  // an event beat stops the driver until the testbench clears event_pending;
  // event_offer lets it offer the beat while the event is still going on
  bit event_pending;
  bit event_offer;
  int event_code;
  int event_param;
  int event_beat;
  logic [31:0] random_state;

  initial begin
    int seed;
    beats = 0;
    next = 0;
    accepted = 0;
    errors = 0;
    gap_mode = GAP_NONE;
    set_gap = 0;
    running = 1'b0;
    done = 1'b0;
    event_pending = 1'b0;
    event_offer = 1'b0;
    event_code = 0;
    event_param = 0;
    event_beat = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (seed * 32'h01000193);
    est_valid = 1'b0;
    est_data = '0;
    est_subband = '0;
    est_pilot = 1'b0;
    est_row = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: est: %s (cycle %0d)", message, cycle);
    end
  endfunction

  function automatic int unsigned random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range == 0 ? random_state : random_state % range;
  endfunction

  function automatic void load(string path, int count);
    for (int i = 0; i < MAX_BEATS; i++) begin
      stream[i] = 'x;
    end
    $readmemh(path, stream);
    beats = count;
    if (count <= 0 || count > MAX_BEATS || $isunknown(stream[count - 1])) begin
      fail($sformatf("stimulus %s does not hold %0d beats", path, count));
      beats = 0;
    end
  endfunction

  function automatic int gap(logic [127:0] word);
    case (gap_mode)
      GAP_SET: return word[104:102] == 3'd0 ? set_gap : 0;
      GAP_SHORT: return random(4) == 0 ? 1 + random(4) : 0;
      GAP_LONG: begin
        if (random(200) == 0) begin
          return 200 + random(1800);
        end
        return random(3) == 0 ? 1 + random(8) : 0;
      end
      default: return 0;
    endcase
  endfunction

  task automatic run();
    logic [127:0] word;
    int idle;

    running = 1'b1;
    @(negedge clk);
    for (next = 0; next < beats; next++) begin
      word = stream[next];

      // event before this beat
      if (word[111:108] != 4'd0) begin
        est_valid = 1'b0;
        while (event_pending) begin
          @(negedge clk);
        end
        event_code = int'(word[111:108]);
        event_param = int'(word[127:112]);
        event_beat = next;
        event_offer = 1'b0;
        event_pending = 1'b1;
        while (event_pending && !event_offer) begin
          @(negedge clk);
        end
      end

      idle = gap(word);
      if (idle > 0) begin
        est_valid = 1'b0;
        repeat (idle) @(negedge clk);
      end

      est_data = word[95:0];
      est_subband = word[101:96];
      est_pilot = word[102];
      est_row = word[104:103];
      est_valid = 1'b1;

      do begin
        @(posedge clk);
      end while (!est_ready);
      accepted++;
      @(negedge clk);
    end
    est_valid = 1'b0;
    while (event_pending) begin
      @(negedge clk);
    end
    done = 1'b1;
    running = 1'b0;
  endtask

  // a beat stays offered and unchanged until it is taken
  bit waiting;
  logic [104:0] held;

  initial begin
    waiting = 1'b0;
  end

  always @(posedge clk) begin
    if (waiting && !(est_valid && {est_row, est_pilot, est_subband, est_data} == held)) begin
      fail("beat withdrawn or changed before est_ready");
    end
    waiting = est_valid && !est_ready;
    held = {est_row, est_pilot, est_subband, est_data};
  end

endmodule
