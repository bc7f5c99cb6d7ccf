module msel_cov_column #(
  parameter int INDEX = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mtest,
  input  logic        mtest_end,

  input  logic        col_rd,
  input  logic        col_fresh,
  input  logic [3:0]  col_k,

  input  logic        next_a_valid,
  input  logic [4:0]  next_a_tag,
  input  logic [23:0] lane_a_value,
  input  logic        next_b_valid,
  input  logic [4:0]  next_b_tag,
  input  logic [23:0] lane_b_value,

  input  logic [23:0] spare_avg,
  output logic        spare_load,
  output logic [23:0] spare_new
);

  localparam int COLUMN = INDEX - 6;
  localparam logic [31:0] SEED = 32'h5EED0000 | 32'(INDEX + 1);
  localparam logic [4:0] TAG = {1'(COLUMN), 4'd15};

  // the banks take their read word three cycles after the strobe
  logic [2:0] fold_read;
  logic       copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_read <= 3'd0;
    end else if (mtest) begin
      fold_read <= 3'd0;
    end else begin
      fold_read <= {fold_read[1:0], col_rd};
    end
  end

  assign copy = fold_read[2];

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

  // sixteenth value on the lanes in the next cycle
  logic        a_hit;
  logic        b_hit;
  logic        lane_hit;
  logic        lane_b_hit;

  assign a_hit = next_a_valid && next_a_tag == TAG;
  assign b_hit = next_b_valid && next_b_tag == TAG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hit <= 1'b0;
    end else begin
      lane_hit <= a_hit || b_hit;
    end
  end

  always_ff @(posedge clk) begin
    lane_b_hit <= b_hit;
  end

  logic        x_valid;
  logic [23:0] x_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= lane_hit && !mtest;
    end
  end

  always_ff @(posedge clk) begin
    x_value <= lane_b_hit ? lane_b_value : lane_a_value;
  end

  // The spare bytes hold still from the read copy to the last fold of a set, so the average
  // register of the fold takes them a cycle early and ends the path from the banks.
  logic        fold_valid;
  logic [23:0] fold_result;

  msel_cov_fold fold (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (mtest),
    .in_valid      (x_valid),
    .in_field      (3'd0),
    .x             (x_value),
    .next_avg      (spare_avg),
    .dither_source (dither_state),
    .fresh         (fresh),
    .k             (k),
    .out_valid     (fold_valid),
    .result        (fold_result)
  );

  // result back to the spare bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_load <= 1'b0;
    end else begin
      spare_load <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    spare_new <= fold_result;
  end

endmodule
