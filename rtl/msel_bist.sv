module msel_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_busy,

  output logic        mtest,
  output logic        mtest_end,

  output logic [12:0] bist_sp,
  output logic [26:0] bist_tp,
  input  logic [11:0] bist_fail_cov,
  input  logic [1:0]  bist_fail_ws,
  input  logic        bist_fail_sinr
);

  // passes over the macros and March C- elements
  localparam logic [1:0] PASS_SP = 2'd0;
  localparam logic [1:0] PASS_TP_A = 2'd1;
  localparam logic [1:0] PASS_TP_B = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    ENTER_QUIET,
    ENTER_SWITCH,
    ENTER_SETTLE,
    ENTER_WAIT,
    MARCH,
    DRAIN,
    EXIT_QUIET,
    EXIT_SWITCH,
    EXIT_SETTLE,
    EXIT_WAIT
  } state_t;

  state_t     state;
  logic [1:0] pass;
  logic [2:0] element;
  logic [7:0] address;
  logic       slot;
  logic [1:0] drain_count;

  // start on a rising edge of the registered pin; both samples reset to 1, so a pin held high through a reset starts nothing
  logic start_sampled;
  logic start_previous;
  logic start_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sampled <= 1'b1;
      start_previous <= 1'b1;
    end else begin
      start_sampled <= bist_start;
      start_previous <= start_sampled;
    end
  end

  assign start_edge = start_sampled && !start_previous;

  // element decode: M0 w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0, M5 r0
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       expect_bit;
  logic [7:0] last_address;
  logic       last_slot;
  logic       element_last;

  always_comb begin
    element_reads = element != 3'd0;
    element_writes = element != 3'd5;
    element_down = element == 3'd3 || element == 3'd4;
    expect_bit = element == 3'd2 || element == 3'd4;
    last_address = pass == PASS_SP ? 8'd63 : 8'd255;
    last_slot = !(element_reads && element_writes) || slot;
    element_last = last_slot && (element_down ? address == 8'd0 : address == last_address);
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= PASS_SP;
      element <= 3'd0;
      address <= 8'd0;
      slot <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state <= ENTER_QUIET;
          end
        end
        ENTER_QUIET: state <= ENTER_SWITCH;
        ENTER_SWITCH: state <= ENTER_SETTLE;
        ENTER_SETTLE: state <= ENTER_WAIT;
        ENTER_WAIT: begin
          state <= MARCH;
          pass <= PASS_SP;
          element <= 3'd0;
          address <= 8'd0;
          slot <= 1'b0;
        end
        MARCH: begin
          if (!last_slot) begin
            slot <= 1'b1;
          end else begin
            slot <= 1'b0;
            if (!element_last) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? last_address : 8'd0;
            end else begin
              state <= DRAIN;
              drain_count <= 2'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            if (pass == PASS_TP_B) begin
              state <= EXIT_QUIET;
            end else begin
              state <= MARCH;
              pass <= pass + 2'd1;
              element <= 3'd0;
              address <= 8'd0;
            end
          end
        end
        EXIT_QUIET: state <= EXIT_SWITCH;
        EXIT_SWITCH: state <= EXIT_SETTLE;
        EXIT_SETTLE: state <= EXIT_WAIT;
        EXIT_WAIT: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // access of the current cycle
  logic read_now;
  logic write_now;

  assign read_now = state == MARCH && element_reads && !slot;
  assign write_now = state == MARCH && element_writes && (slot || !element_reads);

  // compare two cycles after each read, when the data reaches the wrapper's pin register
  logic read_delayed;
  logic expect_delayed;
  logic port_b_delayed;

  // pass and port travel with each read to its compare
  logic pass_is_sp_bundle;
  logic pass_is_sp_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_is_sp_bundle <= 1'b0;
      pass_is_sp_delayed <= 1'b0;
    end else begin
      pass_is_sp_bundle <= pass == PASS_SP;
      pass_is_sp_delayed <= pass_is_sp_bundle;
    end
  end

  // registered bundles
  logic       next_en;
  logic       next_data;
  logic       compare_now;
  logic       compare_expect;
  logic       compare_port_b;
  logic       clear_now;

  // the kit allows no access in the cycle before and after a change of the BIST enable, so two quiet cycles sit on each side
  assign next_en = state == ENTER_SETTLE || state == ENTER_WAIT || state == MARCH || state == DRAIN || state == EXIT_QUIET;
  assign clear_now = state == ENTER_QUIET;

  assign compare_now = read_delayed;
  assign compare_expect = expect_delayed;
  assign compare_port_b = port_b_delayed;

  // a compare and a write never fall in the same cycle, so the shared data bit serves both
  logic write_bit;

  assign write_bit = element == 3'd1 || element == 3'd3;
  assign next_data = compare_now ? compare_expect : write_bit;

  logic bundle_read;
  logic bundle_expect;
  logic bundle_port_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mtest <= 1'b0;
      mtest_end <= 1'b0;
      bist_sp <= 13'd0;
      bist_tp <= 27'd0;
      bundle_read <= 1'b0;
      bundle_expect <= 1'b0;
      bundle_port_b <= 1'b0;
      read_delayed <= 1'b0;
      expect_delayed <= 1'b0;
      port_b_delayed <= 1'b0;
    end else begin
      mtest <= (state == IDLE && start_edge) || (state != IDLE && state != EXIT_WAIT);
      mtest_end <= state == EXIT_SETTLE;

      bundle_read <= read_now;
      bundle_expect <= expect_bit;
      bundle_port_b <= pass == PASS_TP_B;
      read_delayed <= bundle_read;
      expect_delayed <= bundle_expect;
      port_b_delayed <= bundle_port_b;

      bist_sp[0] <= next_en;
      bist_sp[1] <= pass == PASS_SP && (read_now || write_now);
      bist_sp[2] <= pass == PASS_SP && write_now;
      bist_sp[3] <= pass == PASS_SP && read_now;
      bist_sp[9:4] <= address[5:0];
      bist_sp[10] <= next_data;
      bist_sp[11] <= compare_now && !compare_port_b && pass_is_sp_delayed;
      bist_sp[12] <= clear_now;

      bist_tp[0] <= next_en;
      bist_tp[1] <= pass == PASS_TP_A && (read_now || write_now);
      bist_tp[2] <= pass == PASS_TP_A && write_now;
      bist_tp[3] <= pass == PASS_TP_A && read_now;
      bist_tp[11:4] <= address;
      bist_tp[12] <= pass == PASS_TP_B && (read_now || write_now);
      bist_tp[13] <= pass == PASS_TP_B && write_now;
      bist_tp[14] <= pass == PASS_TP_B && read_now;
      bist_tp[22:15] <= address;
      bist_tp[23] <= next_data;
      bist_tp[24] <= compare_now && !compare_port_b && !pass_is_sp_delayed;
      bist_tp[25] <= compare_now && compare_port_b;
      bist_tp[26] <= clear_now;
    end
  end

  // result and status, read by the register side
  logic fail_any;

  assign fail_any = |bist_fail_cov || |bist_fail_ws || bist_fail_sinr;

  logic done_flag;
  logic fail_flag;
  logic busy_flag;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done_flag <= 1'b0;
      fail_flag <= 1'b0;
      busy_flag <= 1'b0;
    end else if (state == IDLE && start_edge) begin
      done_flag <= 1'b0;
      fail_flag <= 1'b0;
      busy_flag <= 1'b1;
    end else if (state == EXIT_WAIT) begin
      done_flag <= 1'b1;
      fail_flag <= fail_any;
      busy_flag <= 1'b0;
    end
  end

  assign bist_done = done_flag;
  assign bist_fail = done_flag && fail_flag;
  assign bist_busy = busy_flag;

endmodule
