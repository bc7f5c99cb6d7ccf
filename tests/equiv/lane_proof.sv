module lane_proof #(
  parameter bit STRICT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mtest,

  output logic        load_free,
  input  logic        load_start,
  output logic        load_pull,
  output logic [2:0]  load_pair,
  input  logic [63:0] load_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_subband,
  output logic [3:0]  res_exp,
  output logic [63:0] res_lam,
  output logic [25:0] res_trace,

  output logic        ws_a_men,
  output logic        ws_a_wen,
  output logic        ws_a_ren,
  output logic [7:0]  ws_a_addr,
  output logic [31:0] ws_a_data,
  input  logic [31:0] ws_a_dout,
  output logic        ws_b_men,
  output logic        ws_b_wen,
  output logic        ws_b_ren,
  output logic [7:0]  ws_b_addr,
  output logic [31:0] ws_b_data,
  input  logic [31:0] ws_b_dout
);

  logic [31:0] ws_a_din;
  logic [31:0] ws_b_din;

  msel_lane lane (
    .ws_a_din (ws_a_din),
    .ws_b_din (ws_b_din),
    .*
  );

  // A data pin counts only in a cycle in which its port writes, unless every cycle is compared.
  assign ws_a_data = (STRICT || (ws_a_men && ws_a_wen)) ? ws_a_din : 32'd0;
  assign ws_b_data = (STRICT || (ws_b_men && ws_b_wen)) ? ws_b_din : 32'd0;

  // the ports are compared from the cycle after the first reset
  (* keep *) logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

endmodule
