module msel_lane_kinv (
  input  logic        clk,
  input  logic [19:0] value,
  input  logic        word_round,
  output logic [20:0] high_sum,
  output logic [20:0] high_carry,
  output logic        low_carry
);

  // value * 39797 = v<<15 + v<<13 - v<<10 - v<<7 - v<<4 + v<<2 + v
  logic [36:0] extended;
  logic [36:0] term15;
  logic [36:0] term13;
  logic [36:0] term10;
  logic [36:0] term7;
  logic [36:0] term4;
  logic [36:0] term2;
  logic [36:0] term0;
  logic [36:0] offset;

  assign extended = {{17{value[19]}}, value};
  assign term15 = extended << 15;
  assign term13 = extended << 13;
  assign term10 = ~(extended << 10);
  assign term7 = ~(extended << 7);
  assign term4 = ~(extended << 4);
  assign term2 = extended << 2;
  assign term0 = extended;

  // rounding constant plus the three ones of the inverted terms; word rounding adds 2 more
  // units of the 2^16 result so that (kinv(v) + 2) >>> 2 comes out of one floor
  assign offset = word_round ? 37'd163843 : 37'd32771;

  // carry-save tree
  logic [36:0] sum1;
  logic [36:0] carry1;
  logic [36:0] sum2;
  logic [36:0] carry2;
  logic [36:0] sum3;
  logic [36:0] carry3;
  logic [36:0] sum4;
  logic [36:0] carry4;
  logic [36:0] sum5;
  logic [36:0] carry5;
  logic [36:0] sum6;
  logic [36:0] carry6;

  assign sum1 = term15 ^ term13 ^ term10;
  assign carry1 = ((term15 & term13) | (term15 & term10) | (term13 & term10)) << 1;
  assign sum2 = term7 ^ term4 ^ term2;
  assign carry2 = ((term7 & term4) | (term7 & term2) | (term4 & term2)) << 1;
  assign sum3 = term0 ^ offset ^ sum1;
  assign carry3 = ((term0 & offset) | (term0 & sum1) | (offset & sum1)) << 1;
  assign sum4 = carry1 ^ sum2 ^ carry2;
  assign carry4 = ((carry1 & sum2) | (carry1 & carry2) | (sum2 & carry2)) << 1;
  assign sum5 = sum3 ^ carry3 ^ sum4;
  assign carry5 = ((sum3 & carry3) | (sum3 & sum4) | (carry3 & sum4)) << 1;
  assign sum6 = carry4 ^ sum5 ^ carry5;
  assign carry6 = ((carry4 & sum5) | (carry4 & carry5) | (sum5 & carry5)) << 1;

  // low half only gives its carry
  logic [16:0] low;

  assign low = {1'b0, sum6[15:0]} + {1'b0, carry6[15:0]};

  always_ff @(posedge clk) begin
    high_sum <= sum6[36:16];
    high_carry <= carry6[36:16];
    low_carry <= low[16];
  end

endmodule
