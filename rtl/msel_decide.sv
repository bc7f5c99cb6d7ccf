module msel_decide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        mtest,
  input  logic        mtest_end,

  input  logic        sn_valid,
  output logic        sn_ready,
  input  logic [5:0]  sn_subband,
  input  logic        sn_nosignal,
  input  logic [47:0] sn_sinr,

  input  logic [11:0] cfg_thr_four,
  input  logic [11:0] cfg_thr_two,
  input  logic [11:0] cfg_thr_div,
  input  logic [10:0] cfg_hyst,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [5:0]  dec_subband,
  output logic [1:0]  dec_mode,
  output logic [1:0]  dec_link_mode,
  output logic [11:0] dec_sinr,

  output logic        ev_dec,
  output logic [6:0]  vote_n0,
  output logic [6:0]  vote_n1,
  output logic [6:0]  vote_n2,
  output logic [6:0]  vote_n3,
  output logic [1:0]  link_mode,
  output logic [6:0]  decided_count,

  input  logic [12:0] bist_sp,
  output logic        bist_fail_sinr
);

  // one decision in flight, so a subband never reads a store entry that is still being written
  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    DECIDE,
    VOTE,
    COMMIT
  } state_t;

  state_t state;
  logic   commit;
  logic   output_free;

  assign output_free = !dec_valid || dec_ready;
  assign commit = state == COMMIT && output_free && !mtest;
  assign sn_ready = state == IDLE && !mtest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (mtest) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sn_valid) begin
            state <= READ;
          end
        end
        READ: state <= WAIT;
        WAIT: state <= DECIDE;
        DECIDE: state <= VOTE;
        VOTE: state <= COMMIT;
        COMMIT: begin
          if (output_free) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // far-end copies of the configuration
  logic signed [11:0] thr_four;
  logic signed [11:0] thr_two;
  logic signed [11:0] thr_div;
  logic [10:0]        hyst;

  always_ff @(posedge clk) begin
    thr_four <= cfg_thr_four;
    thr_two <= cfg_thr_two;
    thr_div <= cfg_thr_div;
    hyst <= cfg_hyst;
  end

  // decided flags
  logic [63:0] decided;

  // accepted result
  logic [5:0]  subband;
  logic        nosignal;
  logic [47:0] sinr;
  logic        was_decided;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      subband <= sn_subband;
      nosignal <= sn_nosignal;
      sinr <= sn_sinr;
      was_decided <= decided[sn_subband];
    end
  end

  // store read, only for a decided subband
  logic        store_men;
  logic        store_wen;
  logic        store_ren;
  logic [5:0]  store_addr;
  logic [63:0] store_din;
  logic [63:0] store_dout;
  logic [1:0]  new_mode;

  assign store_men = (state == READ && was_decided) || commit;
  assign store_ren = state == READ && was_decided;
  assign store_wen = commit;
  assign store_addr = subband;
  assign store_din = {14'd0, new_mode, sinr};

  msel_sram_sp64x64 store (
    .clk       (clk),
    .mtest     (mtest),
    .men       (store_men),
    .wen       (store_wen),
    .ren       (store_ren),
    .addr      (store_addr),
    .din       (store_din),
    .dout      (store_dout),
    .bist_sp   (bist_sp),
    .bist_fail (bist_fail_sinr)
  );

  // thresholds with hysteresis below the previous mode
  logic [1:0]         previous_mode;
  logic signed [12:0] sinr_1;
  logic signed [12:0] sinr_3;
  logic signed [12:0] margin_four;
  logic signed [12:0] margin_two;
  logic signed [12:0] margin_div;
  logic               pass_four;
  logic               pass_two;
  logic               pass_div;
  logic [1:0]         mode;

  assign previous_mode = was_decided ? store_dout[49:48] : 2'd0;
  assign sinr_1 = 13'(signed'(sinr[23:12]));
  assign sinr_3 = 13'(signed'(sinr[47:36]));
  assign margin_four = was_decided && previous_mode == 2'd3 ? signed'({2'b00, hyst}) : 13'sd0;
  assign margin_two = was_decided && previous_mode >= 2'd2 ? signed'({2'b00, hyst}) : 13'sd0;
  assign margin_div = was_decided && previous_mode >= 2'd1 ? signed'({2'b00, hyst}) : 13'sd0;
  assign pass_four = sinr_3 >= 13'(thr_four) - margin_four;
  assign pass_two = sinr_1 >= 13'(thr_two) - margin_two;
  assign pass_div = sinr_1 >= 13'(thr_div) - margin_div;

  always_comb begin
    if (nosignal) begin
      mode = 2'd0;
    end else if (pass_four) begin
      mode = 2'd3;
    end else if (pass_two) begin
      mode = 2'd2;
    end else if (pass_div) begin
      mode = 2'd1;
    end else begin
      mode = 2'd0;
    end
  end

  logic [1:0] stored_mode;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      new_mode <= mode;
      stored_mode <= previous_mode;
    end
  end

  // vote counters after this decision
  logic [6:0] count [4];
  logic [6:0] next_count [4];
  logic [1:0] next_link;
  logic [1:0] link_after;

  always_ff @(posedge clk) begin
    if (state == VOTE) begin
      for (int level = 0; level < 4; level++) begin
        next_count[level] <= count[level] + 7'(new_mode == 2'(level)) - 7'(was_decided && stored_mode == 2'(level));
      end
    end
  end

  always_comb begin
    link_after = 2'd0;
    for (int level = 1; level < 4; level++) begin
      if (next_count[level] > next_count[link_after]) begin
        link_after = 2'(level);
      end
    end
  end

  assign next_link = link_after;

  // state read by the register side, reset synchronously
  always_ff @(posedge clk) begin
    if (!srst_n || mtest_end) begin
      decided <= 64'd0;
      decided_count <= 7'd0;
      link_mode <= 2'd0;
      for (int level = 0; level < 4; level++) begin
        count[level] <= 7'd0;
      end
    end else if (commit) begin
      decided[subband] <= 1'b1;
      decided_count <= decided_count + 7'(!was_decided);
      link_mode <= next_link;
      for (int level = 0; level < 4; level++) begin
        count[level] <= next_count[level];
      end
    end
  end

  assign vote_n0 = count[0];
  assign vote_n1 = count[1];
  assign vote_n2 = count[2];
  assign vote_n3 = count[3];

  // output register, held until taken even across a memory test start
  logic [11:0] chosen_sinr;

  always_comb begin
    case (new_mode)
      2'd3: chosen_sinr = sinr[47:36];
      2'd2: chosen_sinr = sinr[23:12];
      2'd1: chosen_sinr = sinr[23:12];
      default: chosen_sinr = sinr[11:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_subband <= 6'd0;
      dec_mode <= 2'd0;
      dec_link_mode <= 2'd0;
      dec_sinr <= 12'd0;
    end else if (commit) begin
      dec_valid <= 1'b1;
      dec_subband <= subband;
      dec_mode <= new_mode;
      dec_link_mode <= next_link;
      dec_sinr <= chosen_sinr;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  assign ev_dec = dec_valid && dec_ready;

endmodule
