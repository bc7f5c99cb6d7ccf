`timescale 1ns / 1ps

module msel_eig_tb;

  parameter int LANES = 2;

  localparam int CASE_WORDS = 20;
  localparam int ROUNDS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.6364 clk = ~clk;

  logic        ld_req;
  logic [5:0]  ld_subband;
  logic        ld_ready;
  logic        ld_valid;
  logic [3:0]  ld_index;
  logic [23:0] ld_value;
  logic [25:0] ld_trace;
  logic        upd_valid;
  logic [5:0]  upd_subband;
  logic        eg_valid;
  logic        eg_ready;
  logic [5:0]  eg_subband;
  logic        eg_nosignal;
  logic [3:0]  eg_exp;
  logic [63:0] eg_lam;
  logic [25:0] eg_trace;
  logic [1:0]  bist_fail_ws;

  msel_eig #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mtest        (1'b0),
    .mtest_end    (1'b0),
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
    .bist_tp      (27'd0),
    .bist_fail_ws (bist_fail_ws)
  );

  // one Gram matrix per subband: 16 values, trace, {nosignal, e}, expected eigenvalues
  logic [31:0] cases [65 * CASE_WORDS];
  string       case_file;

  initial begin
    if (!$value$plusargs("engine_cases=%s", case_file)) begin
      case_file = "tests/cases/lane_engine_cases.hex";
    end
    for (int i = 0; i < 65 * CASE_WORDS; i++) begin
      cases[i] = 32'hffffffff;
    end
    $readmemh(case_file, cases);
    if (cases[63 * CASE_WORDS + 17] == 32'hffffffff) begin
      $fatal(1, "fewer than 64 subbands in %s", case_file);
    end
  end

  // covariance side: answers a taken request with 16 beats after a short delay
  logic       pending;
  logic [5:0] pending_subband;
  int         delay;
  int         beat;

  assign ld_ready = !pending && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      delay <= 0;
      beat <= 0;
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= 1'b0;
      if (ld_req && ld_ready) begin
        pending <= 1'b1;
        pending_subband <= ld_subband;
        delay <= 4;
        beat <= 0;
      end else if (pending && (delay != 0)) begin
        delay <= delay - 1;
      end else if (pending) begin
        ld_valid <= 1'b1;
        ld_index <= 4'(beat);
        ld_value <= cases[pending_subband * CASE_WORDS + beat][23:0];
        ld_trace <= cases[pending_subband * CASE_WORDS + 16][25:0];
        beat <= beat + 1;
        if (beat == 15) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // decision side stalls from a fixed pattern
  logic [15:0] stall_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_pattern <= 16'h5a3c;
    end else begin
      stall_pattern <= {stall_pattern[14:0], stall_pattern[15] ^ stall_pattern[13] ^ stall_pattern[12] ^ stall_pattern[10]};
    end
  end

  assign eg_ready = stall_pattern[2:0] != 3'd0;

  int          outputs;
  int          failures;
  int          round_outputs [64];
  longint      cycle;
  longint      round_start;
  longint      round_cycles;
  logic [31:0] flags;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && eg_valid && eg_ready) begin
      flags = cases[eg_subband * CASE_WORDS + 17];
      if (eg_nosignal !== flags[4]) begin
        $display("FAIL subband %0d no-signal %0d expected %0d", eg_subband, eg_nosignal, flags[4]);
        failures++;
      end else if (!flags[4] && ((eg_exp !== flags[3:0]) || (eg_lam !== {cases[eg_subband * CASE_WORDS + 19], cases[eg_subband * CASE_WORDS + 18]}))) begin
        $display("FAIL subband %0d exp %0d lam %h expected exp %0d lam %h", eg_subband, eg_exp, eg_lam, flags[3:0], {cases[eg_subband * CASE_WORDS + 19], cases[eg_subband * CASE_WORDS + 18]});
        failures++;
      end
      if (eg_trace !== cases[eg_subband * CASE_WORDS + 16][25:0]) begin
        $display("FAIL subband %0d trace %0d", eg_subband, eg_trace);
        failures++;
      end
      round_outputs[eg_subband]++;
      outputs++;
    end
  end

  initial begin
    outputs = 0;
    failures = 0;
    cycle = 0;
    upd_valid = 1'b0;
    upd_subband = 6'd0;
    for (int s = 0; s < 64; s++) begin
      round_outputs[s] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    for (int round = 1; round <= ROUNDS; round++) begin
      // updates arrive in a scrambled order
      for (int n = 0; n < 64; n++) begin
        @(negedge clk);
        upd_valid = 1'b1;
        upd_subband = 6'((n * 37 + round) % 64);
        @(negedge clk);
        upd_valid = 1'b0;
      end
      round_start = cycle;
      fork
        begin
          wait (outputs == 64 * round);
        end
        begin
          repeat (40000) @(posedge clk);
          $display("FAIL time-out in round %0d after %0d outputs", round, outputs);
          failures++;
        end
      join_any
      disable fork;
      round_cycles = cycle - round_start;
    end
    for (int s = 0; s < 64; s++) begin
      if (round_outputs[s] != ROUNDS) begin
        $display("FAIL subband %0d left the engine %0d times", s, round_outputs[s]);
        failures++;
      end
    end
    repeat (50) @(posedge clk);
    if (eg_valid) begin
      $display("FAIL output left after the last round");
      failures++;
    end
    $display("engine: %0d lanes, %0d subbands in %0d cycles in the last round", LANES, 64, round_cycles);
    $display("%0d passed, %0d failed", (failures == 0) ? 1 : 0, (failures == 0) ? 0 : 1);
    if (failures != 0) begin
      $fatal(1, "engine test failed");
    end
    $finish;
  end

endmodule
