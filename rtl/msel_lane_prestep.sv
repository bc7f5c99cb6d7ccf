module msel_lane_prestep (
  input  logic [16:0] re,
  input  logic [16:0] im,
  input  logic        pre_pos,
  input  logic        pre_neg,
  input  logic        up,
  output logic [19:0] x,
  output logic [19:0] y
);

  // pre-rotation by +-90 degrees and micro-rotation 0 as two signed sums of re and im
  logic        swap;
  logic        x_pre_neg;
  logic        y_pre_neg;
  logic [17:0] x_pre;
  logic [17:0] y_pre;

  assign swap = pre_pos | pre_neg;
  assign x_pre_neg = pre_neg;
  assign y_pre_neg = pre_pos;
  assign x_pre = swap ? {im[16], im} : {re[16], re};
  assign y_pre = swap ? {re[16], re} : {im[16], im};

  // x1 = x' - d*y', y1 = y' + d*x'
  logic        x_first_neg;
  logic        x_second_neg;
  logic        y_first_neg;
  logic        y_second_neg;
  logic [17:0] x_sum;
  logic [17:0] y_sum;

  assign x_first_neg = x_pre_neg;
  assign x_second_neg = y_pre_neg ^ up;
  assign y_first_neg = y_pre_neg;
  assign y_second_neg = x_pre_neg ^ ~up;
  assign x_sum = (x_pre ^ {18{x_first_neg}}) + (y_pre ^ {18{x_second_neg}}) + {17'd0, x_first_neg} + {17'd0, x_second_neg};
  assign y_sum = (y_pre ^ {18{y_first_neg}}) + (x_pre ^ {18{y_second_neg}}) + {17'd0, y_first_neg} + {17'd0, y_second_neg};

  assign x = {x_sum, 2'b00};
  assign y = {y_sum, 2'b00};

endmodule
