module msel_eig #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mtest,
  input  logic        mtest_end,

  output logic        ld_req,
  output logic [5:0]  ld_subband,
  input  logic        ld_ready,
  input  logic        ld_valid,
  input  logic [3:0]  ld_index,
  input  logic [23:0] ld_value,
  input  logic [25:0] ld_trace,
  input  logic        upd_valid,
  input  logic [5:0]  upd_subband,

  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [5:0]  eg_subband,
  output logic        eg_nosignal,
  output logic [3:0]  eg_exp,
  output logic [63:0] eg_lam,
  output logic [25:0] eg_trace,

  input  logic [26:0] bist_tp,
  output logic [1:0]  bist_fail_ws
);

  localparam int SOURCES = LANES + 1;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    BEATS,
    SCALE,
    OFFER,
    PULL,
    NOSIGNAL
  } loader_t;

  loader_t loader;

  // updated flags and subbands held in the engine
  logic [63:0] updated;
  logic [63:0] in_engine;
  logic        request_taken;
  logic        output_taken;

  logic        load_first_beat;

  assign request_taken = ld_req && ld_ready;
  assign output_taken = eg_valid && eg_ready;

  // The covariance side fixes a load's snapshot after the request is taken and pulses upd_valid
  // before the first beat, so the flag is cleared on that beat. Clearing it at the request would
  // let the pulse of an update that the load already holds set it again and load one average twice.
  assign load_first_beat = (loader == BEATS) && ld_valid && (ld_index == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated <= 64'd0;
    end else if (mtest_end) begin
      updated <= 64'd0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (upd_valid && (upd_subband == 6'(s))) begin
          updated[s] <= 1'b1;
        end else if (load_first_beat && (ld_subband == 6'(s))) begin
          updated[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_engine <= 64'd0;
    end else if (mtest) begin
      in_engine <= 64'd0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (request_taken && (ld_subband == 6'(s))) begin
          in_engine[s] <= 1'b1;
        end else if (output_taken && (eg_subband == 6'(s))) begin
          in_engine[s] <= 1'b0;
        end
      end
    end
  end

  // round robin after the subband picked last
  logic [63:0] candidates;
  logic [63:0] after_last;
  logic [5:0]  last_pick;
  logic [5:0]  pick;
  logic        pick_found;
  logic        pick_after;

  assign candidates = updated & ~in_engine;
  assign after_last = candidates & ~((64'd2 << last_pick) - 64'd1);

  always_comb begin
    pick = 6'd0;
    pick_found = 1'b0;
    pick_after = 1'b0;
    for (int s = 63; s >= 0; s--) begin
      if (candidates[s]) begin
        pick_found = 1'b1;
        if (!pick_after || after_last[s]) begin
          pick = 6'(s);
        end
        if (after_last[s]) begin
          pick_after = 1'b1;
        end
      end
    end
  end

  // lanes
  logic [LANES-1:0] lane_load_free;
  logic [LANES-1:0] lane_load_start;
  logic [LANES-1:0] lane_load_pull;
  logic [2:0]       lane_load_pair [LANES];
  logic [63:0]      load_data;
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0] lane_res_ready;
  logic [5:0]       lane_res_subband [LANES];
  logic [3:0]       lane_res_exp [LANES];
  logic [63:0]      lane_res_lam [LANES];
  logic [25:0]      lane_res_trace [LANES];
  logic             lane_a_men [LANES];
  logic             lane_a_wen [LANES];
  logic             lane_a_ren [LANES];
  logic [7:0]       lane_a_addr [LANES];
  logic [31:0]      lane_a_din [LANES];
  logic [31:0]      lane_a_dout [LANES];
  logic             lane_b_men [LANES];
  logic             lane_b_wen [LANES];
  logic             lane_b_ren [LANES];
  logic [7:0]       lane_b_addr [LANES];
  logic [31:0]      lane_b_din [LANES];
  logic [31:0]      lane_b_dout [LANES];

  // with three lanes, lanes 1 and 2 share the second store on alternate windows
  function automatic logic [3:0] slot_mask(input int lane);
    if (LANES == 3 && lane == 1) begin
      slot_mask = 4'b0101;
    end else if (LANES == 3 && lane == 2) begin
      slot_mask = 4'b1010;
    end else begin
      slot_mask = 4'b1111;
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : lane
    msel_lane #(
      .SLOT_MASK (slot_mask(l))
    ) unit (
      .clk         (clk),
      .rst_n       (rst_n),
      .mtest       (mtest),
      .load_free   (lane_load_free[l]),
      .load_start  (lane_load_start[l]),
      .load_pull   (lane_load_pull[l]),
      .load_pair   (lane_load_pair[l]),
      .load_data   (load_data),
      .res_valid   (lane_res_valid[l]),
      .res_ready   (lane_res_ready[l]),
      .res_subband (lane_res_subband[l]),
      .res_exp     (lane_res_exp[l]),
      .res_lam     (lane_res_lam[l]),
      .res_trace   (lane_res_trace[l]),
      .ws_a_men    (lane_a_men[l]),
      .ws_a_wen    (lane_a_wen[l]),
      .ws_a_ren    (lane_a_ren[l]),
      .ws_a_addr   (lane_a_addr[l]),
      .ws_a_din    (lane_a_din[l]),
      .ws_a_dout   (lane_a_dout[l]),
      .ws_b_men    (lane_b_men[l]),
      .ws_b_wen    (lane_b_wen[l]),
      .ws_b_ren    (lane_b_ren[l]),
      .ws_b_addr   (lane_b_addr[l]),
      .ws_b_din    (lane_b_din[l]),
      .ws_b_dout   (lane_b_dout[l])
    );
  end

  // working stores
  logic        store_a_men [2];
  logic        store_a_wen [2];
  logic        store_a_ren [2];
  logic [7:0]  store_a_addr [2];
  logic [31:0] store_a_din [2];
  logic [31:0] store_a_dout [2];
  logic        store_b_men [2];
  logic        store_b_wen [2];
  logic        store_b_ren [2];
  logic [7:0]  store_b_addr [2];
  logic [31:0] store_b_din [2];
  logic [31:0] store_b_dout [2];

  for (genvar m = 0; m < 2; m++) begin : store
    msel_sram_tp256x32 macro (
      .clk       (clk),
      .mtest     (mtest),
      .a_men     (store_a_men[m]),
      .a_wen     (store_a_wen[m]),
      .a_ren     (store_a_ren[m]),
      .a_addr    (store_a_addr[m]),
      .a_din     (store_a_din[m]),
      .a_dout    (store_a_dout[m]),
      .b_men     (store_b_men[m]),
      .b_wen     (store_b_wen[m]),
      .b_ren     (store_b_ren[m]),
      .b_addr    (store_b_addr[m]),
      .b_din     (store_b_din[m]),
      .b_dout    (store_b_dout[m]),
      .bist_tp   (bist_tp),
      .bist_fail (bist_fail_ws[m])
    );
  end

  if (LANES == 1) begin : one_lane
    // slots 0 and 1 in the first store, slots 2 and 3 in the second
    logic a_select [3];
    logic b_select [3];

    assign a_select[0] = lane_a_addr[0][5];
    assign b_select[0] = lane_b_addr[0][5];

    always_ff @(posedge clk) begin
      a_select[1] <= a_select[0];
      a_select[2] <= a_select[1];
      b_select[1] <= b_select[0];
      b_select[2] <= b_select[1];
    end

    for (genvar m = 0; m < 2; m++) begin : port
      assign store_a_men[m] = lane_a_men[0] && (a_select[0] == 1'(m));
      assign store_a_wen[m] = lane_a_wen[0] && (a_select[0] == 1'(m));
      assign store_a_ren[m] = lane_a_ren[0] && (a_select[0] == 1'(m));
      assign store_a_addr[m] = lane_a_addr[0];
      assign store_a_din[m] = lane_a_din[0];
      assign store_b_men[m] = lane_b_men[0] && (b_select[0] == 1'(m));
      assign store_b_wen[m] = lane_b_wen[0] && (b_select[0] == 1'(m));
      assign store_b_ren[m] = lane_b_ren[0] && (b_select[0] == 1'(m));
      assign store_b_addr[m] = lane_b_addr[0];
      assign store_b_din[m] = lane_b_din[0];
    end

    assign lane_a_dout[0] = a_select[2] ? store_a_dout[1] : store_a_dout[0];
    assign lane_b_dout[0] = b_select[2] ? store_b_dout[1] : store_b_dout[0];
  end else if (LANES == 2) begin : two_lanes
    for (genvar m = 0; m < 2; m++) begin : port
      assign store_a_men[m] = lane_a_men[m];
      assign store_a_wen[m] = lane_a_wen[m];
      assign store_a_ren[m] = lane_a_ren[m];
      assign store_a_addr[m] = lane_a_addr[m];
      assign store_a_din[m] = lane_a_din[m];
      assign store_b_men[m] = lane_b_men[m];
      assign store_b_wen[m] = lane_b_wen[m];
      assign store_b_ren[m] = lane_b_ren[m];
      assign store_b_addr[m] = lane_b_addr[m];
      assign store_b_din[m] = lane_b_din[m];
      assign lane_a_dout[m] = store_a_dout[m];
      assign lane_b_dout[m] = store_b_dout[m];
    end
  end else begin : three_lanes
    assign store_a_men[0] = lane_a_men[0];
    assign store_a_wen[0] = lane_a_wen[0];
    assign store_a_ren[0] = lane_a_ren[0];
    assign store_a_addr[0] = lane_a_addr[0];
    assign store_a_din[0] = lane_a_din[0];
    assign store_b_men[0] = lane_b_men[0];
    assign store_b_wen[0] = lane_b_wen[0];
    assign store_b_ren[0] = lane_b_ren[0];
    assign store_b_addr[0] = lane_b_addr[0];
    assign store_b_din[0] = lane_b_din[0];
    assign lane_a_dout[0] = store_a_dout[0];
    assign lane_b_dout[0] = store_b_dout[0];

    // the two lanes never access in the same cycle, so the enables are ORed
    assign store_a_men[1] = lane_a_men[1] || lane_a_men[2];
    assign store_a_wen[1] = lane_a_wen[1] || lane_a_wen[2];
    assign store_a_ren[1] = lane_a_ren[1] || lane_a_ren[2];
    assign store_a_addr[1] = lane_a_men[1] ? lane_a_addr[1] : lane_a_addr[2];
    assign store_a_din[1] = lane_a_men[1] ? lane_a_din[1] : lane_a_din[2];
    assign store_b_men[1] = lane_b_men[1] || lane_b_men[2];
    assign store_b_wen[1] = lane_b_wen[1] || lane_b_wen[2];
    assign store_b_ren[1] = lane_b_ren[1] || lane_b_ren[2];
    assign store_b_addr[1] = lane_b_men[1] ? lane_b_addr[1] : lane_b_addr[2];
    assign store_b_din[1] = lane_b_men[1] ? lane_b_din[1] : lane_b_din[2];

    for (genvar l = 1; l < 3; l++) begin : share
      assign lane_a_dout[l] = store_a_dout[1];
      assign lane_b_dout[l] = store_b_dout[1];
    end

    shared_a_port : assert property (@(posedge clk) disable iff (!rst_n) !(lane_a_men[1] && lane_a_men[2]));
    shared_b_port : assert property (@(posedge clk) disable iff (!rst_n) !(lane_b_men[1] && lane_b_men[2]));
  end

  for (genvar m = 0; m < 2; m++) begin : store_check
    port_conflict : assert property (@(posedge clk) disable iff (!rst_n) !(store_a_men[m] && store_b_men[m] && (store_a_wen[m] || store_b_wen[m]) && (store_a_addr[m] == store_b_addr[m])));
  end

  // loader: request, 16 beats, block exponent and scaling, then a lane or the no-signal path
  logic [23:0] diagonal [4];
  logic [15:0] off_diagonal [12];
  logic [22:0] peak;
  logic [25:0] trace;
  logic [3:0]  exponent;
  logic [5:0]  subband;
  logic [1:0]  scale_count;
  logic [LANES-1:0] target;

  // e = max(0, bit length of the peak - 13)
  always_comb begin
    exponent = 4'd0;
    for (int b = 13; b < 23; b++) begin
      if (peak[b]) begin
        exponent = 4'(b - 12);
      end
    end
  end

  function automatic logic [15:0] scale(input logic [23:0] value, input logic [3:0] shift);
    logic [23:0] shifted;
    shifted = $signed(value) >>> shift;
    if ((shifted[23:15] == 9'h000) || (shifted[23:15] == 9'h1ff)) begin
      scale = shifted[15:0];
    end else if (shifted[23]) begin
      scale = 16'h8000;
    end else begin
      scale = 16'h7fff;
    end
  endfunction

  logic [23:0] scale_source;
  logic [15:0] scaled;
  logic [22:0] beat_peak;

  assign scale_source = (loader == SCALE) ? diagonal[scale_count] : ld_value;
  assign scaled = scale(scale_source, exponent);
  assign beat_peak = ld_value[23] ? 23'd0 : ld_value[22:0];

  logic [LANES-1:0] free_pick;

  always_comb begin
    free_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_load_free[l]) begin
        free_pick = '0;
        free_pick[l] = 1'b1;
      end
    end
  end

  logic pull_last;

  always_comb begin
    pull_last = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (target[l] && lane_load_pull[l] && (lane_load_pair[l] == 3'd5)) begin
        pull_last = 1'b1;
      end
    end
  end

  logic nosignal_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader <= IDLE;
      ld_req <= 1'b0;
      ld_subband <= 6'd0;
      last_pick <= 6'd63;
      target <= '0;
      scale_count <= 2'd0;
    end else if (mtest || mtest_end) begin
      loader <= IDLE;
      ld_req <= 1'b0;
      target <= '0;
      if (mtest_end) begin
        last_pick <= 6'd63;
      end
    end else begin
      case (loader)
        IDLE: begin
          if (pick_found && (lane_load_free != '0)) begin
            loader <= REQUEST;
            ld_req <= 1'b1;
            ld_subband <= pick;
            last_pick <= pick;
          end
        end
        REQUEST: begin
          if (ld_ready) begin
            loader <= BEATS;
            ld_req <= 1'b0;
          end
        end
        BEATS: begin
          if (ld_valid && (ld_index == 4'd15)) begin
            loader <= SCALE;
            scale_count <= 2'd0;
          end
        end
        SCALE: begin
          scale_count <= scale_count + 2'd1;
          if (scale_count == 2'd3) begin
            loader <= (peak == 23'd0) ? NOSIGNAL : OFFER;
          end
        end
        OFFER: begin
          if (lane_load_free != '0) begin
            loader <= PULL;
            target <= free_pick;
          end
        end
        PULL: begin
          if (pull_last) begin
            loader <= IDLE;
            target <= '0;
          end
        end
        default: begin
          if (nosignal_taken) begin
            loader <= IDLE;
          end
        end
      endcase
    end
  end

  assign lane_load_start = (loader == OFFER) ? free_pick : '0;

  always_ff @(posedge clk) begin
    if (loader == REQUEST) begin
      peak <= 23'd0;
      subband <= ld_subband;
    end
    if ((loader == BEATS) && ld_valid) begin
      trace <= ld_trace;
      if (ld_index < 4'd4) begin
        diagonal[ld_index[1:0]] <= ld_value;
        if (beat_peak > peak) begin
          peak <= beat_peak;
        end
      end else begin
        off_diagonal[ld_index - 4'd4] <= scaled;
      end
    end
    if (loader == SCALE) begin
      diagonal[scale_count] <= {{8{scaled[15]}}, scaled};
    end
  end

  // word pairs in working-store order
  logic [2:0] pull_pair;

  always_comb begin
    pull_pair = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      if (target[l]) begin
        pull_pair = lane_load_pair[l];
      end
    end
  end

  always_comb begin
    case (pull_pair)
      3'd0: load_data = {16'd0, diagonal[1][15:0], 16'd0, diagonal[0][15:0]};
      3'd1: load_data = {16'd0, diagonal[3][15:0], 16'd0, diagonal[2][15:0]};
      3'd2: load_data = {off_diagonal[3], off_diagonal[2], off_diagonal[1], off_diagonal[0]};
      3'd3: load_data = {off_diagonal[7], off_diagonal[6], off_diagonal[5], off_diagonal[4]};
      3'd4: load_data = {off_diagonal[11], off_diagonal[10], off_diagonal[9], off_diagonal[8]};
      default: load_data = {22'd0, subband, exponent, 6'd0, trace};
    endcase
  end

  // output register, round robin over the lanes and the no-signal path
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_pick;
  logic [SOURCES-1:0] source_last;
  logic               output_load;

  for (genvar l = 0; l < LANES; l++) begin : source
    assign source_valid[l] = lane_res_valid[l];
  end
  assign source_valid[LANES] = loader == NOSIGNAL;

  always_comb begin
    source_pick = '0;
    for (int n = SOURCES - 1; n >= 0; n--) begin
      if (source_valid[n]) begin
        source_pick = '0;
        source_pick[n] = 1'b1;
      end
    end
    for (int n = SOURCES - 1; n >= 0; n--) begin
      if (source_valid[n] && (source_last < (SOURCES'(1) << n))) begin
        source_pick = '0;
        source_pick[n] = 1'b1;
      end
    end
  end

  assign output_load = (!eg_valid || eg_ready) && (source_valid != '0) && !mtest;
  assign lane_res_ready = output_load ? source_pick[LANES-1:0] : '0;
  assign nosignal_taken = output_load && source_pick[LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      source_last <= '0;
    end else if (mtest) begin
      eg_valid <= 1'b0;
    end else if (output_load) begin
      eg_valid <= 1'b1;
      source_last <= source_pick;
    end else if (eg_ready) begin
      eg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (source_pick[LANES]) begin
        eg_subband <= subband;
        eg_nosignal <= 1'b1;
        eg_exp <= 4'd0;
        eg_lam <= 64'd0;
        eg_trace <= trace;
      end else begin
        eg_nosignal <= 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (source_pick[l]) begin
            eg_subband <= lane_res_subband[l];
            eg_exp <= lane_res_exp[l];
            eg_lam <= lane_res_lam[l];
            eg_trace <= lane_res_trace[l];
          end
        end
      end
    end
  end

endmodule
