module msel_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         mtest,
  input  logic         mtest_end,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [95:0]  est_data,
  input  logic [5:0]   est_subband,
  input  logic         est_pilot,
  input  logic [1:0]   est_row,

  output logic         set_valid,
  input  logic         set_ready,
  output logic [5:0]   set_subband,
  output logic [383:0] set_h,
  output logic [95:0]  set_r,

  output logic         st_hunting,
  output logic         ev_set_drop,
  output logic         ev_beat_drop
);

  // pin registers
  logic        accept;
  logic        beat_valid;
  logic [95:0] beat_data;
  logic [5:0]  beat_subband;
  logic        beat_pilot;
  logic [1:0]  beat_row;

  assign accept = est_valid && est_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= est_data;
    beat_subband <= est_subband;
    beat_pilot <= est_pilot;
    beat_row <= est_row;
  end

  // beat order: rows 0-3, then the residual, one subband
  logic       hunting;
  logic [2:0] expected;
  logic [5:0] open_subband;
  logic       flush;
  logic       take_beat;
  logic       first_beat;
  logic       fits;
  logic       start;
  logic       append;
  logic       complete;
  logic       drop_set;
  logic       drop_beat;

  assign flush = mtest || mtest_end;
  assign take_beat = beat_valid && !flush;
  assign first_beat = !beat_pilot && beat_row == 2'd0;

  always_comb begin
    if (expected == 3'd4) begin
      fits = beat_pilot && beat_row == 2'd0;
    end else begin
      fits = !beat_pilot && beat_row == expected[1:0];
    end
    fits = fits && beat_subband == open_subband;
  end

  assign start = take_beat && first_beat && (hunting || !fits);
  assign append = take_beat && !hunting && fits;
  assign complete = append && expected == 3'd4;
  assign drop_set = take_beat && !hunting && !fits;
  assign drop_beat = take_beat && hunting && !first_beat;

  logic       hunting_next;
  logic [2:0] expected_next;

  always_comb begin
    hunting_next = hunting;
    expected_next = expected;
    if (flush) begin
      hunting_next = 1'b1;
    end else if (start) begin
      hunting_next = 1'b0;
      expected_next = 3'd1;
    end else if (complete || drop_set) begin
      hunting_next = 1'b1;
    end else if (append) begin
      expected_next = expected + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      expected <= 3'd1;
      open_subband <= 6'd0;
    end else begin
      hunting <= hunting_next;
      expected <= expected_next;
      if (start) begin
        open_subband <= beat_subband;
      end
    end
  end

  // assembly slot
  logic [383:0] asm_h;
  logic [95:0]  asm_r;
  logic [5:0]   asm_subband;
  logic         asm_done;
  logic         row_write;
  logic         pop;
  logic         move;
  logic         out_full;

  assign row_write = start || (append && !complete);
  assign pop = set_valid && set_ready;
  assign move = asm_done && (!out_full || pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (row_write && beat_row == 2'(i)) begin
        asm_h[96 * i +: 96] <= beat_data;
      end
    end
    if (complete) begin
      asm_r <= beat_data;
    end
    if (start) begin
      asm_subband <= beat_subband;
    end
  end

  logic asm_done_next;
  logic out_full_next;

  always_comb begin
    asm_done_next = asm_done;
    out_full_next = out_full;
    if (flush) begin
      asm_done_next = 1'b0;
      out_full_next = 1'b0;
    end else begin
      if (complete) begin
        asm_done_next = 1'b1;
      end else if (move) begin
        asm_done_next = 1'b0;
      end
      if (move) begin
        out_full_next = 1'b1;
      end else if (pop) begin
        out_full_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_done <= 1'b0;
      out_full <= 1'b0;
    end else begin
      asm_done <= asm_done_next;
      out_full <= out_full_next;
    end
  end

  // output slot
  always_ff @(posedge clk) begin
    if (move) begin
      set_h <= asm_h;
      set_r <= asm_r;
      set_subband <= asm_subband;
    end
  end

  assign set_valid = out_full;

  // Ready is registered, so it also drops when the beat now being accepted may
  // complete a set that has nowhere to go, one beat earlier than strictly needed.
  logic ready_next;
  logic last_beat_due;

  assign last_beat_due = !hunting_next && expected_next == 3'd4;
  assign ready_next = !flush && !(out_full_next && (asm_done_next || (last_beat_due && accept)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= ready_next;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_set_drop <= 1'b0;
      ev_beat_drop <= 1'b0;
    end else begin
      ev_set_drop <= drop_set;
      ev_beat_drop <= drop_beat;
    end
  end

  // read by the register side, so reset with the synchronous core reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      st_hunting <= 1'b1;
    end else begin
      st_hunting <= hunting;
    end
  end

endmodule
