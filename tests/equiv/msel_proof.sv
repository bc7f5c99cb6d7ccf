module msel_proof #(
  parameter bit GUARD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_phase,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [95:0] est_data,
  input  logic [5:0]  est_subband,
  input  logic        est_pilot,
  input  logic [1:0]  est_row,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [5:0]  dec_subband,
  output logic [1:0]  dec_mode,
  output logic [1:0]  dec_link_mode,
  output logic [11:0] dec_sinr,

  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  msel_top dut (.*);

  // write channels as seen at the ports
  logic        axi_edge;
  logic        aw_fire;
  logic        w_fire;
  logic        aw_held;
  logic        w_held;
  logic [11:0] held_addr;
  logic [31:0] held_data;
  logic [3:0]  held_strb;

  // the AXI side advances only on gated clock edges
  assign axi_edge = axi_phase || scan_en;
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;

  always_ff @(posedge clk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else if (axi_edge) begin
      if ((aw_held || aw_fire) && (w_held || w_fire)) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        aw_held <= aw_held || aw_fire;
        w_held <= w_held || w_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_edge && aw_fire) begin
      held_addr <= s_axi_awaddr;
    end
    if (axi_edge && w_fire) begin
      held_data <= s_axi_wdata;
      held_strb <= s_axi_wstrb;
    end
  end

  // RATE_CTRL bit 0 is never written with 1
  logic        write_now;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        enable_write;

  assign write_now = axi_edge && (aw_held || aw_fire) && (w_held || w_fire);
  assign write_addr = aw_held ? held_addr : s_axi_awaddr;
  assign write_data = w_held ? held_data : s_axi_wdata;
  assign write_strb = w_held ? held_strb : s_axi_wstrb;
  assign enable_write = write_now && write_addr == 12'h100 && write_strb[0] && write_data[0];

  if (GUARD) begin : guard
    always_comb begin
      rate_disabled : assume (!enable_write);
    end

    // AXI reset held for four edges, counted from power-up
    logic [2:0] reset_edges = 3'd0;
    logic       reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (s_axi_aresetn || test_mode) begin
        reset_edges <= 3'd0;
      end else if (axi_edge && reset_edges != 3'd4) begin
        reset_edges <= reset_edges + 3'd1;
      end
      if (reset_edges == 3'd4) begin
        reset_seen <= 1'b1;
      end
    end

    always_comb begin
      if (reset_seen) begin
        enable_held : assert (!dut.regs.rate_enable);
      end
    end
  end

endmodule
