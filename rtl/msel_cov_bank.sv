module msel_cov_bank #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mtest,
  input  logic        mtest_end,

  input  logic        col_rd,
  input  logic        col_wr,
  input  logic        col_ld_rd,
  input  logic [5:0]  col_addr,
  input  logic        col_fresh,
  input  logic        col_keep,
  input  logic [3:0]  col_k,
  input  logic        col_beat_valid,
  input  logic [3:0]  col_beat,

  input  logic        next_a_valid,
  input  logic [4:0]  next_a_tag,
  input  logic [23:0] lane_a_value,
  input  logic        next_b_valid,
  input  logic [4:0]  next_b_tag,
  input  logic [23:0] lane_b_value,

  output logic [7:0]  spare_avg,
  input  logic        spare_load,
  input  logic [7:0]  spare_new,

  output logic [23:0] ld_value,

  input  logic [12:0] bist_sp,
  output logic [1:0]  bist_fail
);

  localparam int COLUMN = INDEX / 3;
  localparam int POSITION = INDEX % 3;
  localparam int FIRST = 5 * POSITION;
  localparam bit LOAD = INDEX < 4;
  localparam bit BYPASS = POSITION == 0;
  localparam logic [31:0] SEED = 32'h5EED0000 | 32'(INDEX + 1);

  // macro pin registers
  logic       pin_men;
  logic       pin_wen;
  logic       pin_ren;
  logic [5:0] pin_addr;
  logic       read_any;

  assign read_any = col_rd || (LOAD && col_ld_rd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
    end else begin
      pin_men <= read_any || col_wr;
      pin_wen <= col_wr;
      pin_ren <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= col_addr;
  end

  // macro pair
  logic [127:0] word;
  logic [127:0] dout;

  msel_sram_sp64x64 lower (
    .clk       (clk),
    .mtest     (mtest),
    .men       (pin_men),
    .wen       (pin_wen),
    .ren       (pin_ren),
    .addr      (pin_addr),
    .din       (word[63:0]),
    .dout      (dout[63:0]),
    .bist_sp   (bist_sp),
    .bist_fail (bist_fail[0])
  );

  msel_sram_sp64x64 upper (
    .clk       (clk),
    .mtest     (mtest),
    .men       (pin_men),
    .wen       (pin_wen),
    .ren       (pin_ren),
    .addr      (pin_addr),
    .din       (word[127:64]),
    .dout      (dout[127:64]),
    .bist_sp   (bist_sp),
    .bist_fail (bist_fail[1])
  );

  // Fold read returns three cycles after the strobe. The keep flag holds for the whole set, so
  // the word copy is decided a cycle early and the far flag stays off the 128-bit select.
  logic [2:0] fold_read;
  logic       copy;
  logic       take_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_read <= 3'd0;
      take_read <= 1'b0;
    end else if (mtest) begin
      fold_read <= 3'd0;
      take_read <= 1'b0;
    end else begin
      fold_read <= {fold_read[1:0], col_rd};
      take_read <= fold_read[1] && !col_keep;
    end
  end

  assign copy = fold_read[2];

  keep_steady : assert property (@(posedge clk) disable iff (!rst_n) take_read == (copy && !col_keep));

  // per set controls
  logic       fresh;
  logic [3:0] k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      k <= 4'd0;
    end else if (copy) begin
      fresh <= col_fresh;
      k <= col_k;
    end
  end

  logic [29:0] dither_state;

  msel_cov_lfsr #(
    .SEED (SEED)
  ) dither_source (
    .clk     (clk),
    .rst_n   (rst_n),
    .reseed  (mtest_end),
    .advance (copy),
    .dither  (dither_state)
  );

  // values of this bank on the lanes in the next cycle
  logic       a_hit;
  logic       b_hit;
  logic [4:0] a_field;
  logic [4:0] b_field;

  assign a_field = {1'b0, next_a_tag[3:0]} - 5'(FIRST);
  assign b_field = {1'b0, next_b_tag[3:0]} - 5'(FIRST);
  assign a_hit = next_a_valid && next_a_tag[4] == 1'(COLUMN) && a_field < 5'd5;
  assign b_hit = next_b_valid && next_b_tag[4] == 1'(COLUMN) && b_field < 5'd5;

  logic       lane_hit;
  logic       lane_b_hit;
  logic [2:0] lane_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hit <= 1'b0;
    end else begin
      lane_hit <= a_hit || b_hit;
    end
  end

  always_ff @(posedge clk) begin
    lane_b_hit <= b_hit;
    lane_field <= b_hit ? b_field[2:0] : a_field[2:0];
  end

  logic        x_valid;
  logic [2:0]  x_field;
  logic [23:0] x_value;
  logic [2:0]  fold_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= lane_hit && !mtest;
    end
  end

  always_ff @(posedge clk) begin
    x_field <= lane_field;
    x_value <= lane_b_hit ? lane_b_value : lane_a_value;
    fold_field <= x_field;
  end

  // average of the value on the lanes, taken a cycle ahead of the fold
  logic [23:0] next_avg;
  logic        fold_valid;
  logic [23:0] fold_result;

  always_comb begin
    case (lane_field)
      3'd1: next_avg = word[47:24];
      3'd2: next_avg = word[71:48];
      3'd3: next_avg = word[95:72];
      3'd4: next_avg = word[119:96];
      default: next_avg = word[23:0];
    endcase
    if (BYPASS && take_read) begin
      next_avg = dout[119:96];
    end
  end

  // The first value of a set (entry 4 of the first window) is on the lanes in the cycle that
  // copies the read word, so the first bank of a column takes that average from the read data.
  // No other value of a bank can meet the copy, and no fold writes the field read next.
  read_bypass : assert property (@(posedge clk) disable iff (!rst_n) !(take_read && lane_hit && !(BYPASS && lane_field == 3'd4)));
  write_clear : assert property (@(posedge clk) disable iff (!rst_n) !(fold_valid && lane_hit && fold_field == lane_field));

  msel_cov_fold fold (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (mtest),
    .in_valid      (x_valid),
    .in_field      (x_field),
    .x             (x_value),
    .next_avg      (next_avg),
    .dither_source (dither_state),
    .fresh         (fresh),
    .k             (k),
    .out_valid     (fold_valid),
    .result        (fold_result)
  );

  // write register: read word unless the pair still holds this subband
  always_ff @(posedge clk) begin
    if (take_read) begin
      word <= dout;
    end else begin
      for (int m = 0; m < 5; m++) begin
        if (fold_valid && fold_field == 3'(m)) begin
          word[24 * m +: 24] <= fold_result;
        end
      end
      if (spare_load) begin
        word[127:120] <= spare_new;
      end
    end
  end

  assign spare_avg = word[127:120];

  // load beats for the eigen engine
  logic [23:0] beat_value;
  logic [4:0]  beat_field;

  assign beat_field = {1'b0, col_beat} - 5'(FIRST);

  always_comb begin
    beat_value = 24'd0;
    if (col_beat == 4'd15) begin
      beat_value[8 * POSITION +: 8] = dout[127:120];
    end else if (beat_field < 5'd5) begin
      case (beat_field[2:0])
        3'd1: beat_value = dout[47:24];
        3'd2: beat_value = dout[71:48];
        3'd3: beat_value = dout[95:72];
        3'd4: beat_value = dout[119:96];
        default: beat_value = dout[23:0];
      endcase
    end
  end

  logic [23:0] beat_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_reg <= 24'd0;
    end else if (col_beat_valid && LOAD) begin
      beat_reg <= beat_value;
    end else begin
      beat_reg <= 24'd0;
    end
  end

  assign ld_value = beat_reg;

endmodule
