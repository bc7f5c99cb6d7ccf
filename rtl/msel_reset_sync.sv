module msel_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  // asynchronous assertion, synchronous release
  logic [1:0] async_stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // synchronous assertion and release for flops read by the other reset domain
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_pin_n};
  end

  // pin bypass in test mode
  assign arst_n = test_mode ? rst_pin_n : async_stage[1];
  assign srst_n = test_mode ? rst_pin_n : sync_stage[1];

endmodule
