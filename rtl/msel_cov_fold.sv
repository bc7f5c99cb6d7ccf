module msel_cov_fold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [2:0]  in_field,
  input  logic [23:0] x,
  input  logic [23:0] next_avg,
  input  logic [29:0] dither_source,
  input  logic        fresh,
  input  logic [3:0]  k,
  output logic        out_valid,
  output logic [23:0] result
);

  // The average of the next input is registered here, because its select runs across the
  // macro pair and leaves no time for the difference in the same cycle.
  logic [23:0] avg;

  always_ff @(posedge clk) begin
    avg <= next_avg;
  end

  // dither bits of the field
  logic [9:0] dither_raw;
  logic [9:0] dither_mask;
  logic [9:0] dither;

  always_comb begin
    case (in_field)
      3'd1: dither_raw = dither_source[14:5];
      3'd2: dither_raw = dither_source[19:10];
      3'd3: dither_raw = dither_source[24:15];
      3'd4: dither_raw = dither_source[29:20];
      default: dither_raw = dither_source[9:0];
    endcase
  end

  assign dither_mask = ~(10'h3FF << k);
  assign dither = dither_raw & dither_mask;

  // difference, with the average taken as 0 for a fresh subband
  logic [23:0] avg_used;
  logic [25:0] difference;

  assign avg_used = fresh ? 24'd0 : avg;
  assign difference = {{2{x[23]}}, x} - {{2{avg_used[23]}}, avg_used} + {16'd0, dither};

  logic        stage_valid;
  logic signed [25:0] stage_difference;
  logic [23:0] stage_avg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage_difference <= difference;
    stage_avg <= avg_used;
  end

  // shift and add back (the sum always fits 24 bits)
  logic [23:0] shifted;

  assign shifted = 24'(stage_difference >>> k);
  assign result = stage_avg + shifted;
  assign out_valid = stage_valid && !flush;

endmodule
