`timescale 1ns/1ps

module msel_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        est_valid,
  input  logic        est_ready,
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic [5:0]  dec_subband,
  input  logic [1:0]  dec_mode,
  input  logic [1:0]  dec_link_mode,
  input  logic [11:0] dec_sinr
);

  localparam int MAX_FOLDS = 2048;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CONFIGS = 256;
  localparam int INFO_WORDS = 656;
  localparam int INFO_CONFIG = 16;
  localparam int INFO_IDEAL = 400;

  // a decision may have been made with any configuration in force this many cycles before it was offered
  localparam int DECIDE_WINDOW = 400;

  logic [127:0] fold_table [0:MAX_FOLDS-1];
  logic [31:0] info [0:INFO_WORDS-1];
  int folds;
  int fold_at_beat [MAX_BEATS];
  longint fold_cycle [MAX_FOLDS];
  int fold_list [64][$];

  int avail [64];
  int used [64];
  bit decided [64];
  int previous [64];
  int votes [4];
  int segment;
  int beats_accepted;
  int transfers;
  int decisions;
  int segment_transfers;
  longint last_accept_cycle;
  longint last_transfer_cycle;
  int errors;
  bit loaded;

  // last decision of each subband and the state it was made in
  bit has_last [64];
  int last_mode [64];
  int last_sinr [64];
  bit last_decided [64];
  int last_previous [64];
  longint last_offer [64];

  // throughput: decision times per subband
  longint steady_from;
  longint steady_until;
  longint decision_time [64];
  int decision_count [64];
  longint longest_interval;
  longint interval_sum;
  int intervals;
  bit first_pass [64];
  int first_pass_count;

  // configuration history: thresholds and hysteresis with the cycles they were in force
  int config_count;
  int thr_four [MAX_CONFIGS];
  int thr_two [MAX_CONFIGS];
  int thr_div [MAX_CONFIGS];
  int hyst [MAX_CONFIGS];
  longint config_start [MAX_CONFIGS];
  longint config_end [MAX_CONFIGS];

  // noise run tolerance
  int tolerance;
  int worst_deviation;

  int watch;
  int repeats;
  int repeated_fold [64];

  initial begin
    watch = -1;
    void'($value$plusargs("watch=%d", watch));
    repeats = 0;
    for (int s = 0; s < 64; s++) begin
      repeated_fold[s] = -1;
    end
  end

  // offer tracking
  bit offer_open;
  longint offer_cycle;
  int offer_avail;

  initial begin
    folds = 0;
    segment = 0;
    beats_accepted = 0;
    transfers = 0;
    decisions = 0;
    segment_transfers = 0;
    last_accept_cycle = 0;
    last_transfer_cycle = 0;
    errors = 0;
    loaded = 1'b0;
    config_count = 0;
    offer_open = 1'b0;
    offer_cycle = 0;
    offer_avail = 0;
    steady_from = -1;
    steady_until = -1;
    longest_interval = 0;
    interval_sum = 0;
    intervals = 0;
    first_pass_count = 0;
    tolerance = 0;
    worst_deviation = 0;
    for (int s = 0; s < 64; s++) begin
      avail[s] = 0;
      used[s] = 0;
      decided[s] = 1'b0;
      previous[s] = 0;
      has_last[s] = 1'b0;
      last_mode[s] = 0;
      last_sinr[s] = 0;
      last_decided[s] = 1'b0;
      last_previous[s] = 0;
      last_offer[s] = 0;
      decision_time[s] = 0;
      decision_count[s] = 0;
      first_pass[s] = 1'b0;
    end
    for (int v = 0; v < 4; v++) begin
      votes[v] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL: scoreboard: %s (cycle %0d)", message, cycle);
    end
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int fold_sinr(int f, int i);
    return signed12(fold_table[f][64 + 12 * i +: 12]);
  endfunction

  // decision rule of the specification
  function automatic int decide(int f, bit was_decided, int prior, int c);
    int margin;
    if (fold_table[f][32]) begin
      return 0;
    end
    margin = (was_decided && prior >= 3) ? hyst[c] : 0;
    if (fold_sinr(f, 3) >= thr_four[c] - margin) begin
      return 3;
    end
    margin = (was_decided && prior >= 2) ? hyst[c] : 0;
    if (fold_sinr(f, 1) >= thr_two[c] - margin) begin
      return 2;
    end
    margin = (was_decided && prior >= 1) ? hyst[c] : 0;
    if (fold_sinr(f, 1) >= thr_div[c] - margin) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int stream_of(int mode);
    return mode == 3 ? 3 : (mode == 0 ? 0 : 1);
  endfunction

  function automatic int link_of();
    int best;
    best = 0;
    for (int level = 1; level < 4; level++) begin
      if (votes[level] > votes[best]) begin
        best = level;
      end
    end
    return best;
  endfunction

  function automatic int decided_count();
    int count;
    count = 0;
    for (int s = 0; s < 64; s++) begin
      count += int'(decided[s]);
    end
    return count;
  endfunction

  function automatic void config_change(logic [31:0] four, logic [31:0] two, logic [31:0] div,
                                        logic [31:0] hysteresis, longint start, int lag);
    if (config_count > 0 && thr_four[config_count - 1] == signed12(four[11:0])
        && thr_two[config_count - 1] == signed12(two[11:0]) && thr_div[config_count - 1] == signed12(div[11:0])
        && hyst[config_count - 1] == int'(hysteresis[10:0])) begin
      return;
    end
    if (config_count == MAX_CONFIGS) begin
      fail("configuration history full");
      return;
    end
    if (config_count > 0) begin
      config_end[config_count - 1] = start + lag;
    end
    thr_four[config_count] = signed12(four[11:0]);
    thr_two[config_count] = signed12(two[11:0]);
    thr_div[config_count] = signed12(div[11:0]);
    hyst[config_count] = int'(hysteresis[10:0]);
    config_start[config_count] = start;
    config_end[config_count] = 64'h7fffffffffffffff;
    config_count++;
  endfunction

  function automatic bit config_in_window(int c, longint offered);
    return config_start[c] <= offered && config_end[c] >= offered - DECIDE_WINDOW;
  endfunction

  // the model's decision table of each fold, checked against the rule above
  function automatic void load(string fold_path, string info_path);
    int beats;
    int mismatches;
    for (int i = 0; i < INFO_WORDS; i++) begin
      info[i] = 'x;
    end
    for (int f = 0; f < MAX_FOLDS; f++) begin
      fold_table[f] = 'x;
    end
    $readmemh(info_path, info);
    $readmemh(fold_path, fold_table);
    if (info[0] !== 32'h4D534254) begin
      fail($sformatf("expected results %s missing or damaged", info_path));
      return;
    end
    beats = int'(info[1]);
    folds = int'(info[2]);
    tolerance = int'(info[5]);
    if (folds > MAX_FOLDS || beats > MAX_BEATS || (folds > 0 && $isunknown(fold_table[folds - 1]))) begin
      fail($sformatf("expected results %s do not hold %0d folds", fold_path, folds));
      return;
    end
    for (int b = 0; b < MAX_BEATS; b++) begin
      fold_at_beat[b] = -1;
    end

    mismatches = 0;
    for (int f = 0; f < folds; f++) begin
      int s;
      int c;
      int model_mode;
      s = int'(fold_table[f][21:16]);
      fold_at_beat[int'(fold_table[f][15:0])] = f;
      fold_list[s].push_back(f);
      c = int'(fold_table[f][39:36]);
      thr_four[0] = signed12(info[INFO_CONFIG + 8 * c + 2][11:0]);
      thr_two[0] = signed12(info[INFO_CONFIG + 8 * c + 3][11:0]);
      thr_div[0] = signed12(info[INFO_CONFIG + 8 * c + 4][11:0]);
      hyst[0] = int'(info[INFO_CONFIG + 8 * c + 5][10:0]);
      for (int situation = 0; situation < 5; situation++) begin
        model_mode = int'(fold_table[f][40 + 2 * situation +: 2]);
        if (decide(f, situation != 0, situation == 0 ? 0 : situation - 1, 0) != model_mode) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("the testbench's decision rule disagrees with the model in %0d cases", mismatches));
    end
    loaded = 1'b1;
  endfunction

  // a reset or memory test: the averages and decided flags restart
  function automatic void boundary(bit core);
    for (int s = 0; s < 64; s++) begin
      used[s] = avail[s];
      decided[s] = 1'b0;
      has_last[s] = 1'b0;
      repeated_fold[s] = -1;
    end
    for (int v = 0; v < 4; v++) begin
      votes[v] = 0;
    end
    if (core) begin
      transfers = 0;
    end
    segment_transfers = 0;
    segment++;
    offer_open = 1'b0;
  endfunction

  // every update accepted so far has reached a decision
  function automatic int settle();
    int missing;
    missing = 0;
    for (int s = 0; s < 64; s++) begin
      if (avail[s] > used[s]) begin
        int f;
        bit ok;
        f = fold_list[s][avail[s] - 1];
        ok = 1'b0;
        if (has_last[s] && last_offer[s] > fold_cycle[f]) begin
          for (int c = 0; c < config_count; c++) begin
            int mode;
            if (config_in_window(c, last_offer[s])) begin
              mode = decide(f, last_decided[s], last_previous[s], c);
              if (mode == last_mode[s] && fold_sinr(f, stream_of(mode)) == last_sinr[s]) begin
                ok = 1'b1;
              end
            end
          end
        end
        if (!ok) begin
          missing++;
          fail($sformatf("subband %0d: the average of its set at beat %0d never reached a decision",
                         s, int'(fold_table[f][15:0])));
        end
        used[s] = avail[s];
      end
    end
    return missing;
  endfunction

  function automatic void check_decision();
    int s;
    int found;
    int mode;
    int sinr;
    int limit;
    s = int'(dec_subband);
    mode = int'(dec_mode);
    sinr = signed12(dec_sinr);
    found = -1;
    limit = offer_open ? offer_avail : avail[s];

    for (int j = used[s]; j < limit && found < 0; j++) begin
      int f;
      f = fold_list[s][j];
      for (int c = 0; c < config_count && found < 0; c++) begin
        if (config_in_window(c, offer_cycle)) begin
          int expected;
          expected = decide(f, decided[s], previous[s], c);
          if (expected == mode && fold_sinr(f, stream_of(expected)) == sinr) begin
            found = j;
          end
        end
      end
    end

    if (s == watch) begin
      $display("watch: cycle %0d subband %0d mode %0d sinr %0d link %0d offered %0d, averages %0d..%0d of %0d, matched %0d",
               cycle, s, mode, sinr, dec_link_mode, offer_cycle, used[s], limit, avail[s], found);
    end
    // a load that already saw an update before its upd_valid pulse leaves the updated flag set, so the
    // same average may be decided once more; that repeat must follow the decision rule like any other
    if (found < 0 && used[s] >= limit && used[s] > 0 && repeated_fold[s] != used[s] - 1) begin
      int f;
      f = fold_list[s][used[s] - 1];
      for (int c = 0; c < config_count && found < 0; c++) begin
        if (config_in_window(c, offer_cycle)) begin
          int expected;
          expected = decide(f, decided[s], previous[s], c);
          if (expected == mode && fold_sinr(f, stream_of(expected)) == sinr) begin
            found = used[s] - 1;
            repeated_fold[s] = found;
            repeats++;
          end
        end
      end
    end

    if (found < 0) begin
      if (used[s] >= limit) begin
        fail($sformatf("subband %0d: decision (mode %0d, sinr %0d) without a new average (%0d sets, offered at %0d)",
                       s, mode, sinr, avail[s], offer_cycle));
      end else begin
        int f;
        int c;
        string note;
        f = fold_list[s][limit - 1];
        c = config_count - 1;
        note = fold_table[f][32] ? " (no signal)" : "";
        fail($sformatf("subband %0d: decision mode %0d sinr %0d matches none of %0d averages; latest gives mode %0d sinrs %0d %0d %0d %0d%s",
                       s, mode, sinr, limit - used[s], decide(f, decided[s], previous[s], c),
                       fold_sinr(f, 0), fold_sinr(f, 1), fold_sinr(f, 2), fold_sinr(f, 3), note));
      end
    end else begin
      used[s] = found + 1;
    end

    if (tolerance > 0 && info[INFO_IDEAL + 4 * s + stream_of(mode)][31]) begin
      int ideal;
      int deviation;
      ideal = signed12(info[INFO_IDEAL + 4 * s + stream_of(mode)][11:0]);
      deviation = sinr > ideal ? sinr - ideal : ideal - sinr;
      if (deviation > worst_deviation) begin
        worst_deviation = deviation;
      end
      if (deviation > tolerance) begin
        fail($sformatf("subband %0d: sinr %0d is %0d from the input power's %0d", s, sinr, deviation, ideal));
      end
    end

    last_decided[s] = decided[s];
    last_previous[s] = previous[s];
    last_mode[s] = mode;
    last_sinr[s] = sinr;
    last_offer[s] = offer_cycle;
    has_last[s] = 1'b1;

    if (decided[s]) begin
      votes[previous[s]]--;
    end
    votes[mode]++;
    decided[s] = 1'b1;
    previous[s] = mode;
    if (int'(dec_link_mode) != link_of()) begin
      fail($sformatf("subband %0d: link mode %0d, votes %0d %0d %0d %0d give %0d", s, dec_link_mode,
                     votes[0], votes[1], votes[2], votes[3], link_of()));
    end

    // intervals between decisions of one subband once every subband has had one
    if (!first_pass[s]) begin
      first_pass[s] = 1'b1;
      first_pass_count++;
      if (first_pass_count == 64 && steady_from < 0) begin
        steady_from = cycle;
      end
    end
    if (steady_from >= 0 && decision_time[s] >= steady_from && (steady_until < 0 || cycle <= steady_until)) begin
      intervals++;
      interval_sum += cycle - decision_time[s];
      if (cycle - decision_time[s] > longest_interval) begin
        longest_interval = cycle - decision_time[s];
      end
    end
    decision_time[s] = cycle;
    decision_count[s]++;

    transfers++;
    decisions++;
    segment_transfers++;
    last_transfer_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    if (loaded) begin
      if (est_valid && est_ready) begin
        int f;
        last_accept_cycle = cycle;
        f = beats_accepted < MAX_BEATS ? fold_at_beat[beats_accepted] : -1;
        if (f >= 0) begin
          int s;
          s = int'(fold_table[f][21:16]);
          if (int'(fold_table[f][31:24]) != (segment & 255)) begin
            fail($sformatf("set ending at beat %0d belongs to segment %0d, the testbench is in %0d",
                           beats_accepted, fold_table[f][31:24], segment));
          end
          fold_cycle[f] = cycle;
          avail[s]++;
          if (s == watch) begin
            $display("watch: cycle %0d set %0d of subband %0d, sinrs %0d %0d %0d %0d", cycle, avail[s], s,
                     fold_sinr(f, 0), fold_sinr(f, 1), fold_sinr(f, 2), fold_sinr(f, 3));
          end
        end
        beats_accepted++;
      end

      if (dec_valid && rst_n && !offer_open) begin
        offer_open = 1'b1;
        offer_cycle = cycle;
        offer_avail = avail[int'(dec_subband)];
      end
      if (dec_valid && dec_ready && rst_n) begin
        check_decision();
        offer_open = 1'b0;
      end
      if (!rst_n) begin
        offer_open = 1'b0;
      end
    end
  end

endmodule
