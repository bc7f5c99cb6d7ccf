module msel_sram_sp64x64 (
  input  logic        clk,
  input  logic        mtest,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic [12:0] bist_sp,
  output logic        bist_fail
);

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clear;

  assign bist_en = bist_sp[0];
  assign bist_men = bist_sp[1];
  assign bist_wen = bist_sp[2];
  assign bist_ren = bist_sp[3];
  assign bist_addr = bist_sp[9:4];
  assign bist_data = bist_sp[10];
  assign bist_cmp = bist_sp[11];
  assign bist_clear = bist_sp[12];

  // functional port blocked in memory test
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;

  assign macro_men = men & ~mtest;
  assign macro_wen = wen & ~mtest;
  assign macro_ren = ren & ~mtest;

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // the macro holds its output between reads, so the pin register loads every cycle
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // compare against the background
  logic        mismatch;
  logic        fail_flag;

  assign mismatch = dout != {64{bist_data}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if (bist_cmp && mismatch) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

endmodule
