module linkflag_mask (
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

  logic [31:0] read_data;

  msel_top dut (
    .s_axi_rdata (read_data),
    .*
  );

  // Two fields of the read data are hidden, each only while the word in the read data register came from a read
  // of its register: bit 20 of a STATUS read (0x004) and bits 7:0 of an ID read (0x000). Such a word stays from
  // the axi_clk edge that accepts the read until one accepts a read of another address or the AXI reset clears
  // the register. Every other bit, and these bits of every other register, are compared.
  logic status_loaded;
  logic id_loaded;

  always_ff @(posedge clk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      status_loaded <= 1'b0;
      id_loaded <= 1'b0;
    end else if ((axi_phase || scan_en) && s_axi_arvalid && s_axi_arready) begin
      status_loaded <= s_axi_araddr == 12'h004;
      id_loaded <= s_axi_araddr == 12'h000;
    end
  end

  assign s_axi_rdata = {read_data[31:21], read_data[20] && !status_loaded, read_data[19:8],
                        read_data[7:0] & {8{!id_loaded}}};

  // the remaining read data bits are compared from the first AXI reset on
  (* keep *) logic axi_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!s_axi_aresetn) begin
      axi_reset_seen <= 1'b1;
    end
  end

endmodule
