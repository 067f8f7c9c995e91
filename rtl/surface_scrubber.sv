// Keeps the scrubber time S and walks both surfaces in passes, writing every
// word back with its stale entries cleared. A pass starts when S has moved
// since the last one started. Each step reads one macro of all five banks of
// a surface at one address, in a cycle that no slot uses. Left words go back
// two cycles later from the read registers, and right words wait in the
// banks' hold registers for the next free cycle.
module surface_scrubber (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  tick_shift,
  input  logic        enable,
  input  logic        clear_done,
  input  logic        time_update,
  input  logic [31:0] time_value,
  input  logic [31:0] time_value_move,
  input  logic [31:0] time_value_jump,
  input  logic [31:0] time_value_back,
  output logic        time_valid,
  output logic [31:0] time_move_threshold,
  output logic [31:0] time_jump_threshold,
  output logic [31:0] time_late_threshold,
  output logic [31:0] time_back_threshold,
  output logic [7:0]  stale_base,
  input  logic        left_busy,
  input  logic        left_update,
  input  logic [2:0]  left_update_bank,
  input  logic        left_update_macro,
  input  logic [7:0]  left_update_address,
  output logic        left_scrub_read,
  output logic        left_scrub_read_macro,
  output logic        left_scrub_write,
  output logic        left_scrub_write_macro,
  output logic [4:0]  left_scrub_write_banks,
  output logic [7:0]  left_scrub_address,
  input  logic        right_busy,
  input  logic        right_avoid,
  input  logic        right_avoid_macro,
  input  logic        right_update,
  input  logic [2:0]  right_update_bank,
  input  logic        right_update_macro,
  input  logic [7:0]  right_update_address,
  output logic        right_scrub_read,
  output logic        right_scrub_read_macro,
  output logic        right_scrub_write,
  output logic        right_scrub_write_macro,
  output logic [4:0]  right_scrub_write_banks,
  output logic [7:0]  right_scrub_address
);

  localparam int LAST_ADDRESS = utena_pkg::SURFACE_ADDRESSES - 1;

  logic [31:0] time_now;
  logic [31:0] pass_start;
  logic [31:0] pass_done;
  logic [31:0] late_step;
  logic        pass_running;
  logic        pass_begin;
  logic        pass_end;

  logic        left_active;
  logic [7:0]  left_address;
  logic [1:0]  left_done;
  logic [1:0]  left_done_next;
  logic        left_issue1;
  logic        left_issue1_macro;
  logic        left_issue2;
  logic        left_issue2_macro;
  logic [1:0]  left_free;
  logic [4:0]  left_touched;

  logic        right_active;
  logic [7:0]  right_address;
  logic [1:0]  right_done;
  logic [1:0]  right_done_next;
  logic        right_pending;
  logic        right_ready;
  logic        right_step_macro;
  logic [4:0]  right_dirty;
  logic [4:0]  right_touched;
  logic [1:0]  right_free;

  // Scrubber time and thresholds
  // The late threshold is P_done + 129 ticks. A head at or past it waits, and
  // S stays, until P_done has caught up. Right after S is set, S + 112 ticks
  // stands in for it, which rule 1 covers exactly.
  assign late_step = 32'(utena_pkg::PASS_LAG_LIMIT + 1) << tick_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_valid <= 1'b0;
      time_now <= 32'd0;
      time_move_threshold <= 32'd0;
      time_jump_threshold <= 32'd0;
      time_back_threshold <= 32'd0;
      pass_start <= 32'd0;
      pass_done <= 32'd0;
      time_late_threshold <= 32'd0;
      stale_base <= 8'd0;
    end else begin
      if (time_update) begin
        time_now <= time_value;
        time_move_threshold <= time_value_move;
        time_jump_threshold <= time_value_jump;
        time_back_threshold <= time_value_back;
      end

      if (time_update && !time_valid) begin
        time_valid <= 1'b1;
        pass_start <= time_value;
        pass_done <= time_value;
      end else if (clear_done) begin
        time_valid <= 1'b0;
      end else begin
        if (pass_begin) begin
          pass_start <= time_now;
        end
        if (pass_end) begin
          pass_done <= pass_start;
        end
      end

      if (time_update && !time_valid) begin
        time_late_threshold <= time_value_jump;
      end else begin
        time_late_threshold <= (pass_end ? pass_start : pass_done) + late_step;
      end

      stale_base <= 8'(utena_pkg::STALE_AGE - 1) - 8'(time_now >> tick_shift);
    end
  end

  // Passes
  assign pass_begin = enable && time_valid && !pass_running && time_now != pass_start;
  assign pass_end = pass_running && !left_active && !right_active;

  always_ff @(posedge clk) begin
    if (rst || clear_done) begin
      pass_running <= 1'b0;
    end else if (pass_begin) begin
      pass_running <= 1'b1;
    end else if (pass_end) begin
      pass_running <= 1'b0;
    end
  end

  // Left surface
  // A step reads one macro in every bank at the edge after next and writes it
  // back two edges later from the read registers. A write-back that meets a
  // slot access is dropped and the step is read again.
  assign left_free[0] = !left_done[0]
                     && !(left_issue1 && !left_issue1_macro)
                     && !(left_issue2 && !left_issue2_macro);
  assign left_free[1] = !left_done[1]
                     && !(left_issue1 && left_issue1_macro)
                     && !(left_issue2 && left_issue2_macro);

  assign left_scrub_address = left_address;
  assign left_scrub_read = enable && left_active && !left_busy && left_free != 2'b00;
  assign left_scrub_read_macro = !left_free[0];
  assign left_scrub_write = enable && left_issue2 && !left_busy;
  assign left_scrub_write_macro = left_issue2_macro;

  // The update one edge ahead of the write-back has cleared its word already.
  for (genvar bank = 0; bank < 5; bank++) begin : g_left_touched
    assign left_touched[bank] = left_update && left_update_bank == 3'(bank)
                             && left_update_macro == left_issue2_macro
                             && left_update_address == left_address;
  end

  assign left_scrub_write_banks = ~left_touched;

  always_comb begin
    left_done_next = left_done;
    if (left_scrub_write) begin
      left_done_next[left_issue2_macro] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_done) begin
      left_active <= 1'b0;
      left_address <= 8'd0;
      left_done <= 2'b00;
      left_issue1 <= 1'b0;
      left_issue2 <= 1'b0;
    end else begin
      left_issue1 <= left_scrub_read;
      left_issue2 <= left_issue1;

      if (pass_begin) begin
        left_active <= 1'b1;
        left_address <= 8'd0;
        left_done <= 2'b00;
      end else if (left_done_next == 2'b11) begin
        left_done <= 2'b00;
        if (left_address == 8'(LAST_ADDRESS)) begin
          left_active <= 1'b0;
        end else begin
          left_address <= left_address + 8'd1;
        end
      end else begin
        left_done <= left_done_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    left_issue1_macro <= left_scrub_read_macro;
    left_issue2_macro <= left_issue1_macro;
  end

  // Right surface
  // The right surface runs one step at a time. Its read lands in the hold
  // registers, and the write-back takes the first free cycle from the edge
  // after the hold loads. The next step's read may share that cycle on the
  // other macro. A bank whose word an update wrote in between is left out of
  // the write-back, because the update has cleared that word already.
  for (genvar bank = 0; bank < 5; bank++) begin : g_right_touched
    assign right_touched[bank] = right_update && right_update_bank == 3'(bank)
                              && right_update_macro == right_step_macro
                              && right_update_address == right_address;
  end

  assign right_scrub_address = right_address;
  assign right_scrub_write = enable && right_pending && right_ready && !right_busy
                          && !(right_avoid && right_avoid_macro == right_step_macro);
  assign right_scrub_write_macro = right_step_macro;
  assign right_scrub_write_banks = ~(right_dirty | right_touched);

  always_comb begin
    right_done_next = right_done;
    if (right_scrub_write) begin
      right_done_next[right_step_macro] = 1'b1;
    end
  end

  assign right_free[0] = !right_done_next[0] && !(right_avoid && !right_avoid_macro)
                      && !(right_pending && !right_step_macro);
  assign right_free[1] = !right_done_next[1] && !(right_avoid && right_avoid_macro)
                      && !(right_pending && right_step_macro);

  assign right_scrub_read = enable && right_active && !right_busy
                         && (!right_pending || right_scrub_write) && right_free != 2'b00
                         && right_done_next != 2'b11;
  assign right_scrub_read_macro = !right_free[0];

  always_ff @(posedge clk) begin
    if (rst || clear_done || !enable) begin
      right_pending <= 1'b0;
    end else if (right_scrub_read) begin
      right_pending <= 1'b1;
    end else if (right_scrub_write) begin
      right_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (right_scrub_read) begin
      right_step_macro <= right_scrub_read_macro;
      right_ready <= 1'b0;
      right_dirty <= 5'd0;
    end else begin
      right_ready <= 1'b1;
      right_dirty <= right_dirty | right_touched;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_done) begin
      right_active <= 1'b0;
      right_address <= 8'd0;
      right_done <= 2'b00;
    end else if (pass_begin) begin
      right_active <= 1'b1;
      right_address <= 8'd0;
      right_done <= 2'b00;
    end else if (right_done_next == 2'b11) begin
      right_done <= 2'b00;
      if (right_address == 8'(LAST_ADDRESS)) begin
        right_active <= 1'b0;
      end else begin
        right_address <= right_address + 8'd1;
      end
    end else begin
      right_done <= right_done_next;
    end
  end

endmodule
