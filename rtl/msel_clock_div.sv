module msel_clock_div (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_clk
);

  // axi_phase high in one cycle passes the next clk pulse
  msel_clock_gate gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
