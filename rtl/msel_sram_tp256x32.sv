module msel_sram_tp256x32 (
  input  logic        clk,
  input  logic        mtest,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic [26:0] bist_tp,
  output logic        bist_fail
);

  logic        bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [7:0]  bist_a_addr;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_b_addr;
  logic        bist_data;
  logic        bist_cmp_a;
  logic        bist_cmp_b;
  logic        bist_clear;

  assign bist_en = bist_tp[0];
  assign bist_a_men = bist_tp[1];
  assign bist_a_wen = bist_tp[2];
  assign bist_a_ren = bist_tp[3];
  assign bist_a_addr = bist_tp[11:4];
  assign bist_b_men = bist_tp[12];
  assign bist_b_wen = bist_tp[13];
  assign bist_b_ren = bist_tp[14];
  assign bist_b_addr = bist_tp[22:15];
  assign bist_data = bist_tp[23];
  assign bist_cmp_a = bist_tp[24];
  assign bist_cmp_b = bist_tp[25];
  assign bist_clear = bist_tp[26];

  // functional ports blocked in memory test
  logic        macro_a_men;
  logic        macro_a_wen;
  logic        macro_a_ren;
  logic        macro_b_men;
  logic        macro_b_wen;
  logic        macro_b_ren;

  assign macro_a_men = a_men & ~mtest;
  assign macro_a_wen = a_wen & ~mtest;
  assign macro_a_ren = a_ren & ~mtest;
  assign macro_b_men = b_men & ~mtest;
  assign macro_b_wen = b_wen & ~mtest;
  assign macro_b_ren = b_ren & ~mtest;

  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (macro_a_wen),
    .A_REN       (macro_a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (macro_b_wen),
    .B_REN       (macro_b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // the macro holds its outputs between reads, so the pin registers load every cycle
  always_ff @(posedge clk) begin
    a_dout <= macro_a_dout;
    b_dout <= macro_b_dout;
  end

  // compare both ports against the background
  logic        mismatch_a;
  logic        mismatch_b;
  logic        fail_flag;

  assign mismatch_a = a_dout != {32{bist_data}};
  assign mismatch_b = b_dout != {32{bist_data}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if ((bist_cmp_a && mismatch_a) || (bist_cmp_b && mismatch_b)) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

endmodule
