module msel_cov (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mtest,
  input  logic         mtest_end,

  input  logic [3:0]   cfg_k_gram,
  input  logic [3:0]   cfg_k_res,

  input  logic         set_valid,
  output logic         set_ready,
  input  logic [5:0]   set_subband,
  input  logic [383:0] set_h,
  input  logic [95:0]  set_r,

  input  logic         ld_req,
  input  logic [5:0]   ld_subband,
  output logic         ld_ready,
  output logic         ld_valid,
  output logic [3:0]   ld_index,
  output logic [23:0]  ld_value,
  output logic [25:0]  ld_trace,

  output logic         upd_valid,
  output logic [5:0]   upd_subband,

  input  logic [12:0]  bist_sp,
  output logic [11:0]  bist_fail_cov
);

  // frame of five windows by five steps
  logic [2:0] window;
  logic [2:0] step;
  logic       frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 3'd0;
      step <= 3'd0;
    end else if (mtest) begin
      window <= 3'd0;
      step <= 3'd0;
    end else if (step == 3'd4) begin
      step <= 3'd0;
      window <= (window == 3'd4) ? 3'd0 : window + 3'd1;
    end else begin
      step <= step + 3'd1;
    end
  end

  assign frame_start = window == 3'd0 && step == 3'd0;

  // Frame phases are decoded two cycles ahead of the macro access they start (column bus and
  // macro pin registers) and one cycle ahead of the update pulse. Every write of a set lands
  // before both load reads of the next frame, so a load never mixes two updates.
  logic at_gram_read;
  logic at_res_read;
  logic at_gram_write;
  logic at_res_write;
  logic at_load_start;
  logic at_update;
  logic at_frame_end;

  assign at_gram_read = window == 3'd0 && step == 3'd3;
  assign at_res_read = window == 3'd1 && step == 3'd0;
  assign at_gram_write = window == 3'd1 && step == 3'd0;
  assign at_res_write = window == 3'd1 && step == 3'd2;
  assign at_load_start = window == 3'd1 && step == 3'd3;
  assign at_update = window == 3'd1 && step == 3'd4;
  assign at_frame_end = window == 3'd4 && step == 3'd4;

  // sets in flight: live0 in its product frame, live1 in the frame of its writes
  logic       accept;
  logic       live0;
  logic       live1;
  logic [5:0] sub0;
  logic [5:0] sub1;
  logic [63:0] valid_flags;

  assign accept = frame_start && set_valid && !mtest;
  assign set_ready = live0 && at_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live0 <= 1'b0;
      live1 <= 1'b0;
      sub0 <= 6'd0;
      sub1 <= 6'd0;
    end else if (mtest) begin
      live0 <= 1'b0;
      live1 <= 1'b0;
    end else if (frame_start) begin
      live0 <= set_valid;
      live1 <= live0;
      sub1 <= sub0;
      if (set_valid) begin
        sub0 <= set_subband;
      end
    end
  end

  // per set controls, taken with the set
  logic       set_fresh;
  logic       set_keep;
  logic [3:0] set_k_gram;
  logic [3:0] set_k_res;
  logic       fresh_now;

  assign fresh_now = !(valid_flags[set_subband] || (live0 && sub0 == set_subband));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_fresh <= 1'b1;
      set_keep <= 1'b0;
      set_k_gram <= 4'd0;
      set_k_res <= 4'd0;
    end else if (accept) begin
      set_fresh <= fresh_now;
      set_keep <= set_subband == sub0;
      set_k_gram <= fresh_now ? 4'd0 : cfg_k_gram;
      set_k_res <= fresh_now ? 4'd0 : cfg_k_res;
    end
  end

  // operand selection
  logic         op_load;
  logic         residual_step;
  logic [1:0]   m0_j;
  logic [1:0]   m0_k;
  logic [1:0]   m1_j;
  logic [1:0]   m1_k;
  logic [95:0]  row;

  assign op_load = frame_start ? accept : live0 && !mtest;
  assign residual_step = step == 3'd4;

  always_comb begin
    case (window)
      3'd0: begin
        m0_j = 2'd0;
        m0_k = 2'd1;
        m1_j = 2'd0;
        m1_k = 2'd0;
      end
      3'd1: begin
        m0_j = 2'd0;
        m0_k = 2'd2;
        m1_j = 2'd1;
        m1_k = 2'd1;
      end
      3'd2: begin
        m0_j = 2'd0;
        m0_k = 2'd3;
        m1_j = 2'd2;
        m1_k = 2'd2;
      end
      3'd3: begin
        m0_j = 2'd1;
        m0_k = 2'd2;
        m1_j = 2'd3;
        m1_k = 2'd3;
      end
      default: begin
        m0_j = 2'd2;
        m0_k = 2'd3;
        m1_j = 2'd1;
        m1_k = 2'd3;
      end
    endcase
  end

  always_comb begin
    case (step)
      3'd0: row = set_h[95:0];
      3'd1: row = set_h[191:96];
      3'd2: row = set_h[287:192];
      3'd3: row = set_h[383:288];
      default: row = set_r;
    endcase
  end

  // the conjugated operand of a residual entry r[j] conj(r[k]) is r[k]
  logic [1:0] m0_left_col;
  logic [1:0] m0_right_col;
  logic [1:0] m1_left_col;
  logic [1:0] m1_right_col;

  assign m0_left_col = residual_step ? m0_k : m0_j;
  assign m0_right_col = residual_step ? m0_j : m0_k;
  assign m1_left_col = residual_step ? m1_k : m1_j;
  assign m1_right_col = residual_step ? m1_j : m1_k;

  logic        op_valid;
  logic [2:0]  op_step;
  logic [2:0]  op_window;
  logic [23:0] m0_left;
  logic [23:0] m0_right;
  logic [23:0] m1_left;
  logic [23:0] m1_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_load;
    end
  end

  always_ff @(posedge clk) begin
    op_step <= step;
    op_window <= window;
    m0_left <= row[24 * m0_left_col +: 24];
    m0_right <= row[24 * m0_right_col +: 24];
    m1_left <= row[24 * m1_left_col +: 24];
    m1_right <= row[24 * m1_right_col +: 24];
  end

  // multiplier stage 1: four real products per CMAC
  logic               prod_valid;
  logic [2:0]         prod_step;
  logic [2:0]         prod_window;
  logic signed [23:0] m0_rr;
  logic signed [23:0] m0_ii;
  logic signed [23:0] m0_ri;
  logic signed [23:0] m0_ir;
  logic signed [23:0] m1_rr;
  logic signed [23:0] m1_ii;
  logic signed [23:0] m1_ri;
  logic signed [23:0] m1_ir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= op_valid && !mtest;
    end
  end

  always_ff @(posedge clk) begin
    prod_step <= op_step;
    prod_window <= op_window;
    m0_rr <= signed'(m0_left[11:0]) * signed'(m0_right[11:0]);
    m0_ii <= signed'(m0_left[23:12]) * signed'(m0_right[23:12]);
    m0_ri <= signed'(m0_left[11:0]) * signed'(m0_right[23:12]);
    m0_ir <= signed'(m0_left[23:12]) * signed'(m0_right[11:0]);
    m1_rr <= signed'(m1_left[11:0]) * signed'(m1_right[11:0]);
    m1_ii <= signed'(m1_left[23:12]) * signed'(m1_right[23:12]);
    m1_ri <= signed'(m1_left[11:0]) * signed'(m1_right[23:12]);
    m1_ir <= signed'(m1_left[23:12]) * signed'(m1_right[11:0]);
  end

  // multiplier stage 2: conj(left) * right, accumulated over the four Gram rows
  logic signed [24:0] m0_re;
  logic signed [24:0] m0_im;
  logic signed [24:0] m1_re;
  logic signed [24:0] m1_im;

  assign m0_re = 25'(m0_rr) + 25'(m0_ii);
  assign m0_im = 25'(m0_ri) - 25'(m0_ir);
  assign m1_re = 25'(m1_rr) + 25'(m1_ii);
  assign m1_im = 25'(m1_ri) - 25'(m1_ir);

  logic signed [26:0] m0_acc_re;
  logic signed [26:0] m0_acc_im;
  logic signed [26:0] m1_acc_re;
  logic signed [26:0] m1_acc_im;
  logic [21:0]        m0_res_re;
  logic [21:0]        m0_res_im;
  logic [21:0]        m1_res_re;
  logic [21:0]        m1_res_im;

  always_ff @(posedge clk) begin
    if (prod_valid && prod_step == 3'd4) begin
      m0_res_re <= m0_re[24:3];
      m0_res_im <= m0_im[24:3];
      m1_res_re <= m1_re[24:3];
      m1_res_im <= m1_im[24:3];
    end else if (prod_valid && prod_step == 3'd0) begin
      m0_acc_re <= 27'(m0_re);
      m0_acc_im <= 27'(m0_im);
      m1_acc_re <= 27'(m1_re);
      m1_acc_im <= 27'(m1_im);
    end else if (prod_valid) begin
      m0_acc_re <= m0_acc_re + 27'(m0_re);
      m0_acc_im <= m0_acc_im + 27'(m0_im);
      m1_acc_re <= m1_acc_re + 27'(m1_re);
      m1_acc_im <= m1_acc_im + 27'(m1_im);
    end
  end

  // result lanes: each window sends Gram re, im then residual re, im per CMAC
  logic       emit;
  logic [1:0] emit_slot;
  logic [2:0] emit_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= 1'b0;
      emit_slot <= 2'd0;
      emit_window <= 3'd0;
    end else if (mtest) begin
      emit <= 1'b0;
    end else if (prod_valid && prod_step == 3'd3) begin
      emit <= 1'b1;
      emit_slot <= 2'd0;
      emit_window <= prod_window;
    end else if (emit) begin
      emit <= emit_slot != 2'd3;
      emit_slot <= emit_slot + 2'd1;
    end
  end

  logic [23:0] m0_value;
  logic [23:0] m1_value;

  always_comb begin
    case (emit_slot)
      2'd0: begin
        m0_value = m0_acc_re[26:3];
        m1_value = m1_acc_re[26:3];
      end
      2'd1: begin
        m0_value = m0_acc_im[26:3];
        m1_value = m1_acc_im[26:3];
      end
      2'd2: begin
        m0_value = {{2{m0_res_re[21]}}, m0_res_re};
        m1_value = {{2{m1_res_re[21]}}, m1_res_re};
      end
      default: begin
        m0_value = {{2{m0_res_im[21]}}, m0_res_im};
        m1_value = {{2{m1_res_im[21]}}, m1_res_im};
      end
    endcase
  end

  // tags are {column, value}, and CMAC 0 computes off-diagonal entries only
  logic [3:0] m0_entry;
  logic [3:0] m1_entry;
  logic       m1_complex;

  always_comb begin
    case (emit_window)
      3'd0: m0_entry = 4'd4;
      3'd1: m0_entry = 4'd6;
      3'd2: m0_entry = 4'd8;
      3'd3: m0_entry = 4'd10;
      default: m0_entry = 4'd14;
    endcase
  end

  assign m1_complex = emit_window == 3'd4;
  assign m1_entry = m1_complex ? 4'd12 : {1'b0, emit_window};

  logic        lane_early_valid;
  logic [4:0]  lane_early_tag;
  logic [23:0] lane_early_value;
  logic [23:0] lane_a_value;
  logic [23:0] lane_b_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_early_valid <= 1'b0;
    end else begin
      lane_early_valid <= emit && !mtest && (!emit_slot[0] || m1_complex);
    end
  end

  // lane B runs one cycle behind lane A so that no bank takes two values at once
  always_ff @(posedge clk) begin
    lane_a_value <= m0_value;
    lane_early_tag <= {emit_slot[1], m1_entry | {3'd0, emit_slot[0]}};
    lane_early_value <= m1_value;
    lane_b_value <= lane_early_value;
  end

  // The tags go out a cycle ahead of their values, so that every bank can select its stored
  // average in the cycle before the fold.
  logic       next_a_valid;
  logic [4:0] next_a_tag;
  logic       next_b_valid;

  assign next_a_valid = emit && !mtest;
  assign next_a_tag = {emit_slot[1], m0_entry | {3'd0, emit_slot[0]}};
  assign next_b_valid = lane_early_valid && !mtest;

  // load requests from the eigen engine
  logic       ld_pending;
  logic [5:0] ld_sub;
  logic       ld_run;
  logic [4:0] ld_count;

  assign ld_ready = !ld_pending && !mtest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_pending <= 1'b0;
      ld_sub <= 6'd0;
      ld_run <= 1'b0;
      ld_count <= 5'd0;
    end else if (mtest) begin
      ld_pending <= 1'b0;
      ld_run <= 1'b0;
    end else begin
      if (ld_req && ld_ready) begin
        ld_pending <= 1'b1;
        ld_sub <= ld_subband;
      end else if (at_load_start) begin
        ld_pending <= 1'b0;
      end
      if (at_load_start && ld_pending) begin
        ld_run <= 1'b1;
        ld_count <= 5'd0;
      end else if (ld_run) begin
        ld_run <= ld_count != 5'd22;
        ld_count <= ld_count + 5'd1;
      end
    end
  end

  // column buses
  logic       gram_rd;
  logic       gram_wr;
  logic       gram_ld_rd;
  logic [5:0] gram_addr;
  logic       gram_beat_valid;
  logic [3:0] gram_beat;
  logic       res_rd;
  logic       res_wr;
  logic       res_ld_rd;
  logic [5:0] res_addr;
  logic       res_beat_valid;
  logic [3:0] res_beat;
  logic       gram_load_read;
  logic       res_load_read;

  assign res_load_read = at_load_start && ld_pending;
  assign gram_load_read = ld_run && ld_count == 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_rd <= 1'b0;
      gram_wr <= 1'b0;
      gram_ld_rd <= 1'b0;
      gram_addr <= 6'd0;
      gram_beat_valid <= 1'b0;
      gram_beat <= 4'd0;
      res_rd <= 1'b0;
      res_wr <= 1'b0;
      res_ld_rd <= 1'b0;
      res_addr <= 6'd0;
      res_beat_valid <= 1'b0;
      res_beat <= 4'd0;
    end else begin
      gram_rd <= at_gram_read && live0 && !mtest;
      gram_wr <= at_gram_write && live1 && !mtest;
      gram_ld_rd <= gram_load_read && !mtest;
      res_rd <= at_res_read && live0 && !mtest;
      res_wr <= at_res_write && live1 && !mtest;
      res_ld_rd <= res_load_read && !mtest;

      if (at_gram_read) begin
        gram_addr <= sub0;
      end else if (at_gram_write) begin
        gram_addr <= sub1;
      end else if (gram_load_read) begin
        gram_addr <= ld_sub;
      end

      if (at_res_read) begin
        res_addr <= sub0;
      end else if (at_res_write) begin
        res_addr <= sub1;
      end else if (res_load_read) begin
        res_addr <= ld_sub;
      end

      res_beat_valid <= ld_run && ld_count >= 5'd2 && ld_count <= 5'd5 && !mtest;
      res_beat <= 4'(ld_count - 5'd2);
      gram_beat_valid <= ld_run && ld_count >= 5'd5 && ld_count <= 5'd20 && !mtest;
      gram_beat <= 4'(ld_count - 5'd5);
    end
  end

  // banks 0-2 hold the Gram column, 3-5 the residual column
  logic [23:0] bank_ld [6];
  logic [7:0]  bank_spare [6];
  logic        spare_load [2];
  logic [23:0] spare_new [2];

  for (genvar b = 0; b < 6; b++) begin : banks
    localparam bit RES = b >= 3;

    msel_cov_bank #(
      .INDEX (b)
    ) bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .mtest          (mtest),
      .mtest_end      (mtest_end),
      .col_rd         (RES ? res_rd : gram_rd),
      .col_wr         (RES ? res_wr : gram_wr),
      .col_ld_rd      (RES ? res_ld_rd : gram_ld_rd),
      .col_addr       (RES ? res_addr : gram_addr),
      .col_fresh      (set_fresh),
      .col_keep       (set_keep),
      .col_k          (RES ? set_k_res : set_k_gram),
      .col_beat_valid (RES ? res_beat_valid : gram_beat_valid),
      .col_beat       (RES ? res_beat : gram_beat),
      .next_a_valid   (next_a_valid),
      .next_a_tag     (next_a_tag),
      .lane_a_value   (lane_a_value),
      .next_b_valid   (next_b_valid),
      .next_b_tag     (lane_early_tag),
      .lane_b_value   (lane_b_value),
      .spare_avg      (bank_spare[b]),
      .spare_load     (spare_load[b / 3]),
      .spare_new      (spare_new[b / 3][8 * (b % 3) +: 8]),
      .ld_value       (bank_ld[b]),
      .bist_sp        (bist_sp),
      .bist_fail      (bist_fail_cov[2 * b +: 2])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : columns
    msel_cov_column #(
      .INDEX (6 + c)
    ) column (
      .clk          (clk),
      .rst_n        (rst_n),
      .mtest        (mtest),
      .mtest_end    (mtest_end),
      .col_rd       (c == 1 ? res_rd : gram_rd),
      .col_fresh    (set_fresh),
      .col_k        (c == 1 ? set_k_res : set_k_gram),
      .next_a_valid (next_a_valid),
      .next_a_tag   (next_a_tag),
      .lane_a_value (lane_a_value),
      .next_b_valid (next_b_valid),
      .next_b_tag   (lane_early_tag),
      .lane_b_value (lane_b_value),
      .spare_avg    ({bank_spare[3 * c + 2], bank_spare[3 * c + 1], bank_spare[3 * c]}),
      .spare_load   (spare_load[c]),
      .spare_new    (spare_new[c])
    );
  end

  // residual trace, negative diagonals as 0
  logic [23:0] res_ld;
  logic [25:0] trace_term;

  assign res_ld = bank_ld[3] | bank_ld[4] | bank_ld[5];
  assign trace_term = res_ld[23] ? 26'd0 : {2'd0, res_ld};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_trace <= 26'd0;
    end else if (ld_run && ld_count == 5'd4) begin
      ld_trace <= trace_term;
    end else if (ld_run && ld_count >= 5'd5 && ld_count <= 5'd7) begin
      ld_trace <= ld_trace + trace_term;
    end
  end

  // Gram beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_index <= 4'd0;
      ld_value <= 24'd0;
    end else begin
      ld_valid <= ld_run && ld_count >= 5'd7 && !mtest;
      ld_index <= 4'(ld_count - 5'd7);
      ld_value <= bank_ld[0] | bank_ld[1] | bank_ld[2];
    end
  end

  // fold written in every bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_subband <= 6'd0;
      valid_flags <= 64'd0;
    end else if (mtest_end) begin
      upd_valid <= 1'b0;
      valid_flags <= 64'd0;
    end else begin
      upd_valid <= at_update && live1 && !mtest;
      if (at_update) begin
        upd_subband <= sub1;
      end
      if (at_update && live1 && !mtest) begin
        valid_flags[sub1] <= 1'b1;
      end
    end
  end

endmodule
