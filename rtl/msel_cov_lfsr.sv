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
  function automatic logic [31:0] step16(input logic [31:0] value);
    logic [31:0] s;
    s = value;
    for (int i = 0; i < 16; i++) begin
      s = {1'b0, s[31:1]} ^ (s[0] ? TAPS : 32'd0);
    end
    return s;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (reseed) begin
      state <= SEED;
    end else if (advance) begin
      state <= step16(state);
    end
  end

  assign dither = state[29:0];

endmodule
