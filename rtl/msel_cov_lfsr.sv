module msel_cov_lfsr #(
  parameter logic [31:0] SEED = 32'h5EED0001
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reseed,
  input  logic        advance,
  output logic [29:0] dither
);

  localparam logic [31:0] TAPS = 32'h80200003;

  logic [31:0] state;

  // sixteen galois steps per set
  // Each next-state bit is written as the parity of the state bits that it depends on, at most
  // twelve, so that it maps to a shallow tree. Sixteen chained steps mapped to a chain of
  // fourteen xor cells, which missed the core period at the slow corner.
  function automatic logic [31:0][31:0] advance_masks();
    logic [31:0][31:0] masks;
    logic [31:0] image;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      image = 32'd1 << j;
      for (int k = 0; k < 16; k++) begin
        image = {1'b0, image[31:1]} ^ (image[0] ? TAPS : 32'd0);
      end
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = image[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] ADVANCE = advance_masks();

  logic [31:0] advanced;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      advanced[i] = ^(state & ADVANCE[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (reseed) begin
      state <= SEED;
    end else if (advance) begin
      state <= advanced;
    end
  end

  assign dither = state[29:0];

endmodule
