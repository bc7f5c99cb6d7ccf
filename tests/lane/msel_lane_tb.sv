`timescale 1ns / 1ps

module msel_lane_tb;

  localparam int MAX_CASES = 256;
  localparam int CASE_WORDS = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mtest = 1'b0;

  always #3.6364 clk = ~clk;

  logic        load_free;
  logic        load_start;
  logic        load_pull;
  logic [2:0]  load_pair;
  logic [63:0] load_data;
  logic        res_valid;
  logic        res_ready;
  logic [5:0]  res_subband;
  logic [3:0]  res_exp;
  logic [63:0] res_lam;
  logic [25:0] res_trace;
  logic        ws_a_men;
  logic        ws_a_wen;
  logic        ws_a_ren;
  logic [7:0]  ws_a_addr;
  logic [31:0] ws_a_din;
  logic [31:0] ws_a_dout;
  logic        ws_b_men;
  logic        ws_b_wen;
  logic        ws_b_ren;
  logic [7:0]  ws_b_addr;
  logic [31:0] ws_b_din;
  logic [31:0] ws_b_dout;
  logic        bist_fail;

  msel_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mtest       (mtest),
    .load_free   (load_free),
    .load_start  (load_start),
    .load_pull   (load_pull),
    .load_pair   (load_pair),
    .load_data   (load_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_subband (res_subband),
    .res_exp     (res_exp),
    .res_lam     (res_lam),
    .res_trace   (res_trace),
    .ws_a_men    (ws_a_men),
    .ws_a_wen    (ws_a_wen),
    .ws_a_ren    (ws_a_ren),
    .ws_a_addr   (ws_a_addr),
    .ws_a_din    (ws_a_din),
    .ws_a_dout   (ws_a_dout),
    .ws_b_men    (ws_b_men),
    .ws_b_wen    (ws_b_wen),
    .ws_b_ren    (ws_b_ren),
    .ws_b_addr   (ws_b_addr),
    .ws_b_din    (ws_b_din),
    .ws_b_dout   (ws_b_dout)
  );

  msel_sram_tp256x32 store (
    .clk       (clk),
    .mtest     (mtest),
    .a_men     (ws_a_men),
    .a_wen     (ws_a_wen),
    .a_ren     (ws_a_ren),
    .a_addr    (ws_a_addr),
    .a_din     (ws_a_din),
    .a_dout    (ws_a_dout),
    .b_men     (ws_b_men),
    .b_wen     (ws_b_wen),
    .b_ren     (ws_b_ren),
    .b_addr    (ws_b_addr),
    .b_din     (ws_b_din),
    .b_dout    (ws_b_dout),
    .bist_tp   (27'd0),
    .bist_fail (bist_fail)
  );

  // cases: 12 load words and the expected eigenvalue pairs
  logic [31:0] cases [MAX_CASES * CASE_WORDS];
  int          case_count;
  string       case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/lane_cases.hex";
    end
    for (int i = 0; i < MAX_CASES * CASE_WORDS; i++) begin
      cases[i] = 32'hffffffff;
    end
    $readmemh(case_file, cases);
    case_count = 0;
    while ((case_count < MAX_CASES) && (cases[case_count * CASE_WORDS + 11] != 32'hffffffff)) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases in %s", case_file);
    end
  end

  // loader: starts the next case whenever the lane has a free region
  int          next_case;
  int          loading_case;
  logic        load_busy;
  int          load_limit;
  bit          flush_phase;

  initial begin
    load_limit = MAX_CASES;
    flush_phase = 1'b0;
  end

  assign load_start = load_free && !load_busy && (next_case < case_count) && (next_case < load_limit) && rst_n;
  assign load_data = {cases[loading_case * CASE_WORDS + 2 * load_pair + 1], cases[loading_case * CASE_WORDS + 2 * load_pair]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_case <= 0;
      loading_case <= 0;
      load_busy <= 1'b0;
    end else begin
      if (load_start) begin
        loading_case <= next_case;
        next_case <= next_case + 1;
        load_busy <= 1'b1;
      end
      if (load_pull && (load_pair == 3'd5)) begin
        load_busy <= 1'b0;
      end
    end
  end

  // result stalls from a fixed pattern
  logic [15:0] stall_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_pattern <= 16'hace1;
    end else begin
      stall_pattern <= {stall_pattern[14:0], stall_pattern[15] ^ stall_pattern[13] ^ stall_pattern[12] ^ stall_pattern[10]};
    end
  end

  assign res_ready = stall_pattern[3:0] != 4'd0;

  // checks
  int          results;
  int          failures;
  bit          seen [MAX_CASES];
  longint      cycle;
  longint      first_result_cycle;
  longint      last_result_cycle;
  logic [63:0] expected;
  int          index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready && !flush_phase) begin
      index = int'(res_trace);
      if ((index >= case_count) || seen[index]) begin
        $display("FAIL result with unexpected tag %0d", index);
        failures++;
      end else begin
        seen[index] = 1'b1;
        expected = {cases[index * CASE_WORDS + 13], cases[index * CASE_WORDS + 12]};
        if ((res_lam !== expected) || (res_exp !== cases[index * CASE_WORDS + 11][3:0]) || (res_subband !== cases[index * CASE_WORDS + 11][9:4])) begin
          $display("FAIL case %0d lam %h expected %h exp %0d subband %0d", index, res_lam, expected, res_exp, res_subband);
          failures++;
        end
      end
      if (results == 0) begin
        first_result_cycle = cycle;
      end
      last_result_cycle = cycle;
      results++;
    end
  end

  // one-cycle flushes around the drain of a lone result

  task automatic lone_case(input int flush_at, output longint result_at, output bit late);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    result_at = -1;
    late = 1'b0;
    for (int n = 0; n < 1000; n++) begin
      if (n == flush_at) begin
        mtest = 1'b1;
      end else begin
        mtest = 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      if (res_valid && result_at < 0) begin
        result_at = n;
        late = flush_at >= 0 && n > flush_at;
      end
    end
    mtest = 1'b0;
  endtask

  task automatic flush_trials();
    longint reference;
    longint result_at;
    bit late;
    flush_phase = 1'b1;
    load_limit = 1;
    lone_case(-1, reference, late);
    if (reference < 0) begin
      $display("FAIL flush: no result from a lone case");
      failures++;
      return;
    end
    // a flush must discard the result at any point of the drain
    for (longint at = reference - 24; at <= reference; at++) begin
      lone_case(int'(at), result_at, late);
      if (late) begin
        $display("FAIL flush at cycle %0d: result at cycle %0d, %0d cycles after the flush", at, result_at, result_at - at);
        failures++;
      end
    end
    $display("flush: lone result at cycle %0d, one-cycle flushes at cycles %0d to %0d", reference, reference - 24, reference);
  endtask

  initial begin
    results = 0;
    failures = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (results == case_count);
      end
      begin
        repeat (400 * case_count + 2000) @(posedge clk);
        $display("FAIL time-out after %0d of %0d results", results, case_count);
        failures++;
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    flush_trials();
    $display("lane: %0d cases, %0d cycles from first to last result, %0d cycles per subband", case_count, last_result_cycle - first_result_cycle, (last_result_cycle - first_result_cycle) / (case_count - 1));
    $display("%0d passed, %0d failed", case_count - failures, failures);
    if (failures != 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

endmodule
