// Merges the two intake heads in arrival order and starts the store's slots.
// The word that reached its port register first goes first, the right one on
// a tie, and a slot also takes the other sensor's head when that one is next
// in order. Before a word goes, the time rules are checked against the
// scrubber time; a large time step either way, a tick_shift change and a core
// reset drain the slots and clear both surfaces.
module slot_scheduler #(
  parameter int DISP_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        left_head_valid,
  input  logic        left_head_marker,
  input  logic [8:0]  left_head_x,
  input  logic [7:0]  left_head_y,
  input  logic [31:0] left_head_time,
  input  logic [7:0]  left_head_arrival,
  output logic        left_head_take,
  input  logic        right_head_valid,
  input  logic        right_head_marker,
  input  logic [8:0]  right_head_x,
  input  logic [7:0]  right_head_y,
  input  logic [31:0] right_head_time,
  input  logic [7:0]  right_head_arrival,
  output logic        right_head_take,
  output logic [7:0]  arrival_count,
  output logic        engine_run,
  output logic        engine_ready,
  input  logic [3:0]  cfg_tick_shift,
  input  logic        cfg_valid,
  input  logic        cfg_load,
  input  logic        out_room,
  output logic        left_slot_start,
  output logic [3:0]  tick_shift,
  input  logic        time_valid,
  input  logic [31:0] time_move_threshold,
  input  logic [31:0] time_jump_threshold,
  input  logic [31:0] time_late_threshold,
  input  logic [31:0] time_back_threshold,
  output logic        time_update,
  output logic [31:0] time_value,
  output logic [31:0] time_value_move,
  output logic [31:0] time_value_jump,
  output logic [31:0] time_value_back,
  output logic        clear_active,
  output logic [7:0]  clear_address,
  output logic        clear_done,
  output logic        scrub_enable,
  output logic        right_read,
  output logic [2:0]  right_read_bank,
  output logic        right_read_macro,
  output logic [7:0]  right_read_address,
  output logic        right_avoid,
  output logic        right_avoid_macro,
  output logic        slot_gather,
  output logic        left_slot_update,
  output logic        left_slot_update_next,
  output logic [8:0]  left_slot_x,
  output logic [7:0]  left_slot_y,
  output logic [2:0]  left_slot_phase,
  output logic [3:0]  left_slot_word,
  output logic [7:0]  left_slot_coarse,
  output logic [7:0]  left_slot_stored,
  output logic [25:0] left_slot_time,
  output logic        left_slot_forward,
  output logic        right_slot_update,
  output logic        right_slot_update_next,
  output logic [8:0]  right_slot_x,
  output logic [7:0]  right_slot_y,
  output logic [2:0]  right_slot_phase,
  output logic [7:0]  right_slot_address,
  output logic [7:0]  right_slot_stored
);

  localparam int GROUPS = (utena_pkg::DISPARITIES + DISP_PER_CYCLE - 1) / DISP_PER_CYCLE;
  localparam int LEFT_SLOT = GROUPS > 4 ? GROUPS : 4;
  localparam int LAST_ADDRESS = utena_pkg::SURFACE_ADDRESSES - 1;

  function automatic logic reached(input logic [31:0] moment, input logic [31:0] threshold);
    return signed'(moment - threshold) >= 0;
  endfunction

  logic        clear_pending;
  logic        clear_running;
  logic [7:0]  clear_counter;
  logic        cleared;
  logic [1:0]  access_count;
  logic [3:0]  tick_pending;
  logic        clear_start;
  logic        clear_last;
  logic        run;

  logic [7:0]  order_base;
  logic [7:0]  order_next;
  logic [7:0]  order_step;
  logic [9:0]  order_span;
  logic [9:0]  order_later;
  logic [7:0]  left_rank;
  logic [7:0]  right_rank;
  logic [7:0]  left_gap;
  logic [7:0]  right_gap;
  logic        left_first;
  logic        right_first;
  logic        first_valid;
  logic        first_marker;
  logic        left_event_first;
  logic        right_event_first;

  logic [31:0] tick_mask;
  logic [31:0] tick_step;
  logic [31:0] jump_step;
  logic [31:0] back_step;
  logic [31:0] left_aligned;
  logic [31:0] right_aligned;
  logic [31:0] left_move_value;
  logic [31:0] right_move_value;
  logic [31:0] left_jump_value;
  logic [31:0] right_jump_value;
  logic [31:0] left_back_value;
  logic [31:0] right_back_value;
  logic        left_jump;
  logic        right_jump;
  logic        left_behind;
  logic        right_behind;
  logic        left_step;
  logic        right_step;
  logic        left_ahead;
  logic        right_ahead;
  logic        left_late;
  logic        right_late;
  logic        first_step;
  logic        first_ahead;
  logic        first_late;
  logic        rule_clear;
  logic        rule_wait;
  logic        rules_pass;

  logic [3:0]  busy_count;
  logic        overlap_allowed;
  logic        slot_free;
  logic        overlap_open;
  logic        pair_right;
  logic        pair_left;
  logic        start_normal;
  logic        start_overlap;
  logic        start_left;
  logic        start_right;
  logic        take_marker;

  logic [3:0]  left_slot_stage;
  logic [3:0]  right_slot_stage;
  logic        right_slot_moved;
  logic [2:0]  left_phase;
  logic [3:0]  left_word;
  logic [7:0]  left_coarse;
  logic [7:0]  right_coarse;
  logic [2:0]  right_phase;
  logic [7:0]  right_address;

  // Arrival counter
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_count <= 8'd0;
    end else begin
      arrival_count <= arrival_count + 8'd1;
    end
  end

  // Clear and settings
  // A clear writes address 0 to 239 of every macro, one address a cycle, once
  // the last slot's accesses are over. A core reset leaves one pending.
  assign clear_start = clear_pending && !clear_running && access_count == 2'd0;
  assign clear_last = clear_running && clear_counter == 8'(LAST_ADDRESS);
  assign clear_active = clear_running;
  assign clear_address = clear_counter;
  assign clear_done = clear_last;
  assign scrub_enable = !clear_pending && !clear_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_counter <= 8'd0;
      cleared <= 1'b0;
      tick_shift <= 4'(utena_pkg::TICK_SHIFT_RESET);
      tick_pending <= 4'(utena_pkg::TICK_SHIFT_RESET);
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b0;
        clear_running <= 1'b1;
        clear_counter <= 8'd0;
      end else if (clear_running) begin
        clear_counter <= clear_counter + 8'd1;
      end

      if (rule_clear) begin
        clear_pending <= 1'b1;
      end

      if (cfg_load) begin
        tick_pending <= cfg_tick_shift;
      end

      if (cfg_load && time_valid && !clear_pending && !clear_running && cfg_tick_shift != tick_shift) begin
        clear_pending <= 1'b1;
      end

      // Nothing is stored while the time is undefined, which is also the
      // case after every clear, so a new tick_shift takes effect then.
      if (!time_valid && !clear_pending && !clear_running) begin
        tick_shift <= tick_pending;
      end

      if (clear_last) begin
        clear_running <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // Pops also stop while order_base is 126 cycles old or more, so every
  // waiting word is stamped less than 128 cycles after it. This keeps the
  // 8-bit merge exact through long output stalls, clears and scrub waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_run <= 1'b0;
    end else begin
      engine_run <= (cleared || clear_last) && cfg_valid && order_span < 10'd126;
    end
  end

  // Ready for status: the same terms without the hold
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= (cleared || clear_last) && cfg_valid;
    end
  end

  assign run = cleared && cfg_valid && !clear_pending && !clear_running && !cfg_load && tick_shift == tick_pending;

  // Merged order
  // No waiting word has a stamp before order_base, so each head's distance
  // from it orders the two. A take moves the base to the later taken stamp.
  // With both heads empty it follows the counter, a few cycles behind,
  // because a word can be stamped shortly before it shows at its head.
  assign left_rank = left_head_arrival - order_base;
  assign right_rank = right_head_arrival - order_base;
  assign left_gap = left_rank - right_rank;
  assign right_gap = right_rank - left_rank;
  assign left_first = left_head_valid && (!right_head_valid || left_rank < right_rank);
  assign right_first = right_head_valid && !left_first;
  assign first_valid = left_head_valid || right_head_valid;
  assign first_marker = left_first ? left_head_marker : right_head_marker;
  assign left_event_first = left_first && !left_head_marker;
  assign right_event_first = right_first && !right_head_marker;

  // order_span counts the cycles since order_base, saturating. A take moves
  // the base by less than 128, which is exact even when the span has
  // saturated, so a saturated span stays large until both heads are empty.
  assign order_next = (left_head_take && (!right_head_take || !left_first)) ? left_head_arrival : right_head_arrival;
  assign order_step = order_next - order_base;
  assign order_later = order_span + {9'd0, order_span != 10'h3ff};

  always_ff @(posedge clk) begin
    if (rst) begin
      order_base <= 8'd0;
      order_span <= 10'd0;
    end else if (left_head_take || right_head_take) begin
      order_base <= order_next;
      order_span <= order_later - {2'b00, order_step};
    end else if (!left_head_valid && !right_head_valid) begin
      order_base <= arrival_count - 8'd4;
      order_span <= 10'd4;
    end else begin
      order_span <= order_later;
    end
  end

  // Time rules
  // The scrubber keeps its time as a timestamp on a tick boundary, and each
  // rule is a signed 32-bit comparison of a head's time with a threshold,
  // which keeps the rules right across the timestamp wrap. A head 112 ticks
  // or more behind S is a step as well. Allowed traffic is never more than 16
  // ticks behind, and a head more than 2^31 us ahead reads as behind.
  assign tick_mask = ~((32'd1 << tick_shift) - 32'd1);
  assign tick_step = 32'd1 << tick_shift;
  assign jump_step = 32'(utena_pkg::STALE_AGE) << tick_shift;
  assign back_step = 32'(utena_pkg::STALE_AGE - 1) << tick_shift;
  assign left_aligned = left_head_time & tick_mask;
  assign right_aligned = right_head_time & tick_mask;

  assign left_jump = reached(left_head_time, time_jump_threshold);
  assign right_jump = reached(right_head_time, time_jump_threshold);
  assign left_behind = !reached(left_head_time, time_back_threshold);
  assign right_behind = !reached(right_head_time, time_back_threshold);
  assign left_step = left_jump || left_behind;
  assign right_step = right_jump || right_behind;
  assign left_ahead = reached(left_head_time, time_move_threshold);
  assign right_ahead = reached(right_head_time, time_move_threshold);
  assign left_late = reached(left_head_time, time_late_threshold);
  assign right_late = reached(right_head_time, time_late_threshold);

  assign first_step = left_first ? left_step : right_step;
  assign first_ahead = left_first ? left_ahead : right_ahead;
  assign first_late = left_first ? left_late : right_late;

  // Rule 2 holds a head, and S with it, while the head is more than 128
  // ticks past P_done, at the latest until a pass that started at the
  // present S has finished. S then never runs more than 128 ticks ahead of
  // P_done, and every entry stays less than 240 ticks older than S.
  assign rule_clear = run && first_valid && time_valid && first_step;
  assign rule_wait = time_valid && first_valid && !first_step && first_late;
  assign rules_pass = !time_valid || (!first_step && !first_late);

  // Both heads' next thresholds are formed before the order is known, so the
  // adders stay off the path through the arrival comparison.
  assign left_move_value = left_aligned + tick_step;
  assign right_move_value = right_aligned + tick_step;
  assign left_jump_value = left_aligned + jump_step;
  assign right_jump_value = right_aligned + jump_step;
  assign left_back_value = left_aligned - back_step;
  assign right_back_value = right_aligned - back_step;

  assign time_update = run && first_valid && (!time_valid || (!first_step && !first_late && first_ahead));
  assign time_value = left_first ? left_aligned : right_aligned;
  assign time_value_move = left_first ? left_move_value : right_move_value;
  assign time_value_jump = left_first ? left_jump_value : right_jump_value;
  assign time_value_back = left_first ? left_back_value : right_back_value;

  // Slot start
  // The other head joins a slot only when no word of the first one's sensor
  // can lie between them: pops on one side are at least three cycles apart,
  // and a right word wins a tie. Neither head may move the scrubber time,
  // because the second is judged against S before the first one's move.
  assign slot_free = busy_count == 4'd0;
  assign overlap_open = overlap_allowed && busy_count != 4'd0;

  assign pair_right = left_event_first && right_head_valid && !right_head_marker
                   && right_gap < 8'd4 && time_valid && !first_ahead && !right_ahead && !right_behind;
  assign pair_left = right_event_first && left_head_valid && !left_head_marker
                  && left_gap < 8'd3 && time_valid && !first_ahead && !left_ahead && !left_behind
                  && out_room;

  assign start_normal = run && slot_free && rules_pass && ((left_event_first && out_room) || right_event_first);
  assign start_overlap = run && overlap_open && rules_pass && left_event_first && out_room;
  assign start_left = start_overlap || (start_normal && (left_event_first || pair_left));
  assign start_right = start_normal && (right_event_first || pair_right);
  assign take_marker = run && first_valid && first_marker && rules_pass;

  assign left_head_take = start_left || (take_marker && left_first);
  assign right_head_take = start_right || (take_marker && right_first);

  // Slot timing
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= 4'd0;
      overlap_allowed <= 1'b0;
      access_count <= 2'd0;
      left_slot_start <= 1'b0;
    end else begin
      if (start_left) begin
        busy_count <= 4'(LEFT_SLOT - 1);
      end else if (start_right) begin
        busy_count <= 4'd3;
      end else if (busy_count != 4'd0) begin
        busy_count <= busy_count - 4'd1;
      end

      // A left event may start during a right-only slot only if it was not
      // already waiting when that slot started.
      if (start_left || start_right) begin
        overlap_allowed <= !start_left && !(left_head_valid && !left_head_marker);
      end

      if (start_left || start_right) begin
        access_count <= 2'd3;
      end else if (access_count != 2'd0) begin
        access_count <= access_count - 2'd1;
      end

      left_slot_start <= start_left;
    end
  end

  // Head fields
  assign left_phase = 3'(left_head_y % 8'd5);
  assign left_word = left_head_x < 9'd2 ? 4'd0 : 4'((left_head_x - 9'd2) >> 5);
  assign left_coarse = 8'(left_head_time >> tick_shift);
  assign right_coarse = 8'(right_head_time >> tick_shift);
  assign right_phase = 3'(right_head_y % 8'd5);
  assign right_address = right_head_y - {5'd0, right_phase} + {5'd0, right_head_x[8:6]};

  // Right update read at the slot's p0, straight from the head
  assign right_read = start_right;
  assign right_read_bank = right_phase;
  assign right_read_macro = right_head_x[5];
  assign right_read_address = right_address;

  // The scrubber keeps off the macro that a right head could read next edge.
  // This must cover every right start, and must let go while rule 2 holds the
  // slots, because the scrubber then has to finish a pass alone.
  assign right_avoid = run && slot_free && right_head_valid && !right_head_marker && !rule_wait;
  assign right_avoid_macro = right_head_x[5];

  // Slot records
  always_ff @(posedge clk) begin
    if (rst) begin
      left_slot_stage <= 4'd0;
      right_slot_stage <= 4'd0;
    end else begin
      left_slot_stage <= {left_slot_stage[2:0], start_left};
      right_slot_stage <= {right_slot_stage[2:0], start_right};
    end
  end

  // When a left slot's gather meets the right-only slot's p2, that right write
  // moves one cycle later.
  always_ff @(posedge clk) begin
    if (right_slot_stage[1]) begin
      right_slot_moved <= left_slot_stage[0];
    end
  end

  // Slot accesses at the edge after next
  // A left slot gathers at p1 and writes its pixel back at p3 into the word
  // the gather read. The "next" strobes mark the update one edge ahead.
  assign slot_gather = left_slot_stage[0];
  assign left_slot_update = left_slot_stage[2];
  assign left_slot_update_next = left_slot_stage[3];
  assign right_slot_update = (right_slot_stage[1] && !left_slot_stage[0]) || (right_slot_stage[2] && right_slot_moved);
  assign right_slot_update_next = (right_slot_stage[2] && !right_slot_moved) || (right_slot_stage[3] && right_slot_moved);

  always_ff @(posedge clk) begin
    if (start_left) begin
      left_slot_x <= left_head_x;
      left_slot_y <= left_head_y;
      left_slot_phase <= left_phase;
      left_slot_word <= left_word;
      left_slot_coarse <= left_coarse;
      left_slot_stored <= left_coarse == 8'd0 ? 8'd1 : left_coarse;
      left_slot_time <= left_head_time[25:0];
      left_slot_forward <= start_overlap || (right_event_first && pair_left);
    end
  end

  always_ff @(posedge clk) begin
    if (start_right) begin
      right_slot_x <= right_head_x;
      right_slot_y <= right_head_y;
      right_slot_phase <= right_phase;
      right_slot_address <= right_address;
      right_slot_stored <= right_coarse == 8'd0 ? 8'd1 : right_coarse;
    end
  end

endmodule
