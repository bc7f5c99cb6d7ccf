`timescale 1ns / 1ps

// pair word of bank b at subband s, read straight from the macro models
`define PAIR(b) {cov.banks[b].bank.upper.macro.i_SRAM_1P_behavioral_bm_bist.memory[s], cov.banks[b].bank.lower.macro.i_SRAM_1P_behavioral_bm_bist.memory[s]}

module tb_cov;

  localparam int LINES = 65536;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mtest = 1'b0;
  logic mtest_end = 1'b0;

  always #3.6 clk = ~clk;

  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [95:0]  est_data = '0;
  logic [5:0]   est_subband = '0;
  logic         est_pilot = 1'b0;
  logic [1:0]   est_row = '0;
  logic [3:0]   cfg_k_gram = 4'd4;
  logic [3:0]   cfg_k_res = 4'd6;
  logic         ld_req = 1'b0;
  logic [5:0]   ld_subband = '0;

  logic         set_valid;
  logic         set_ready;
  logic [5:0]   set_subband;
  logic [383:0] set_h;
  logic [95:0]  set_r;
  logic         st_hunting;
  logic         ev_set_drop;
  logic         ev_beat_drop;
  logic         ld_ready;
  logic         ld_valid;
  logic [3:0]   ld_index;
  logic [23:0]  ld_value;
  logic [25:0]  ld_trace;
  logic         upd_valid;
  logic [5:0]   upd_subband;
  logic [11:0]  bist_fail_cov;

  msel_ingest ingest (
    .clk          (clk),
    .rst_n        (rst_n),
    .srst_n       (rst_n),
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

  msel_cov cov (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .bist_sp       (13'd0),
    .bist_fail_cov (bist_fail_cov)
  );

  logic [127:0] script [LINES];
  string        case_file;
  int           errors = 0;
  int           checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // event counters
  int updates = 0;
  int set_drops = 0;
  int beat_drops = 0;
  int update_line = 0;

  function automatic int next_update(input int from);
    int i;
    i = from;
    while (i < LINES && script[i][127:124] != 4'h8 && script[i][127:124] != 4'hf) begin
      i++;
    end
    return i;
  endfunction

  // contents after each update, for loads at random times
  localparam int VERSIONS = 4096;
  logic [25:0] version_value [VERSIONS][17];
  int          version_subband [VERSIONS];

  always @(posedge clk) begin
    if (rst_n && upd_valid) begin
      update_line = next_update(update_line);
      if (script[update_line][127:124] != 4'h8) begin
        fail($sformatf("unexpected update of subband %0d", upd_subband));
      end else if (upd_subband != script[update_line][5:0]) begin
        fail($sformatf("update %0d: subband %0d, expected %0d", updates, upd_subband, script[update_line][5:0]));
      end
      if (script[update_line][8] && updates < VERSIONS) begin
        version_subband[updates] = int'(script[update_line][5:0]);
        for (int v = 0; v < 17; v++) begin
          version_value[updates][v] = script[update_line + 1 + v][25:0];
        end
      end
      update_line++;
      updates++;
    end
    if (rst_n && ev_set_drop) begin
      set_drops++;
    end
    if (rst_n && ev_beat_drop) begin
      beat_drops++;
    end
  end

  // the estimator port must be closed in reset and from the second cycle of memory test
  logic mtest_seen = 1'b0;

  always @(posedge clk) begin
    if ((!rst_n || (mtest && mtest_seen)) && est_ready) begin
      fail("est_ready high in reset or memory test");
    end
    mtest_seen <= mtest;
  end

  // Loads at random times while sets are folded. The answer must be one whole update of the
  // subband, the latest at the time the request was taken or a later one.
  logic random_loads = 1'b0;
  logic random_busy = 1'b0;
  int   random_count = 0;
  int   version_floor = 0;

  function automatic int latest_version(input int s, input int limit);
    int found;
    found = -1;
    for (int i = version_floor; i < limit && i < VERSIONS; i++) begin
      if (version_subband[i] == s) begin
        found = i;
      end
    end
    return found;
  endfunction

  initial begin
    int s;
    int oldest;
    int beat;
    int waited;
    logic [25:0] answer [17];
    logic match;
    forever begin
      @(negedge clk);
      if (random_loads && rst_n && !mtest && updates > version_floor && updates < VERSIONS && $urandom_range(15) == 0) begin
        random_busy = 1'b1;
        s = version_subband[$urandom_range(updates - 1, version_floor)];
        ld_subband = 6'(s);
        ld_req = 1'b1;
        while (!ld_ready) begin
          @(negedge clk);
        end
        oldest = latest_version(s, updates);
        @(negedge clk);
        ld_req = 1'b0;
        beat = 0;
        waited = 0;
        while (beat < 16 && waited < 100) begin
          if (ld_valid) begin
            answer[beat] = {2'd0, ld_value};
            answer[16] = ld_trace;
            beat++;
          end
          waited++;
          @(negedge clk);
        end
        match = 1'b0;
        for (int i = oldest; i < updates && i < VERSIONS; i++) begin
          if (version_subband[i] == s) begin
            logic same;
            same = answer[16] == version_value[i][16];
            for (int v = 0; v < 16; v++) begin
              same = same && answer[v][23:0] == version_value[i][v][23:0];
            end
            match = match || same;
          end
        end
        checks++;
        random_count++;
        if (beat != 16 || !match) begin
          fail($sformatf("random load of subband %0d matches no update since update %0d", s, oldest));
        end
        random_busy = 1'b0;
      end
    end
  end

  task automatic quiet();
    random_loads = 1'b0;
    while (random_busy) begin
      @(negedge clk);
    end
  endtask

  // load interface: 16 beats in index order after a request
  task automatic load(input int line);
    int s;
    int beat;
    int waited;
    s = int'(script[line][5:0]);
    ld_subband = 6'(s);
    ld_req = 1'b1;
    while (!ld_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ld_req = 1'b0;
    beat = 0;
    waited = 0;
    while (beat < 16) begin
      if (ld_valid) begin
        checks++;
        if (ld_index != 4'(beat)) begin
          fail($sformatf("load %0d: index %0d, expected %0d", s, ld_index, beat));
        end
        if (ld_value != script[line + 1 + beat][23:0]) begin
          fail($sformatf("load %0d line %0d: v%0d = %06h, expected %06h", s, line, beat, ld_value, script[line + 1 + beat][23:0]));
        end
        if (ld_trace != script[line][37:12]) begin
          fail($sformatf("load %0d: trace %0d, expected %0d", s, ld_trace, script[line][37:12]));
        end
        beat++;
      end else if (beat > 0) begin
        fail($sformatf("load %0d: gap after beat %0d", s, beat));
        beat = 16;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("load %0d: no answer", s));
        beat = 16;
      end
      @(negedge clk);
    end
  endtask

  // 32 stored averages of one subband, straight from the macros
  task automatic store(input int line);
    int s;
    logic [127:0] pair [6];
    logic [23:0] value;
    s = int'(script[line][5:0]);
    pair[0] = `PAIR(0);
    pair[1] = `PAIR(1);
    pair[2] = `PAIR(2);
    pair[3] = `PAIR(3);
    pair[4] = `PAIR(4);
    pair[5] = `PAIR(5);
    for (int c = 0; c < 2; c++) begin
      for (int v = 0; v < 16; v++) begin
        if (v == 15) begin
          value = {pair[3 * c + 2][127:120], pair[3 * c + 1][127:120], pair[3 * c][127:120]};
        end else begin
          value = pair[3 * c + v / 5][24 * (v % 5) +: 24];
        end
        checks++;
        if (value != script[line + 1 + 16 * c + v][23:0]) begin
          fail($sformatf("store %0d %s v%0d = %06h, expected %06h", s, c == 0 ? "gram" : "residual", v, value, script[line + 1 + 16 * c + v][23:0]));
        end
      end
    end
  endtask

  task automatic power(input int line);
    int s;
    logic [127:0] pair;
    logic signed [23:0] value;
    s = int'(script[line][5:0]);
    pair = `PAIR(3);
    for (int v = 0; v < 4; v++) begin
      value = pair[24 * v +: 24];
      checks++;
      if (value < $signed({1'b0, script[line][35:12]}) || value > $signed({1'b0, script[line][59:36]})) begin
        fail($sformatf("subband %0d residual v%0d = %0d outside [%0d, %0d]", s, v, value, script[line][35:12], script[line][59:36]));
      end else begin
        $display("subband %0d residual v%0d = %0d", s, v, value);
      end
    end
  endtask

  task automatic wait_folded(input int count);
    int waited;
    waited = 0;
    while (updates != count && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (updates != count) begin
      $fatal(1, "timeout: %0d sets folded, expected %0d", updates, count);
    end
    repeat (40) @(negedge clk);
  endtask

  initial begin
    int line;
    int op;
    logic [127:0] command;
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case=FILE");
    end
    for (int i = 0; i < LINES; i++) begin
      script[i] = '0;
    end
    $readmemh(case_file, script);
    if (script[0][127:124] == 4'h0) begin
      $fatal(1, "empty or missing script %s", case_file);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    line = 0;
    op = 0;
    while (op != 15) begin
      if (line >= LINES) begin
        $fatal(1, "script without end");
      end
      command = script[line];
      op = int'(command[127:124]);
      case (op)
        1: begin
          est_valid = 1'b0;
          repeat (int'(command[111:105])) @(negedge clk);
          est_valid = 1'b1;
          est_data = command[95:0];
          est_subband = command[101:96];
          est_pilot = command[102];
          est_row = command[104:103];
          while (!est_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          est_valid = 1'b0;
        end
        2: begin
          cfg_k_gram = command[3:0];
          cfg_k_res = command[11:8];
        end
        3: begin
          wait_folded(int'(command[15:0]));
          checks++;
          if (set_drops != int'(command[31:16]) || beat_drops != int'(command[47:32])) begin
            fail($sformatf("line %0d: dropped sets %0d beats %0d, expected %0d and %0d", line, set_drops, beat_drops, command[31:16], command[47:32]));
          end
        end
        4: begin
          quiet();
          load(line);
          line += 16;
        end
        6: begin
          quiet();
          repeat (10) @(negedge clk);
          mtest = 1'b1;
          repeat (int'(command[15:0])) @(negedge clk);
          mtest = 1'b0;
          mtest_end = 1'b1;
          @(negedge clk);
          mtest_end = 1'b0;
          if (command[16]) begin
            if (updates == int'(command[47:32])) begin
              fail("memory test in traffic dropped no set");
            end
            updates = int'(command[47:32]);
            update_line = line + 1;
            version_floor = updates;
          end
        end
        7: begin
          quiet();
          repeat (10) @(negedge clk);
          rst_n = 1'b0;
          repeat (int'(command[15:0])) @(negedge clk);
          rst_n = 1'b1;
          set_drops = 0;
          beat_drops = 0;
          if (command[16]) begin
            if (updates == int'(command[47:32])) begin
              fail("core reset in traffic dropped no set");
            end
            updates = int'(command[47:32]);
            update_line = line + 1;
            version_floor = updates;
          end
        end
        8: begin
          if (command[8]) begin
            random_loads = 1'b1;
            line += 17;
          end
        end
        9: begin
          store(line);
          line += 32;
        end
        10: begin
          power(line);
        end
        15: begin
        end
        default: begin
          $fatal(1, "bad command at line %0d", line);
        end
      endcase
      line++;
    end

    quiet();
    if (updates == 0 || checks == 0) begin
      fail("nothing was checked");
    end
    if (errors != 0) begin
      $fatal(1, "%s: %0d errors, %0d updates, %0d checks", case_file, errors, updates, checks);
    end
    $display("PASS %s: %0d updates, %0d checks, %0d loads at random times", case_file, updates, checks, random_count);
    $finish;
  end

endmodule
