`timescale 1ns / 1ps

module scan_tb;

  // CHAINS and LENGTH[] of the stitched layout
  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int COMPARED = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_phase = 1'b0;
  logic est_valid = 1'b0;
  logic est_ready;
  logic [95:0] est_data = '0;
  logic [5:0] est_subband = '0;
  logic est_pilot = 1'b0;
  logic [1:0] est_row = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [5:0] dec_subband;
  logic [1:0] dec_mode;
  logic [1:0] dec_link_mode;
  logic [11:0] dec_sinr;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_aresetn = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  msel_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_subband   (est_subband),
    .est_pilot     (est_pilot),
    .est_row       (est_row),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_subband   (dec_subband),
    .dec_mode      (dec_mode),
    .dec_link_mode (dec_link_mode),
    .dec_sinr      (dec_sinr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  always #(PERIOD / 2) clk = ~clk;

  // pseudo-random pattern of each chain, and the bits already shifted in
  logic [15:0] lfsr [CHAINS];
  logic history [CHAINS][$];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
      scan_in[chain] = lfsr[chain][0];
      history[chain].push_back(lfsr[chain][0]);
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Between rising edges m and m + 1 the last flop of a chain of L holds the bit that went in before edge m - L + 1.
    for (int edge_count = 0; edge_count < longest + COMPARED; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_count - LENGTH[chain] + 1;
        if (source >= 0 && checked[chain] < COMPARED) begin
          checked[chain]++;
          if (scan_out[chain] !== history[chain][source]) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d out as %b, shifted in as %b", chain, source, scan_out[chain], history[chain][source]);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != COMPARED) begin
        $error("chain %0d does not shift", chain);
      end
    end
    $finish;
  end

endmodule
