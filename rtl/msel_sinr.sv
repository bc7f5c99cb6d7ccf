module msel_sinr #(
  parameter int EIG_TOL = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mtest,

  input  logic        eg_valid,
  output logic        eg_ready,
  input  logic [5:0]  eg_subband,
  input  logic        eg_nosignal,
  input  logic [3:0]  eg_exp,
  input  logic [63:0] eg_lam,
  input  logic [25:0] eg_trace,

  input  logic [23:0] cfg_noise_floor,

  output logic        sn_valid,
  input  logic        sn_ready,
  output logic [5:0]  sn_subband,
  output logic        sn_nosignal,
  output logic [47:0] sn_sinr
);

  localparam logic signed [12:0] SINR_MIN = -13'sd2048;
  localparam logic signed [12:0] SINR_MAX = 13'sd2047;

  function automatic logic [6:0] log2_fraction(input logic [7:0] mantissa);
    case (mantissa) inside
      [8'd0:8'd1]: log2_fraction = 7'd0;
      [8'd2:8'd4]: log2_fraction = 7'd1;
      [8'd5:8'd7]: log2_fraction = 7'd2;
      [8'd8:8'd9]: log2_fraction = 7'd3;
      [8'd10:8'd12]: log2_fraction = 7'd4;
      [8'd13:8'd15]: log2_fraction = 7'd5;
      [8'd16:8'd18]: log2_fraction = 7'd6;
      [8'd19:8'd21]: log2_fraction = 7'd7;
      [8'd22:8'd24]: log2_fraction = 7'd8;
      [8'd25:8'd27]: log2_fraction = 7'd9;
      [8'd28:8'd30]: log2_fraction = 7'd10;
      [8'd31:8'd33]: log2_fraction = 7'd11;
      [8'd34:8'd37]: log2_fraction = 7'd12;
      [8'd38:8'd40]: log2_fraction = 7'd13;
      [8'd41:8'd43]: log2_fraction = 7'd14;
      [8'd44:8'd46]: log2_fraction = 7'd15;
      [8'd47:8'd50]: log2_fraction = 7'd16;
      [8'd51:8'd53]: log2_fraction = 7'd17;
      [8'd54:8'd56]: log2_fraction = 7'd18;
      [8'd57:8'd60]: log2_fraction = 7'd19;
      [8'd61:8'd63]: log2_fraction = 7'd20;
      [8'd64:8'd67]: log2_fraction = 7'd21;
      [8'd68:8'd70]: log2_fraction = 7'd22;
      [8'd71:8'd74]: log2_fraction = 7'd23;
      [8'd75:8'd77]: log2_fraction = 7'd24;
      [8'd78:8'd81]: log2_fraction = 7'd25;
      [8'd82:8'd85]: log2_fraction = 7'd26;
      [8'd86:8'd88]: log2_fraction = 7'd27;
      [8'd89:8'd92]: log2_fraction = 7'd28;
      [8'd93:8'd96]: log2_fraction = 7'd29;
      [8'd97:8'd100]: log2_fraction = 7'd30;
      [8'd101:8'd104]: log2_fraction = 7'd31;
      [8'd105:8'd108]: log2_fraction = 7'd32;
      [8'd109:8'd111]: log2_fraction = 7'd33;
      [8'd112:8'd115]: log2_fraction = 7'd34;
      [8'd116:8'd120]: log2_fraction = 7'd35;
      [8'd121:8'd124]: log2_fraction = 7'd36;
      [8'd125:8'd128]: log2_fraction = 7'd37;
      [8'd129:8'd132]: log2_fraction = 7'd38;
      [8'd133:8'd136]: log2_fraction = 7'd39;
      [8'd137:8'd140]: log2_fraction = 7'd40;
      [8'd141:8'd145]: log2_fraction = 7'd41;
      [8'd146:8'd149]: log2_fraction = 7'd42;
      [8'd150:8'd154]: log2_fraction = 7'd43;
      [8'd155:8'd158]: log2_fraction = 7'd44;
      [8'd159:8'd163]: log2_fraction = 7'd45;
      [8'd164:8'd167]: log2_fraction = 7'd46;
      [8'd168:8'd172]: log2_fraction = 7'd47;
      [8'd173:8'd176]: log2_fraction = 7'd48;
      [8'd177:8'd181]: log2_fraction = 7'd49;
      [8'd182:8'd186]: log2_fraction = 7'd50;
      [8'd187:8'd191]: log2_fraction = 7'd51;
      [8'd192:8'd196]: log2_fraction = 7'd52;
      [8'd197:8'd200]: log2_fraction = 7'd53;
      [8'd201:8'd205]: log2_fraction = 7'd54;
      [8'd206:8'd210]: log2_fraction = 7'd55;
      [8'd211:8'd216]: log2_fraction = 7'd56;
      [8'd217:8'd221]: log2_fraction = 7'd57;
      [8'd222:8'd226]: log2_fraction = 7'd58;
      [8'd227:8'd231]: log2_fraction = 7'd59;
      [8'd232:8'd236]: log2_fraction = 7'd60;
      [8'd237:8'd242]: log2_fraction = 7'd61;
      [8'd243:8'd247]: log2_fraction = 7'd62;
      [8'd248:8'd253]: log2_fraction = 7'd63;
      [8'd254:8'd255]: log2_fraction = 7'd64;
      default: log2_fraction = 7'd64;
    endcase
  endfunction

  function automatic logic [4:0] leading_one(input logic [25:0] value);
    leading_one = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (value[i]) begin
        leading_one = 5'(i);
      end
    end
  endfunction

  // the whole pipeline stalls together on the decision stage
  logic advance;

  assign advance = !sn_valid || sn_ready;
  assign eg_ready = advance && !mtest;

  // stage 1: input register
  logic               s1_valid;
  logic [5:0]         s1_subband;
  logic               s1_nosignal;
  logic [3:0]         s1_exp;
  logic signed [15:0] s1_lam [4];
  logic [25:0]        s1_trace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (mtest) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= eg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_subband <= eg_subband;
      s1_nosignal <= eg_nosignal;
      s1_exp <= eg_exp;
      s1_trace <= eg_trace;
      for (int i = 0; i < 4; i++) begin
        s1_lam[i] <= eg_lam[16*i +: 16];
      end
    end
  end

  // far-end copy of the noise floor
  logic [23:0] noise_floor;

  always_ff @(posedge clk) begin
    noise_floor <= cfg_noise_floor;
  end

  // stage 2: sort descending, floors
  logic signed [15:0] layer1 [4];
  logic signed [15:0] layer2 [4];
  logic signed [15:0] sorted [4];
  logic [25:0]        floor_extended;
  logic [25:0]        noise;

  always_comb begin
    layer1[0] = s1_lam[0] >= s1_lam[1] ? s1_lam[0] : s1_lam[1];
    layer1[1] = s1_lam[0] >= s1_lam[1] ? s1_lam[1] : s1_lam[0];
    layer1[2] = s1_lam[2] >= s1_lam[3] ? s1_lam[2] : s1_lam[3];
    layer1[3] = s1_lam[2] >= s1_lam[3] ? s1_lam[3] : s1_lam[2];

    layer2[0] = layer1[0] >= layer1[2] ? layer1[0] : layer1[2];
    layer2[2] = layer1[0] >= layer1[2] ? layer1[2] : layer1[0];
    layer2[1] = layer1[1] >= layer1[3] ? layer1[1] : layer1[3];
    layer2[3] = layer1[1] >= layer1[3] ? layer1[3] : layer1[1];

    sorted[0] = layer2[0];
    sorted[1] = layer2[1] >= layer2[2] ? layer2[1] : layer2[2];
    sorted[2] = layer2[1] >= layer2[2] ? layer2[2] : layer2[1];
    sorted[3] = layer2[3];
  end

  assign floor_extended = {2'b00, noise_floor};
  assign noise = s1_trace > floor_extended ? s1_trace : floor_extended;

  logic              s2_valid;
  logic [5:0]        s2_subband;
  logic              s2_nosignal;
  logic [3:0]        s2_exp;
  logic [14:0]       s2_lam [4];
  logic [3:0]        s2_weak;
  logic [25:0]       s2_noise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (mtest) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  // weak eigenvalues take the value 1 so that the leading-one detector sees a defined input
  always_ff @(posedge clk) begin
    if (advance) begin
      s2_subband <= s1_subband;
      s2_nosignal <= s1_nosignal;
      s2_exp <= s1_exp;
      s2_noise <= noise;
      for (int i = 0; i < 4; i++) begin
        s2_weak[i] <= s1_nosignal || sorted[i] <= 16'(EIG_TOL);
        s2_lam[i] <= s1_nosignal || sorted[i] <= 16'(EIG_TOL) ? 15'd1 : sorted[i][14:0];
      end
    end
  end

  // stage 3: leading one and mantissa
  logic [4:0] lam_lead [4];
  logic [7:0] lam_mantissa [4];
  logic [4:0] noise_lead;
  logic [7:0] noise_mantissa;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lam_lead[i] = leading_one({11'd0, s2_lam[i]});
      lam_mantissa[i] = 8'({s2_lam[i], 8'd0} >> lam_lead[i]);
    end
    noise_lead = leading_one(s2_noise);
    noise_mantissa = 8'({s2_noise, 8'd0} >> noise_lead);
  end

  logic        s3_valid;
  logic [5:0]  s3_subband;
  logic        s3_nosignal;
  logic [3:0]  s3_exp;
  logic [3:0]  s3_weak;
  logic [3:0]  s3_lam_lead [4];
  logic [7:0]  s3_lam_mantissa [4];
  logic [4:0]  s3_noise_lead;
  logic [7:0]  s3_noise_mantissa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (mtest) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_subband <= s2_subband;
      s3_nosignal <= s2_nosignal;
      s3_exp <= s2_exp;
      s3_weak <= s2_weak;
      s3_noise_lead <= noise_lead;
      s3_noise_mantissa <= noise_mantissa;
      for (int i = 0; i < 4; i++) begin
        s3_lam_lead[i] <= lam_lead[i][3:0];
        s3_lam_mantissa[i] <= lam_mantissa[i];
      end
    end
  end

  // stage 4: table, log2 of the eigenvalues and offset of each subband
  logic [10:0]        lam_log [4];
  logic [10:0]        noise_log;
  logic signed [12:0] offset;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lam_log[i] = {1'b0, s3_lam_lead[i], 6'd0} + {4'd0, log2_fraction(s3_lam_mantissa[i])};
    end
    noise_log = {s3_noise_lead, 6'd0} + {4'd0, log2_fraction(s3_noise_mantissa)};
  end

  assign offset = signed'({3'b000, s3_exp, 6'd0}) + 13'sd128 - signed'({2'b00, noise_log});

  logic               s4_valid;
  logic [5:0]         s4_subband;
  logic               s4_nosignal;
  logic [3:0]         s4_weak;
  logic [10:0]        s4_lam_log [4];
  logic signed [12:0] s4_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (mtest) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_subband <= s3_subband;
      s4_nosignal <= s3_nosignal;
      s4_weak <= s3_weak;
      s4_offset <= offset;
      for (int i = 0; i < 4; i++) begin
        s4_lam_log[i] <= lam_log[i];
      end
    end
  end

  // stage 5: sum and clamp into the output register
  logic signed [12:0] level [4];
  logic [11:0]        clamped [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level[i] = signed'({2'b00, s4_lam_log[i]}) + s4_offset;
      if (s4_weak[i] || level[i] < SINR_MIN) begin
        clamped[i] = SINR_MIN[11:0];
      end else if (level[i] > SINR_MAX) begin
        clamped[i] = SINR_MAX[11:0];
      end else begin
        clamped[i] = level[i][11:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sn_valid <= 1'b0;
    end else if (mtest) begin
      sn_valid <= 1'b0;
    end else if (advance) begin
      sn_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sn_subband <= s4_subband;
      sn_nosignal <= s4_nosignal;
      for (int i = 0; i < 4; i++) begin
        sn_sinr[12*i +: 12] <= clamped[i];
      end
    end
  end

endmodule
