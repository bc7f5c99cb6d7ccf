module msel_lane #(
  parameter logic [3:0] SLOT_MASK = 4'b1111
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mtest,

  output logic        load_free,
  input  logic        load_start,
  output logic        load_pull,
  output logic [2:0]  load_pair,
  input  logic [63:0] load_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_subband,
  output logic [3:0]  res_exp,
  output logic [63:0] res_lam,
  output logic [25:0] res_trace,

  output logic        ws_a_men,
  output logic        ws_a_wen,
  output logic        ws_a_ren,
  output logic [7:0]  ws_a_addr,
  output logic [31:0] ws_a_din,
  input  logic [31:0] ws_a_dout,
  output logic        ws_b_men,
  output logic        ws_b_wen,
  output logic        ws_b_ren,
  output logic [7:0]  ws_b_addr,
  output logic [31:0] ws_b_din,
  input  logic [31:0] ws_b_dout
);

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] RUNNING = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  localparam logic [15:0] ATAN [16] = '{
    16'd51472, 16'd30386, 16'd16055, 16'd8150, 16'd4091, 16'd2047, 16'd1024, 16'd512,
    16'd256, 16'd128, 16'd64, 16'd32, 16'd16, 16'd8, 16'd4, 16'd2
  };

  // issue window counter
  logic [4:0] tick;
  logic [2:0] phase;
  logic [1:0] window;
  logic [1:0] window_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 5'd0;
    end else begin
      tick <= tick + 5'd1;
    end
  end

  assign phase = tick[2:0];
  assign window = tick[4:3];
  assign window_next = window + 2'd1;

  // rotation tags by age in windows
  typedef struct packed {
    logic       valid;
    logic       region;
    logic [1:0] slot;
    logic [2:0] pair;
  } tag_t;

  tag_t issue_tag;
  tag_t age0;
  tag_t age1;
  tag_t age2;
  tag_t age3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age0 <= '0;
      age1 <= '0;
      age2 <= '0;
      age3 <= '0;
    end else if (mtest) begin
      age0 <= '0;
      age1 <= '0;
      age2 <= '0;
      age3 <= '0;
    end else if (phase == 3'd7) begin
      age0 <= issue_tag;
      age1 <= age0;
      age2 <= age1;
      age3 <= age2;
    end
  end

  // per-slot state, two regions per slot
  logic [2:0] state [4][2];
  logic       run_region [4];
  logic [4:0] rotation [4];
  logic [2:0] pair_count [4];

  // issue decision for the slot of the next window
  logic       slot_enabled;
  logic       current_region;
  logic       current_running;
  logic       current_finished;
  logic       start_region;
  logic       start_ok;

  assign slot_enabled = SLOT_MASK[window_next];
  assign current_region = run_region[window_next];
  assign current_running = state[window_next][current_region] == RUNNING;
  assign current_finished = current_running && (rotation[window_next] == 5'd24);
  assign start_region = (state[window_next][~current_region] == READY) ? ~current_region : current_region;
  assign start_ok = slot_enabled && (state[window_next][start_region] == READY) && (!current_running || current_finished);

  always_comb begin
    issue_tag = '0;
    if (slot_enabled && current_running && !current_finished) begin
      issue_tag.valid = 1'b1;
      issue_tag.region = current_region;
      issue_tag.slot = window_next;
      issue_tag.pair = pair_count[window_next];
    end else if (start_ok) begin
      issue_tag.valid = 1'b1;
      issue_tag.region = start_region;
      issue_tag.slot = window_next;
      issue_tag.pair = 3'd0;
    end
  end

  // load and drain bookkeeping
  logic       loading;
  logic [1:0] load_slot;
  logic       load_region;
  logic [2:0] load_pointer;
  logic       draining;
  logic [1:0] drain_slot;
  logic       drain_region;
  logic [1:0] drain_pointer;
  logic       transfer_window;
  logic       load_go;
  logic       drain_go;
  logic       drain_begin;
  logic       drain_found;
  logic [1:0] drain_pick_slot;
  logic       drain_pick_region;
  logic       drain_issue;
  logic       drain_issue_last;
  logic [1:0] drain_issue_pointer;
  logic       drain_wait;
  logic       drain_wait_last;
  logic [1:0] drain_wait_pointer;
  logic       drain_capture;
  logic       drain_capture_last;
  logic [1:0] drain_capture_pointer;

  assign transfer_window = SLOT_MASK[window] && (phase == 3'd0);
  assign load_go = transfer_window && loading;
  assign drain_begin = transfer_window && !loading && !draining && drain_found && !res_valid && !drain_wait_last && !drain_capture_last;
  assign drain_go = transfer_window && !loading && (draining || drain_begin);

  always_comb begin
    drain_found = 1'b0;
    drain_pick_slot = 2'd0;
    drain_pick_region = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      for (int r = 1; r >= 0; r--) begin
        if (state[s][r] == DONE) begin
          drain_found = 1'b1;
          drain_pick_slot = 2'(s);
          drain_pick_region = 1'(r);
        end
      end
    end
  end

  // load target: a free region, preferably in a slot with nothing running or waiting
  logic       free_found;
  logic [1:0] free_slot;
  logic       free_region;
  logic       free_idle_found;

  always_comb begin
    free_found = 1'b0;
    free_idle_found = 1'b0;
    free_slot = 2'd0;
    free_region = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      for (int r = 1; r >= 0; r--) begin
        if (SLOT_MASK[s] && (state[s][r] == EMPTY)) begin
          if ((state[s][1 - r] == EMPTY) || (state[s][1 - r] == DONE)) begin
            free_idle_found = 1'b1;
            free_found = 1'b1;
            free_slot = 2'(s);
            free_region = 1'(r);
          end else if (!free_idle_found) begin
            free_found = 1'b1;
            free_slot = 2'(s);
            free_region = 1'(r);
          end
        end
      end
    end
  end

  assign load_free = free_found && !loading && !mtest;
  assign load_pull = load_go;
  assign load_pair = load_pointer;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_slot <= 2'd0;
      load_region <= 1'b0;
      load_pointer <= 3'd0;
      draining <= 1'b0;
      drain_slot <= 2'd0;
      drain_region <= 1'b0;
      drain_pointer <= 2'd0;
      for (int s = 0; s < 4; s++) begin
        run_region[s] <= 1'b0;
        rotation[s] <= 5'd0;
        pair_count[s] <= 3'd0;
        state[s][0] <= EMPTY;
        state[s][1] <= EMPTY;
      end
    end else if (mtest) begin
      loading <= 1'b0;
      draining <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        rotation[s] <= 5'd0;
        state[s][0] <= EMPTY;
        state[s][1] <= EMPTY;
      end
    end else begin
      // issue
      if (phase == 3'd7) begin
        if (current_finished) begin
          state[window_next][current_region] <= DONE;
        end
        if (slot_enabled && current_running && !current_finished) begin
          rotation[window_next] <= rotation[window_next] + 5'd1;
          pair_count[window_next] <= (pair_count[window_next] == 3'd5) ? 3'd0 : pair_count[window_next] + 3'd1;
        end else if (start_ok) begin
          state[window_next][start_region] <= RUNNING;
          run_region[window_next] <= start_region;
          rotation[window_next] <= 5'd1;
          pair_count[window_next] <= 3'd1;
        end
      end

      // load
      if (load_start && load_free) begin
        loading <= 1'b1;
        load_slot <= free_slot;
        load_region <= free_region;
        load_pointer <= 3'd0;
        state[free_slot][free_region] <= LOADING;
      end else if (load_go) begin
        load_pointer <= load_pointer + 3'd1;
        if (load_pointer == 3'd5) begin
          loading <= 1'b0;
          state[load_slot][load_region] <= READY;
        end
      end

      // drain
      if (drain_begin) begin
        draining <= 1'b1;
        drain_slot <= drain_pick_slot;
        drain_region <= drain_pick_region;
        drain_pointer <= 2'd1;
      end else if (drain_go) begin
        drain_pointer <= drain_pointer + 2'd1;
        if (drain_pointer == 2'd2) begin
          draining <= 1'b0;
          state[drain_slot][drain_region] <= EMPTY;
        end
      end
    end
  end

  // drain read data comes back two cycles after the transfer phase
  logic [1:0] drain_access_pointer;
  logic [1:0] drain_access_slot;
  logic       drain_access_region;

  assign drain_access_pointer = drain_begin ? 2'd0 : drain_pointer;
  assign drain_access_slot = drain_begin ? drain_pick_slot : drain_slot;
  assign drain_access_region = drain_begin ? drain_pick_region : drain_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_issue <= 1'b0;
      drain_issue_last <= 1'b0;
      drain_issue_pointer <= 2'd0;
      drain_wait <= 1'b0;
      drain_wait_last <= 1'b0;
      drain_wait_pointer <= 2'd0;
      drain_capture <= 1'b0;
      drain_capture_last <= 1'b0;
      drain_capture_pointer <= 2'd0;
    end else begin
      drain_issue <= drain_go && !mtest;
      drain_issue_last <= drain_go && (drain_access_pointer == 2'd2);
      drain_issue_pointer <= drain_access_pointer;
      drain_wait <= drain_issue && !mtest;
      drain_wait_last <= drain_issue && drain_issue_last;
      drain_wait_pointer <= drain_issue_pointer;
      drain_capture <= drain_wait && !mtest;
      drain_capture_last <= drain_wait && drain_wait_last;
      drain_capture_pointer <= drain_wait_pointer;
    end
  end

  // result register
  logic [15:0] lam_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (mtest) begin
      res_valid <= 1'b0;
    end else if (drain_capture && drain_capture_last) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_capture) begin
      case (drain_capture_pointer)
        2'd0: begin
          lam_word[0] <= ws_a_dout[15:0];
          lam_word[1] <= ws_b_dout[15:0];
        end
        2'd1: begin
          lam_word[2] <= ws_a_dout[15:0];
          lam_word[3] <= ws_b_dout[15:0];
        end
        default: begin
          res_trace <= ws_a_dout[25:0];
          res_exp <= ws_b_dout[3:0];
          res_subband <= ws_b_dout[9:4];
        end
      endcase
    end
  end

  assign res_lam = {lam_word[3], lam_word[2], lam_word[1], lam_word[0]};

  // word places of each pair: a_pq, a_pp, a_qq, a_k1p, a_k1q, a_k2p, a_k2q
  function automatic logic [3:0] word_pq(input logic [2:0] pair);
    case (pair)
      3'd0: word_pq = 4'd4;
      3'd1: word_pq = 4'd5;
      3'd2: word_pq = 4'd6;
      3'd3: word_pq = 4'd7;
      3'd4: word_pq = 4'd8;
      default: word_pq = 4'd9;
    endcase
  endfunction

  function automatic logic [3:0] word_pp(input logic [2:0] pair);
    case (pair)
      3'd0: word_pp = 4'd0;
      3'd1: word_pp = 4'd0;
      3'd2: word_pp = 4'd0;
      3'd3: word_pp = 4'd1;
      3'd4: word_pp = 4'd1;
      default: word_pp = 4'd2;
    endcase
  endfunction

  function automatic logic [3:0] word_qq(input logic [2:0] pair);
    case (pair)
      3'd0: word_qq = 4'd1;
      3'd1: word_qq = 4'd2;
      3'd2: word_qq = 4'd3;
      3'd3: word_qq = 4'd2;
      3'd4: word_qq = 4'd3;
      default: word_qq = 4'd3;
    endcase
  endfunction

  function automatic logic [3:0] word_k1p(input logic [2:0] pair);
    case (pair)
      3'd0: word_k1p = 4'd5;
      3'd1: word_k1p = 4'd4;
      3'd2: word_k1p = 4'd4;
      3'd3: word_k1p = 4'd4;
      3'd4: word_k1p = 4'd4;
      default: word_k1p = 4'd5;
    endcase
  endfunction

  function automatic logic [3:0] word_k1q(input logic [2:0] pair);
    case (pair)
      3'd0: word_k1q = 4'd7;
      3'd1: word_k1q = 4'd7;
      3'd2: word_k1q = 4'd8;
      3'd3: word_k1q = 4'd5;
      3'd4: word_k1q = 4'd6;
      default: word_k1q = 4'd6;
    endcase
  endfunction

  function automatic logic [3:0] word_k2p(input logic [2:0] pair);
    case (pair)
      3'd0: word_k2p = 4'd6;
      3'd1: word_k2p = 4'd6;
      3'd2: word_k2p = 4'd5;
      3'd3: word_k2p = 4'd8;
      3'd4: word_k2p = 4'd7;
      default: word_k2p = 4'd7;
    endcase
  endfunction

  function automatic logic [3:0] word_k2q(input logic [2:0] pair);
    case (pair)
      3'd0: word_k2q = 4'd8;
      3'd1: word_k2q = 4'd9;
      3'd2: word_k2q = 4'd9;
      3'd3: word_k2q = 4'd9;
      3'd4: word_k2q = 4'd9;
      default: word_k2q = 4'd8;
    endcase
  endfunction

  // the element below the diagonal is stored conjugated at the transposed place
  function automatic logic conj_k1p(input logic [2:0] pair);
    conj_k1p = pair <= 3'd2;
  endfunction

  function automatic logic conj_k1q(input logic [2:0] pair);
    conj_k1q = pair == 3'd0;
  endfunction

  function automatic logic conj_k2p(input logic [2:0] pair);
    conj_k2p = pair <= 3'd4;
  endfunction

  function automatic logic conj_k2q(input logic [2:0] pair);
    conj_k2q = (pair <= 3'd1) || (pair == 3'd3);
  endfunction

  function automatic logic [7:0] place(input logic region, input logic [1:0] slot, input logic [3:0] word);
    place = {1'b0, region, slot, word};
  endfunction

  // conjugate on write; -(-32768) saturates
  function automatic logic [15:0] negate_word(input logic [15:0] value);
    negate_word = (value == 16'h8000) ? 16'h7fff : (16'd0 - value);
  endfunction

  // word operand of a read, conjugated when needed, widened to 17 bits
  function automatic logic [16:0] widen(input logic [15:0] value);
    widen = {value[15], value};
  endfunction

  function automatic logic [16:0] widen_imag(input logic [15:0] value, input logic conj);
    widen_imag = conj ? (17'd0 - {value[15], value}) : {value[15], value};
  endfunction

  function automatic logic [15:0] saturate_word(input logic [20:2] value);
    if ((value[20:17] == 4'b0000) || (value[20:17] == 4'b1111)) begin
      saturate_word = value[17:2];
    end else if (value[20]) begin
      saturate_word = 16'h8000;
    end else begin
      saturate_word = 16'h7fff;
    end
  endfunction

  // tags seen by the next cycle
  tag_t view0;
  tag_t view1;
  tag_t view2;
  tag_t view3;

  assign view0 = (phase == 3'd7) ? issue_tag : age0;
  assign view1 = (phase == 3'd7) ? age0 : age1;
  assign view2 = (phase == 3'd7) ? age1 : age2;
  assign view3 = (phase == 3'd7) ? age2 : age3;

  // datapath

  // pass 1, cycles 2..9
  logic [2:0]  pass1_step;
  logic [16:0] pq_re;
  logic [16:0] pq_im;
  logic        pass1_pre_pos;
  logic        pass1_pre_neg;
  logic        pass1_up0;
  logic [19:0] pass1_x_in;
  logic [19:0] pass1_y_in;
  logic        pass1_first_up;
  logic        pass1_second_up;
  logic [19:0] pass1_x;

  assign pass1_step = phase - 3'd2;
  assign pq_re = widen(ws_a_dout[15:0]);
  assign pq_im = widen(ws_a_dout[31:16]);
  assign pass1_pre_pos = pq_re[16] && !pq_im[16];
  assign pass1_pre_neg = pq_re[16] && pq_im[16];
  assign pass1_up0 = pq_im[16];

  msel_lane_prestep pass1_prestep (
    .re      (pq_re),
    .im      (pq_im),
    .pre_pos (pass1_pre_pos),
    .pre_neg (pass1_pre_neg),
    .up      (pass1_up0),
    .x       (pass1_x_in),
    .y       (pass1_y_in)
  );

  msel_lane_xy #(
    .VECTOR (1'b1)
  ) pass1 (
    .clk             (clk),
    .step            (pass1_step),
    .load            (pass1_step == 3'd0),
    .load_skip_first (1'b1),
    .x_in            (pass1_x_in),
    .y_in            (pass1_y_in),
    .first_up        (1'b0),
    .second_up       (1'b0),
    .first_up_used   (pass1_first_up),
    .second_up_used  (pass1_second_up),
    .x               (pass1_x),
    .y               ()
  );

  // direction record of pass 1, four cycles to the replay
  logic [3:0] record_line [3];
  logic [3:0] record_entry;

  assign record_entry = (pass1_step == 3'd0) ? {pass1_pre_pos, pass1_pre_neg, pass1_up0, pass1_second_up} : {2'b00, pass1_first_up, pass1_second_up};

  always_ff @(posedge clk) begin
    record_line[0] <= record_entry;
    record_line[1] <= record_line[0];
    record_line[2] <= record_line[1];
  end

  logic [3:0] record_k1;
  logic [3:0] record_k2;

  always_ff @(posedge clk) begin
    record_k1 <= record_line[2];
    record_k2 <= record_line[2];
  end

  // diagonal words: a_pp back in cycle 4, a_qq in cycle 5
  logic [15:0] diag_p_word;
  logic [16:0] diag_qp;
  logic [16:0] diag_pq;
  logic [17:0] diag_sum_next;
  logic [19:0] pass2_x2;
  logic        pass2_sign;
  logic [17:0] diag_sum;
  logic [17:0] diag_sum_hold;
  logic        diag_sign_hold;

  assign diag_qp = widen(ws_b_dout[15:0]) - widen(diag_p_word);
  assign diag_pq = widen(diag_p_word) - widen(ws_b_dout[15:0]);
  assign diag_sum_next = {widen(ws_b_dout[15:0]) + widen(diag_p_word), 1'b0};

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      diag_p_word <= ws_b_dout[15:0];
    end
    if (phase == 3'd5) begin
      pass2_sign <= !diag_qp[16];
      pass2_x2 <= diag_qp[16] ? {2'b00, diag_pq, 1'b0} : {2'b00, diag_qp, 1'b0};
      diag_sum <= diag_sum_next;
      diag_sum_hold <= diag_sum;
      diag_sign_hold <= pass2_sign;
    end
  end

  // replay of pass 1 on a_k1q and a_k2q, cycles 6..13
  logic [2:0]  replay_step;
  logic [16:0] k1q_re;
  logic [16:0] k1q_im;
  logic [16:0] k2q_re;
  logic [16:0] k2q_im;
  logic [19:0] replay1_x_in;
  logic [19:0] replay1_y_in;
  logic [19:0] replay2_x_in;
  logic [19:0] replay2_y_in;
  logic [19:0] replay1_x;
  logic [19:0] replay1_y;
  logic [19:0] replay2_x;
  logic [19:0] replay2_y;

  assign replay_step = phase - 3'd6;
  assign k1q_re = widen(ws_a_dout[15:0]);
  assign k1q_im = widen_imag(ws_a_dout[31:16], conj_k1q(age0.pair));
  assign k2q_re = widen(ws_b_dout[15:0]);
  assign k2q_im = widen_imag(ws_b_dout[31:16], conj_k2q(age0.pair));

  msel_lane_prestep replay1_prestep (
    .re      (k1q_re),
    .im      (k1q_im),
    .pre_pos (record_k1[3]),
    .pre_neg (record_k1[2]),
    .up      (record_k1[1]),
    .x       (replay1_x_in),
    .y       (replay1_y_in)
  );

  msel_lane_prestep replay2_prestep (
    .re      (k2q_re),
    .im      (k2q_im),
    .pre_pos (record_k2[3]),
    .pre_neg (record_k2[2]),
    .up      (record_k2[1]),
    .x       (replay2_x_in),
    .y       (replay2_y_in)
  );

  msel_lane_xy #(
    .VECTOR (1'b0)
  ) replay1 (
    .clk             (clk),
    .step            (replay_step),
    .load            (replay_step == 3'd0),
    .load_skip_first (1'b1),
    .x_in            (replay1_x_in),
    .y_in            (replay1_y_in),
    .first_up        (record_k1[1]),
    .second_up       (record_k1[0]),
    .first_up_used   (),
    .second_up_used  (),
    .x               (replay1_x),
    .y               (replay1_y)
  );

  msel_lane_xy #(
    .VECTOR (1'b0)
  ) replay2 (
    .clk             (clk),
    .step            (replay_step),
    .load            (replay_step == 3'd0),
    .load_skip_first (1'b1),
    .x_in            (replay2_x_in),
    .y_in            (replay2_y_in),
    .first_up        (record_k2[1]),
    .second_up       (record_k2[0]),
    .first_up_used   (),
    .second_up_used  (),
    .x               (replay2_x),
    .y               (replay2_y)
  );

  // kinv of M1 in cycle 10 and of M2 in cycle 19
  logic [19:0] pass2_x;
  logic [20:0] magnitude_high_sum;
  logic [20:0] magnitude_high_carry;
  logic        magnitude_low_carry;

  msel_lane_kinv magnitude_kinv (
    .clk        (clk),
    .value      ((phase == 3'd2) ? pass1_x : pass2_x),
    .word_round (1'b0),
    .high_sum   (magnitude_high_sum),
    .high_carry (magnitude_high_carry),
    .low_carry  (magnitude_low_carry)
  );

  // pass 2, cycles 11..18; micro-rotation 0 has y = b >= 0 and is folded into the kinv sum
  logic [2:0]  pass2_step;
  logic [19:0] pass2_x_in;
  logic [19:0] pass2_y_in;
  logic        pass2_second_up;
  logic        pass2_first_up;

  assign pass2_step = phase - 3'd3;
  assign pass2_x_in = magnitude_high_sum[19:0] + magnitude_high_carry[19:0] + {19'd0, magnitude_low_carry} + pass2_x2;
  assign pass2_y_in = magnitude_high_sum[19:0] + magnitude_high_carry[19:0] + {19'd0, magnitude_low_carry} - pass2_x2;

  msel_lane_xy #(
    .VECTOR (1'b1)
  ) pass2 (
    .clk             (clk),
    .step            (pass2_step),
    .load            (pass2_step == 3'd0),
    .load_skip_first (1'b1),
    .x_in            (pass2_x_in),
    .y_in            (pass2_y_in),
    .first_up        (1'b0),
    .second_up       (1'b0),
    .first_up_used   (pass2_first_up),
    .second_up_used  (pass2_second_up),
    .x               (pass2_x),
    .y               ()
  );

  // pass 2 angle, kept as s*z2 (+1 for s = -1) so that theta is a plain shift
  logic        pass2_s;
  logic [18:0] pass2_z;
  logic [18:0] pass2_z_source;
  logic [18:0] pass2_z_first;
  logic [18:0] pass2_z_next;
  logic        pass2_s_source;
  logic [18:0] atan_first;
  logic [18:0] atan_second;

  assign atan_first = {3'd0, ATAN[{pass2_step, 1'b0}]};
  assign atan_second = {3'd0, ATAN[{pass2_step, 1'b1}]};
  assign pass2_s_source = (pass2_step == 3'd0) ? pass2_sign : pass2_s;
  assign pass2_z_source = pass2_z;
  assign pass2_z_first = (pass2_step == 3'd0) ? (pass2_sign ? 19'sd51472 : -19'sd51471) : ((pass2_first_up == pass2_s_source) ? pass2_z_source - atan_first : pass2_z_source + atan_first);
  assign pass2_z_next = (pass2_second_up == pass2_s_source) ? pass2_z_first - atan_second : pass2_z_first + atan_second;

  always_ff @(posedge clk) begin
    pass2_s <= pass2_s_source;
    pass2_z <= pass2_z_next;
  end

  // new diagonals in cycle 20, written in cycle 21
  logic [20:0] half_difference;
  logic [20:0] diag_plus;
  logic [20:0] diag_minus;
  logic [15:0] diag_p_new;
  logic [15:0] diag_q_new;

  assign half_difference = magnitude_high_sum + magnitude_high_carry + {20'd0, magnitude_low_carry};
  assign diag_plus = {{3{diag_sum_hold[17]}}, diag_sum_hold} + 21'd2 + half_difference;
  assign diag_minus = {{3{diag_sum_hold[17]}}, diag_sum_hold} + 21'd2 - half_difference;
  assign diag_p_new = diag_sign_hold ? saturate_word(diag_minus[20:2]) : saturate_word(diag_plus[20:2]);
  assign diag_q_new = diag_sign_hold ? saturate_word(diag_plus[20:2]) : saturate_word(diag_minus[20:2]);

  // rotation angle, cycles 19..26, one cycle ahead of the element rotations
  logic [2:0]  angle_step;
  logic [18:0] angle_z;
  logic [18:0] angle_source;
  logic        angle_first_up;
  logic [18:0] angle_first;
  logic        angle_second_up;
  logic [18:0] angle_next;
  logic [18:0] angle_atan_first;
  logic [18:0] angle_atan_second;

  assign angle_step = phase - 3'd3;
  assign angle_atan_first = {3'd0, ATAN[{angle_step, 1'b0}]};
  assign angle_atan_second = {3'd0, ATAN[{angle_step, 1'b1}]};
  assign angle_source = (angle_step == 3'd0) ? {pass2_z[18], pass2_z[18:1]} : angle_z;
  assign angle_first_up = !angle_source[18];
  assign angle_first = angle_first_up ? angle_source - angle_atan_first : angle_source + angle_atan_first;
  assign angle_second_up = !angle_first[18];
  assign angle_next = angle_second_up ? angle_first - angle_atan_second : angle_first + angle_atan_second;

  always_ff @(posedge clk) begin
    angle_z <= angle_next;
  end

  // registered copies of the directions for each element rotation
  logic [1:0] direction_k1_real;
  logic [1:0] direction_k1_imag;
  logic [1:0] direction_k2_real;
  logic [1:0] direction_k2_imag;

  always_ff @(posedge clk) begin
    direction_k1_real <= {angle_first_up, angle_second_up};
    direction_k1_imag <= {angle_first_up, angle_second_up};
    direction_k2_real <= direction_k1_real;
    direction_k2_imag <= direction_k1_imag;
  end

  // kinv units: v'' in cycle 14, new k1 words in cycle 28, new k2 words in cycle 29
  logic [19:0] scale_value [4];
  logic [20:0] scale_high_sum [4];
  logic [20:0] scale_high_carry [4];
  logic        scale_low_carry [4];
  logic [20:0] scale_result [4];
  logic [19:0] rotate_k1_real_x;
  logic [19:0] rotate_k1_real_y;
  logic [19:0] rotate_k1_imag_x;
  logic [19:0] rotate_k1_imag_y;
  logic [19:0] rotate_k2_real_x;
  logic [19:0] rotate_k2_real_y;
  logic [19:0] rotate_k2_imag_x;
  logic [19:0] rotate_k2_imag_y;

  always_comb begin
    case (phase)
      3'd4: begin
        scale_value[0] = rotate_k1_real_x;
        scale_value[1] = rotate_k1_real_y;
        scale_value[2] = rotate_k1_imag_x;
        scale_value[3] = rotate_k1_imag_y;
      end
      3'd5: begin
        scale_value[0] = rotate_k2_real_x;
        scale_value[1] = rotate_k2_real_y;
        scale_value[2] = rotate_k2_imag_x;
        scale_value[3] = rotate_k2_imag_y;
      end
      default: begin
        scale_value[0] = replay1_x;
        scale_value[1] = replay1_y;
        scale_value[2] = replay2_x;
        scale_value[3] = replay2_y;
      end
    endcase
  end

  for (genvar m = 0; m < 4; m++) begin : scale
    msel_lane_kinv unit (
      .clk        (clk),
      .value      (scale_value[m]),
      .word_round (phase != 3'd6),
      .high_sum   (scale_high_sum[m]),
      .high_carry (scale_high_carry[m]),
      .low_carry  (scale_low_carry[m])
    );

    assign scale_result[m] = scale_high_sum[m] + scale_high_carry[m] + {20'd0, scale_low_carry[m]};
  end

  // v'' of both k, held until the element rotations start
  logic [19:0] phased_k1_real;
  logic [19:0] phased_k1_imag;
  logic [19:0] phased_k2_real;
  logic [19:0] phased_k2_imag;

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      phased_k1_real <= scale_result[0][19:0];
      phased_k1_imag <= scale_result[1][19:0];
      phased_k2_real <= scale_result[2][19:0];
      phased_k2_imag <= scale_result[3][19:0];
    end
  end

  // element rotations: k1 in cycles 20..27, k2 in cycles 21..28
  logic [2:0]  k1_step;
  logic [2:0]  k2_step;
  logic [16:0] k1p_re;
  logic [16:0] k1p_im;
  logic [16:0] k2p_re;
  logic [16:0] k2p_im;

  assign k1_step = phase - 3'd4;
  assign k2_step = phase - 3'd5;
  assign k1p_re = widen(ws_a_dout[15:0]);
  assign k1p_im = widen_imag(ws_a_dout[31:16], conj_k1p(age2.pair));
  assign k2p_re = widen(ws_a_dout[15:0]);
  assign k2p_im = widen_imag(ws_a_dout[31:16], conj_k2p(age2.pair));

  msel_lane_xy #(
    .VECTOR (1'b0)
  ) rotate_k1_real (
    .clk             (clk),
    .step            (k1_step),
    .load            (k1_step == 3'd0),
    .load_skip_first (1'b0),
    .x_in            ({k1p_re[16], k1p_re, 2'b00}),
    .y_in            (phased_k1_real),
    .first_up        (direction_k1_real[1]),
    .second_up       (direction_k1_real[0]),
    .first_up_used   (),
    .second_up_used  (),
    .x               (rotate_k1_real_x),
    .y               (rotate_k1_real_y)
  );

  msel_lane_xy #(
    .VECTOR (1'b0)
  ) rotate_k1_imag (
    .clk             (clk),
    .step            (k1_step),
    .load            (k1_step == 3'd0),
    .load_skip_first (1'b0),
    .x_in            ({k1p_im[16], k1p_im, 2'b00}),
    .y_in            (phased_k1_imag),
    .first_up        (direction_k1_imag[1]),
    .second_up       (direction_k1_imag[0]),
    .first_up_used   (),
    .second_up_used  (),
    .x               (rotate_k1_imag_x),
    .y               (rotate_k1_imag_y)
  );

  msel_lane_xy #(
    .VECTOR (1'b0)
  ) rotate_k2_real (
    .clk             (clk),
    .step            (k2_step),
    .load            (k2_step == 3'd0),
    .load_skip_first (1'b0),
    .x_in            ({k2p_re[16], k2p_re, 2'b00}),
    .y_in            (phased_k2_real),
    .first_up        (direction_k2_real[1]),
    .second_up       (direction_k2_real[0]),
    .first_up_used   (),
    .second_up_used  (),
    .x               (rotate_k2_real_x),
    .y               (rotate_k2_real_y)
  );

  msel_lane_xy #(
    .VECTOR (1'b0)
  ) rotate_k2_imag (
    .clk             (clk),
    .step            (k2_step),
    .load            (k2_step == 3'd0),
    .load_skip_first (1'b0),
    .x_in            ({k2p_im[16], k2p_im, 2'b00}),
    .y_in            (phased_k2_imag),
    .first_up        (direction_k2_imag[1]),
    .second_up       (direction_k2_imag[0]),
    .first_up_used   (),
    .second_up_used  (),
    .x               (rotate_k2_imag_x),
    .y               (rotate_k2_imag_y)
  );

  // rotated words: a_kp = word(kinv(x_re)) + i word(kinv(x_im)), a_kq likewise from y
  logic [15:0] new_kp_re;
  logic [15:0] new_kp_im;
  logic [15:0] new_kq_re;
  logic [15:0] new_kq_im;
  logic        new_kp_conj;
  logic        new_kq_conj;
  logic [31:0] new_kp_word;
  logic [31:0] new_kq_word;

  assign new_kp_re = saturate_word(scale_result[0][20:2]);
  assign new_kq_re = saturate_word(scale_result[1][20:2]);
  assign new_kp_im = saturate_word(scale_result[2][20:2]);
  assign new_kq_im = saturate_word(scale_result[3][20:2]);
  assign new_kp_conj = (phase == 3'd5) ? conj_k1p(age3.pair) : conj_k2p(age3.pair);
  assign new_kq_conj = (phase == 3'd5) ? conj_k1q(age3.pair) : conj_k2q(age3.pair);
  assign new_kp_word = {new_kp_conj ? negate_word(new_kp_im) : new_kp_im, new_kp_re};
  assign new_kq_word = {new_kq_conj ? negate_word(new_kq_im) : new_kq_im, new_kq_re};

  // working-store ports, registered, set up one cycle ahead

  logic        a_men_next;
  logic        a_wen_next;
  logic [7:0]  a_addr_next;
  logic [31:0] a_din_next;
  logic        b_men_next;
  logic        b_wen_next;
  logic [7:0]  b_addr_next;
  logic [31:0] b_din_next;
  logic [7:0]  load_place;
  logic [7:0]  drain_place;

  assign load_place = {1'b0, load_region, load_slot, 4'd0};
  assign drain_place = {1'b0, drain_access_region, drain_access_slot, 4'd0};

  always_comb begin
    a_men_next = 1'b0;
    a_wen_next = 1'b0;
    a_addr_next = 8'd0;
    a_din_next = 32'd0;
    b_men_next = 1'b0;
    b_wen_next = 1'b0;
    b_addr_next = 8'd0;
    b_din_next = 32'd0;
    case (phase + 3'd1)
      3'd0: begin
        a_men_next = view0.valid;
        a_addr_next = place(view0.region, view0.slot, word_pq(view0.pair));
        b_men_next = view1.valid;
        b_wen_next = 1'b1;
        b_addr_next = place(view1.region, view1.slot, word_pq(view1.pair));
      end
      3'd1: begin
        if (load_go) begin
          a_men_next = 1'b1;
          a_wen_next = 1'b1;
          a_addr_next = load_place | {4'd0, load_pointer, 1'b0};
          a_din_next = load_data[31:0];
          b_men_next = 1'b1;
          b_wen_next = 1'b1;
          b_addr_next = load_place | {4'd0, load_pointer, 1'b1};
          b_din_next = load_data[63:32];
        end else if (drain_go) begin
          a_men_next = 1'b1;
          a_addr_next = drain_place | ((drain_access_pointer == 2'd2) ? 8'd10 : {5'd0, drain_access_pointer, 1'b0});
          b_men_next = 1'b1;
          b_addr_next = drain_place | ((drain_access_pointer == 2'd2) ? 8'd11 : {5'd0, drain_access_pointer, 1'b1});
        end
      end
      3'd2: begin
        a_men_next = view2.valid;
        a_addr_next = place(view2.region, view2.slot, word_k1p(view2.pair));
        b_men_next = view0.valid;
        b_addr_next = place(view0.region, view0.slot, word_pp(view0.pair));
      end
      3'd3: begin
        a_men_next = view2.valid;
        a_addr_next = place(view2.region, view2.slot, word_k2p(view2.pair));
        b_men_next = view0.valid;
        b_addr_next = place(view0.region, view0.slot, word_qq(view0.pair));
      end
      3'd4: begin
        a_men_next = view0.valid;
        a_addr_next = place(view0.region, view0.slot, word_k1q(view0.pair));
        b_men_next = view0.valid;
        b_addr_next = place(view0.region, view0.slot, word_k2q(view0.pair));
      end
      3'd5: begin
        a_men_next = view2.valid;
        a_wen_next = 1'b1;
        a_addr_next = place(view2.region, view2.slot, word_pp(view2.pair));
        a_din_next = {16'd0, diag_p_new};
        b_men_next = view2.valid;
        b_wen_next = 1'b1;
        b_addr_next = place(view2.region, view2.slot, word_qq(view2.pair));
        b_din_next = {16'd0, diag_q_new};
      end
      3'd6: begin
        a_men_next = view3.valid;
        a_wen_next = 1'b1;
        a_addr_next = place(view3.region, view3.slot, word_k1p(view3.pair));
        a_din_next = new_kp_word;
        b_men_next = view3.valid;
        b_wen_next = 1'b1;
        b_addr_next = place(view3.region, view3.slot, word_k1q(view3.pair));
        b_din_next = new_kq_word;
      end
      default: begin
        a_men_next = view3.valid;
        a_wen_next = 1'b1;
        a_addr_next = place(view3.region, view3.slot, word_k2p(view3.pair));
        a_din_next = new_kp_word;
        b_men_next = view3.valid;
        b_wen_next = 1'b1;
        b_addr_next = place(view3.region, view3.slot, word_k2q(view3.pair));
        b_din_next = new_kq_word;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_a_men <= 1'b0;
      ws_a_wen <= 1'b0;
      ws_a_ren <= 1'b0;
      ws_b_men <= 1'b0;
      ws_b_wen <= 1'b0;
      ws_b_ren <= 1'b0;
    end else begin
      ws_a_men <= a_men_next && !mtest;
      ws_a_wen <= a_men_next && a_wen_next && !mtest;
      ws_a_ren <= a_men_next && !a_wen_next && !mtest;
      ws_b_men <= b_men_next && !mtest;
      ws_b_wen <= b_men_next && b_wen_next && !mtest;
      ws_b_ren <= b_men_next && !b_wen_next && !mtest;
    end
  end

  always_ff @(posedge clk) begin
    ws_a_addr <= a_addr_next;
    ws_a_din <= a_din_next;
    ws_b_addr <= b_addr_next;
    ws_b_din <= b_din_next;
  end

  // the two ports never meet on one address when either writes
  port_conflict : assert property (@(posedge clk) disable iff (!rst_n) !(ws_a_men && ws_b_men && (ws_a_wen || ws_b_wen) && (ws_a_addr == ws_b_addr)));

endmodule
