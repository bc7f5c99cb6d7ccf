module msel_lane_xy #(
  parameter bit VECTOR = 1'b0
) (
  input  logic        clk,
  input  logic [2:0]  step,
  input  logic        load,
  input  logic        load_skip_first,
  input  logic [19:0] x_in,
  input  logic [19:0] y_in,
  input  logic        first_up,
  input  logic        second_up,
  output logic        first_up_used,
  output logic        second_up_used,
  output logic [19:0] x,
  output logic [19:0] y
);

  // micro-rotations 2*step and 2*step+1 in one cycle
  logic [19:0] x_source;
  logic [19:0] y_source;

  assign x_source = load ? x_in : x;
  assign y_source = load ? y_in : y;

  // first micro-rotation, shift 2*step rounded to nearest
  logic [20:0] x_first_shift;
  logic [20:0] y_first_shift;
  logic        up_first;
  logic [19:0] x_first;
  logic [19:0] y_first;

  assign x_first_shift = $signed({x_source, 1'b0}) >>> {step, 1'b0};
  assign y_first_shift = $signed({y_source, 1'b0}) >>> {step, 1'b0};
  assign up_first = VECTOR ? y_source[19] : first_up;
  assign x_first = x_source + (y_first_shift[20:1] ^ {20{up_first}}) + {19'd0, y_first_shift[0] ^ up_first};
  assign y_first = y_source + (x_first_shift[20:1] ^ {20{~up_first}}) + {19'd0, x_first_shift[0] ^ ~up_first};

  // an input that already carries the first micro-rotation bypasses it
  logic [19:0] x_middle;
  logic [19:0] y_middle;

  assign x_middle = (load && load_skip_first) ? x_in : x_first;
  assign y_middle = (load && load_skip_first) ? y_in : y_first;

  // second micro-rotation, shift 2*step+1 rounded to nearest
  logic [20:0] x_second_shift;
  logic [20:0] y_second_shift;
  logic        up_second;
  logic [19:0] x_second;
  logic [19:0] y_second;

  assign x_second_shift = $signed({x_middle[19], x_middle}) >>> {step, 1'b0};
  assign y_second_shift = $signed({y_middle[19], y_middle}) >>> {step, 1'b0};
  assign up_second = VECTOR ? y_middle[19] : second_up;
  assign x_second = x_middle + (y_second_shift[20:1] ^ {20{up_second}}) + {19'd0, y_second_shift[0] ^ up_second};
  assign y_second = y_middle + (x_second_shift[20:1] ^ {20{~up_second}}) + {19'd0, x_second_shift[0] ^ ~up_second};

  assign first_up_used = up_first;
  assign second_up_used = up_second;

  always_ff @(posedge clk) begin
    x <= x_second;
    y <= y_second;
  end

endmodule
