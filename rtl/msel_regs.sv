module msel_regs (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        axi_clk,
  input  logic        axi_arst_n,
  input  logic        axi_srst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        st_hunting,
  input  logic [6:0]  decided_count,
  input  logic [1:0]  link_mode,
  input  logic [6:0]  vote_n0,
  input  logic [6:0]  vote_n1,
  input  logic [6:0]  vote_n2,
  input  logic [6:0]  vote_n3,
  input  logic        ev_dec,
  input  logic        ev_set_folded,
  input  logic        ev_set_drop,
  input  logic        ev_beat_drop,

  output logic [3:0]  cfg_k_gram,
  output logic [3:0]  cfg_k_res,
  output logic [23:0] cfg_noise_floor,
  output logic [11:0] cfg_thr_four,
  output logic [11:0] cfg_thr_two,
  output logic [11:0] cfg_thr_div,
  output logic [10:0] cfg_hyst
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_AVG = 12'h008;
  localparam logic [11:0] ADDR_NOISE_FLOOR = 12'h00C;
  localparam logic [11:0] ADDR_THR_FOUR = 12'h010;
  localparam logic [11:0] ADDR_THR_TWO = 12'h014;
  localparam logic [11:0] ADDR_THR_DIV = 12'h018;
  localparam logic [11:0] ADDR_HYST = 12'h01C;
  localparam logic [11:0] ADDR_DEC_COUNT = 12'h020;
  localparam logic [11:0] ADDR_SET_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h028;
  localparam logic [11:0] ADDR_VOTE = 12'h02C;
  localparam logic [11:0] RESERVED_FIRST = 12'h100;
  localparam logic [11:0] RESERVED_LAST = 12'h1FC;

  // core-side counters
  logic [31:0] dec_count;
  logic [31:0] set_count;
  logic [15:0] set_drop_count;
  logic [15:0] beat_drop_count;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dec_count <= 32'd0;
      set_count <= 32'd0;
      set_drop_count <= 16'd0;
      beat_drop_count <= 16'd0;
    end else begin
      if (ev_dec) begin
        dec_count <= dec_count + 32'd1;
      end
      if (ev_set_folded) begin
        set_count <= set_count + 32'd1;
      end
      if (ev_set_drop && set_drop_count != 16'hFFFF) begin
        set_drop_count <= set_drop_count + 16'd1;
      end
      if (ev_beat_drop && beat_drop_count != 16'hFFFF) begin
        beat_drop_count <= beat_drop_count + 16'd1;
      end
    end
  end

  // handshake is enabled one cycle after the reset releases
  logic alive;

  always_ff @(posedge axi_clk or negedge axi_arst_n) begin
    if (!axi_arst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // write channels; the write takes effect on the edge that accepts the later of AW and W
  logic        aw_full;
  logic        w_full;
  logic [11:0] held_addr;
  logic [31:0] held_data;
  logic [3:0]  held_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        write_now;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign s_axi_awready = alive && !aw_full && !s_axi_bvalid;
  assign s_axi_wready = alive && !w_full && !s_axi_bvalid;
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign write_now = (aw_full || aw_fire) && (w_full || w_fire);
  assign write_addr = aw_full ? held_addr : s_axi_awaddr;
  assign write_data = w_full ? held_data : s_axi_wdata;
  assign write_strb = w_full ? held_strb : s_axi_wstrb;

  // write decode
  logic        write_reserved;
  logic        write_mapped;
  logic        write_known;
  logic [31:0] byte_mask;

  assign write_reserved = write_addr >= RESERVED_FIRST && write_addr <= RESERVED_LAST;
  assign write_mapped = write_addr[1:0] == 2'b00 && write_addr <= ADDR_VOTE;
  assign write_known = write_reserved || write_mapped;
  assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  always_ff @(posedge axi_clk or negedge axi_arst_n) begin
    if (!axi_arst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_now) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_known ? OKAY : SLVERR;
    end else begin
      if (aw_fire) begin
        aw_full <= 1'b1;
      end
      if (w_fire) begin
        w_full <= 1'b1;
      end
      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      held_addr <= s_axi_awaddr;
    end
    if (w_fire) begin
      held_data <= s_axi_wdata;
      held_strb <= s_axi_wstrb;
    end
  end

  // configuration, reset synchronously so that every far-end copy changes on one edge
  logic [3:0]  k_gram;
  logic [3:0]  k_res;
  logic [23:0] noise_floor;
  logic [11:0] thr_four;
  logic [11:0] thr_two;
  logic [11:0] thr_div;
  logic [10:0] hyst;

  logic [31:0] avg_word;
  logic [31:0] noise_floor_word;
  logic [31:0] thr_four_word;
  logic [31:0] thr_two_word;
  logic [31:0] thr_div_word;
  logic [31:0] hyst_word;

  assign avg_word = {20'd0, k_res, 4'd0, k_gram};
  assign noise_floor_word = {8'd0, noise_floor};
  assign thr_four_word = {20'd0, thr_four};
  assign thr_two_word = {20'd0, thr_two};
  assign thr_div_word = {20'd0, thr_div};
  assign hyst_word = {21'd0, hyst};

  // byte lanes merged into the addressed register
  logic [31:0] current_word;
  logic [31:0] merged;

  always_comb begin
    case (write_addr)
      ADDR_AVG: current_word = avg_word;
      ADDR_NOISE_FLOOR: current_word = noise_floor_word;
      ADDR_THR_FOUR: current_word = thr_four_word;
      ADDR_THR_TWO: current_word = thr_two_word;
      ADDR_THR_DIV: current_word = thr_div_word;
      ADDR_HYST: current_word = hyst_word;
      default: current_word = 32'd0;
    endcase
  end

  assign merged = (current_word & ~byte_mask) | (write_data & byte_mask);

  always_ff @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      k_gram <= 4'd4;
      k_res <= 4'd6;
      noise_floor <= 24'd16;
      thr_four <= 12'h200;
      thr_two <= 12'h140;
      thr_div <= 12'h0A0;
      hyst <= 11'h020;
    end else if (write_now) begin
      case (write_addr)
        ADDR_AVG: begin
          k_gram <= merged[3:0];
          k_res <= merged[11:8];
        end
        ADDR_NOISE_FLOOR: noise_floor <= merged[23:0];
        ADDR_THR_FOUR: thr_four <= merged[11:0];
        ADDR_THR_TWO: thr_two <= merged[11:0];
        ADDR_THR_DIV: thr_div <= merged[11:0];
        ADDR_HYST: hyst <= merged[10:0];
        default: ;
      endcase
    end
  end

  // clamped configuration for the core
  assign cfg_k_gram = k_gram > 4'd10 ? 4'd10 : k_gram;
  assign cfg_k_res = k_res > 4'd10 ? 4'd10 : k_res;
  assign cfg_noise_floor = noise_floor == 24'd0 ? 24'd1 : noise_floor;
  assign cfg_thr_four = thr_four;
  assign cfg_thr_two = thr_two;
  assign cfg_thr_div = thr_div;
  assign cfg_hyst = hyst;

  // read channel
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_known;

  assign status = {14'd0, link_mode, 1'b0, decided_count, 4'd0, st_hunting, bist_fail && bist_done, bist_done, bist_busy};

  always_comb begin
    read_known = 1'b1;
    case (s_axi_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = status;
      ADDR_AVG: read_value = avg_word;
      ADDR_NOISE_FLOOR: read_value = noise_floor_word;
      ADDR_THR_FOUR: read_value = thr_four_word;
      ADDR_THR_TWO: read_value = thr_two_word;
      ADDR_THR_DIV: read_value = thr_div_word;
      ADDR_HYST: read_value = hyst_word;
      ADDR_DEC_COUNT: read_value = dec_count;
      ADDR_SET_COUNT: read_value = set_count;
      ADDR_DROP_COUNT: read_value = {beat_drop_count, set_drop_count};
      ADDR_VOTE: read_value = {1'b0, vote_n3, 1'b0, vote_n2, 1'b0, vote_n1, 1'b0, vote_n0};
      default: begin
        read_value = 32'd0;
        read_known = s_axi_araddr >= RESERVED_FIRST && s_axi_araddr <= RESERVED_LAST;
      end
    endcase
  end

  assign s_axi_arready = alive && !s_axi_rvalid;

  always_ff @(posedge axi_clk or negedge axi_arst_n) begin
    if (!axi_arst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
    end else if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_known ? OKAY : SLVERR;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
