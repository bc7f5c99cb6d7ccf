`timescale 1ns/1ps

module tb_decide_rate;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic srst_n = 1'b0;

  always #3.636 clk = !clk;

  logic        sn_valid = 1'b0;
  logic        sn_ready;
  logic [5:0]  sn_subband = 6'd0;
  logic        sn_nosignal = 1'b0;
  logic [47:0] sn_sinr = 48'd0;

  logic [11:0] cfg_thr_four = 12'd0;
  logic [11:0] cfg_thr_two = 12'd0;
  logic [11:0] cfg_thr_div = 12'd0;
  logic [10:0] cfg_hyst = 11'd0;
  logic        cfg_rate_enable = 1'b0;
  logic [11:0] cfg_loss_single = 12'd0;
  logic [11:0] cfg_loss_div = 12'd0;
  logic [11:0] cfg_loss_two = 12'd0;
  logic [11:0] cfg_loss_four = 12'd0;

  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [5:0]  dec_subband;
  logic [1:0]  dec_mode;
  logic [1:0]  dec_link_mode;
  logic [11:0] dec_sinr;

  logic        ev_dec;
  logic [6:0]  vote_n0;
  logic [6:0]  vote_n1;
  logic [6:0]  vote_n2;
  logic [6:0]  vote_n3;
  logic [1:0]  link_mode;
  logic [6:0]  decided_count;
  logic        bist_fail_sinr;

  msel_decide dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst_n          (srst_n),
    .mtest           (1'b0),
    .mtest_end       (1'b0),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_subband      (sn_subband),
    .sn_nosignal     (sn_nosignal),
    .sn_sinr         (sn_sinr),
    .cfg_thr_four    (cfg_thr_four),
    .cfg_thr_two     (cfg_thr_two),
    .cfg_thr_div     (cfg_thr_div),
    .cfg_hyst        (cfg_hyst),
    .cfg_rate_enable (cfg_rate_enable),
    .cfg_loss_single (cfg_loss_single),
    .cfg_loss_div    (cfg_loss_div),
    .cfg_loss_two    (cfg_loss_two),
    .cfg_loss_four   (cfg_loss_four),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_subband     (dec_subband),
    .dec_mode        (dec_mode),
    .dec_link_mode   (dec_link_mode),
    .dec_sinr        (dec_sinr),
    .ev_dec          (ev_dec),
    .vote_n0         (vote_n0),
    .vote_n1         (vote_n1),
    .vote_n2         (vote_n2),
    .vote_n3         (vote_n3),
    .link_mode       (link_mode),
    .decided_count   (decided_count),
    .bist_sp         (13'd0),
    .bist_fail_sinr  (bist_fail_sinr)
  );

  localparam int LIMIT = 8192;

  logic [255:0] words [LIMIT + 1];
  string        case_file;
  int           count;
  int           errors = 0;
  int           cycles;

  task automatic check(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL decision %0d %s: got %0d, expected %0d", index, name, got, want);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("FAIL no +case file");
      $finish;
    end
    $readmemh(case_file, words);
    count = int'(words[0]);
    if (count < 1 || count > LIMIT) begin
      $display("FAIL decision count %0d in %s", count, case_file);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    srst_n = 1'b1;
    @(negedge clk);

    for (int index = 0; index < count; index++) begin
      logic [255:0] word;
      word = words[index + 1];

      // configuration two edges ahead, so the far-end copies hold it
      cfg_rate_enable = word[60];
      cfg_loss_single = word[75:64];
      cfg_loss_div = word[91:80];
      cfg_loss_two = word[107:96];
      cfg_loss_four = word[123:112];
      cfg_hyst = word[138:128];
      cfg_thr_four = word[155:144];
      cfg_thr_two = word[171:160];
      cfg_thr_div = word[187:176];
      repeat (2) @(negedge clk);

      sn_sinr = word[47:0];
      sn_subband = word[53:48];
      sn_nosignal = word[56];
      sn_valid = 1'b1;
      while (!sn_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      sn_valid = 1'b0;

      cycles = 0;
      while (!dec_valid && cycles < 100) begin
        @(negedge clk);
        cycles++;
      end
      check("dec_valid", index, 32'(dec_valid), 32'd1);
      check("dec_subband", index, 32'(dec_subband), 32'(word[53:48]));
      check("dec_mode", index, 32'(dec_mode), 32'(word[193:192]));
      check("dec_link_mode", index, 32'(dec_link_mode), 32'(word[197:196]));
      check("dec_sinr", index, 32'(dec_sinr), 32'(word[219:208]));
      dec_ready = 1'b1;
      @(negedge clk);
      dec_ready = 1'b0;
    end

    if (errors == 0) begin
      $display("PASS decide_rate: %0d decisions", count);
    end else begin
      $display("FAIL decide_rate: %0d errors in %0d decisions", errors, count);
    end
    $finish;
  end

endmodule
