// Top of the time-surface store: the slot scheduler, the scrubber and the
// ten banks. The scheduler's slots and the scrubber's steps become commands
// for the edge after next, which each bank registers before it drives its
// macros. The cut window is registered in the banks at edge 8, and the left
// event's fields beside it here.
module surface_store #(
  parameter int DISP_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_shift,
  input  logic         left_head_valid,
  input  logic         left_head_marker,
  input  logic [8:0]   left_head_x,
  input  logic [7:0]   left_head_y,
  input  logic [31:0]  left_head_time,
  input  logic [7:0]   left_head_arrival,
  output logic         left_head_take,
  input  logic         right_head_valid,
  input  logic         right_head_marker,
  input  logic [8:0]   right_head_x,
  input  logic [7:0]   right_head_y,
  input  logic [31:0]  right_head_time,
  input  logic [7:0]   right_head_arrival,
  output logic         right_head_take,
  output logic [7:0]   arrival_count,
  output logic         engine_run,
  output logic         engine_ready,
  input  logic [3:0]   cfg_tick_shift,
  input  logic         cfg_valid,
  input  logic         cfg_load,
  input  logic         out_room,
  output logic         left_slot_start,
  output logic         win_valid,
  output logic [199:0] win_left,
  output logic [799:0] win_right,
  output logic [7:0]   win_now,
  output logic [8:0]   win_x,
  output logic [7:0]   win_y,
  output logic [25:0]  win_time
);

  localparam int LEFT_PIXELS = utena_pkg::LEFT_COLUMNS;
  localparam int RIGHT_PIXELS = utena_pkg::RIGHT_COLUMNS;

  logic [3:0]  tick_shift;
  logic        time_valid;
  logic [31:0] time_move_threshold;
  logic [31:0] time_jump_threshold;
  logic [31:0] time_late_threshold;
  logic [31:0] time_back_threshold;
  logic        time_update;
  logic [31:0] time_value;
  logic [31:0] time_value_move;
  logic [31:0] time_value_jump;
  logic [31:0] time_value_back;
  logic [7:0]  stale_base;
  logic        clear_active;
  logic [7:0]  clear_address;
  logic        clear_done;
  logic        scrub_enable;

  logic        right_read;
  logic [2:0]  right_read_bank;
  logic        right_read_macro;
  logic [7:0]  right_read_address;
  logic        right_avoid;
  logic        right_avoid_macro;

  logic        gather;
  logic        left_update;
  logic        left_update_next;
  logic [8:0]  left_slot_x;
  logic [7:0]  left_slot_y;
  logic [2:0]  left_slot_phase;
  logic [3:0]  left_slot_word;
  logic [7:0]  left_slot_coarse;
  logic [7:0]  left_slot_stored;
  logic [25:0] left_slot_time;
  logic        left_slot_forward;
  logic        right_update;
  logic        right_update_next;
  logic [8:0]  right_slot_x;
  logic [7:0]  right_slot_y;
  logic [2:0]  right_slot_phase;
  logic [7:0]  right_slot_address;
  logic [7:0]  right_slot_stored;

  logic [7:0]  left_address;
  logic        left_busy;
  logic        right_busy;

  logic        left_scrub_read;
  logic        left_scrub_read_macro;
  logic        left_scrub_write;
  logic        left_scrub_write_macro;
  logic [4:0]  left_scrub_write_banks;
  logic [7:0]  left_scrub_address;
  logic        right_scrub_read;
  logic        right_scrub_read_macro;
  logic        right_scrub_write;
  logic        right_scrub_write_macro;
  logic [4:0]  right_scrub_write_banks;
  logic [7:0]  right_scrub_address;

  logic                    cut;
  logic [5:0]              cut_offset;
  logic [LEFT_PIXELS-1:0]  left_columns;
  logic [RIGHT_PIXELS-1:0] right_columns;
  logic [9:0]              forward_row;
  logic [9:0]              forward_column;
  logic                    forward;

  // Scheduler
  slot_scheduler #(
    .DISP_PER_CYCLE (DISP_PER_CYCLE)
  ) u_scheduler (
    .clk                    (clk),
    .rst                    (rst),
    .left_head_valid        (left_head_valid),
    .left_head_marker       (left_head_marker),
    .left_head_x            (left_head_x),
    .left_head_y            (left_head_y),
    .left_head_time         (left_head_time),
    .left_head_arrival      (left_head_arrival),
    .left_head_take         (left_head_take),
    .right_head_valid       (right_head_valid),
    .right_head_marker      (right_head_marker),
    .right_head_x           (right_head_x),
    .right_head_y           (right_head_y),
    .right_head_time        (right_head_time),
    .right_head_arrival     (right_head_arrival),
    .right_head_take        (right_head_take),
    .arrival_count          (arrival_count),
    .engine_run             (engine_run),
    .engine_ready           (engine_ready),
    .cfg_tick_shift         (cfg_tick_shift),
    .cfg_valid              (cfg_valid),
    .cfg_load               (cfg_load),
    .out_room               (out_room),
    .left_slot_start        (left_slot_start),
    .tick_shift             (tick_shift),
    .time_valid             (time_valid),
    .time_move_threshold    (time_move_threshold),
    .time_jump_threshold    (time_jump_threshold),
    .time_late_threshold    (time_late_threshold),
    .time_back_threshold    (time_back_threshold),
    .time_update            (time_update),
    .time_value             (time_value),
    .time_value_move        (time_value_move),
    .time_value_jump        (time_value_jump),
    .time_value_back        (time_value_back),
    .clear_active           (clear_active),
    .clear_address          (clear_address),
    .clear_done             (clear_done),
    .scrub_enable           (scrub_enable),
    .right_read             (right_read),
    .right_read_bank        (right_read_bank),
    .right_read_macro       (right_read_macro),
    .right_read_address     (right_read_address),
    .right_avoid            (right_avoid),
    .right_avoid_macro      (right_avoid_macro),
    .slot_gather            (gather),
    .left_slot_update       (left_update),
    .left_slot_update_next  (left_update_next),
    .left_slot_x            (left_slot_x),
    .left_slot_y            (left_slot_y),
    .left_slot_phase        (left_slot_phase),
    .left_slot_word         (left_slot_word),
    .left_slot_coarse       (left_slot_coarse),
    .left_slot_stored       (left_slot_stored),
    .left_slot_time         (left_slot_time),
    .left_slot_forward      (left_slot_forward),
    .right_slot_update      (right_update),
    .right_slot_update_next (right_update_next),
    .right_slot_x           (right_slot_x),
    .right_slot_y           (right_slot_y),
    .right_slot_phase       (right_slot_phase),
    .right_slot_address     (right_slot_address),
    .right_slot_stored      (right_slot_stored)
  );

  // Slot accesses at the edge after next
  assign left_address = left_slot_y - {5'd0, left_slot_phase} + {5'd0, left_slot_x[8:6]};
  assign left_busy = gather | left_update;
  assign right_busy = gather | right_update;

  // Scrubber
  surface_scrubber u_scrubber (
    .clk                     (clk),
    .rst                     (rst),
    .tick_shift              (tick_shift),
    .enable                  (scrub_enable),
    .clear_done              (clear_done),
    .time_update             (time_update),
    .time_value              (time_value),
    .time_value_move         (time_value_move),
    .time_value_jump         (time_value_jump),
    .time_value_back         (time_value_back),
    .time_valid              (time_valid),
    .time_move_threshold     (time_move_threshold),
    .time_jump_threshold     (time_jump_threshold),
    .time_late_threshold     (time_late_threshold),
    .time_back_threshold     (time_back_threshold),
    .stale_base              (stale_base),
    .left_busy               (left_busy),
    .left_update             (left_update_next),
    .left_update_bank        (left_slot_phase),
    .left_update_macro       (left_slot_x[5]),
    .left_update_address     (left_address),
    .left_scrub_read         (left_scrub_read),
    .left_scrub_read_macro   (left_scrub_read_macro),
    .left_scrub_write        (left_scrub_write),
    .left_scrub_write_macro  (left_scrub_write_macro),
    .left_scrub_write_banks  (left_scrub_write_banks),
    .left_scrub_address      (left_scrub_address),
    .right_busy              (right_busy),
    .right_avoid             (right_avoid),
    .right_avoid_macro       (right_avoid_macro),
    .right_update            (right_update_next),
    .right_update_bank       (right_slot_phase),
    .right_update_macro      (right_slot_x[5]),
    .right_update_address    (right_slot_address),
    .right_scrub_read        (right_scrub_read),
    .right_scrub_read_macro  (right_scrub_read_macro),
    .right_scrub_write       (right_scrub_write),
    .right_scrub_write_macro (right_scrub_write_macro),
    .right_scrub_write_banks (right_scrub_write_banks),
    .right_scrub_address     (right_scrub_address)
  );

  // Window cut controls
  // The banks register these a cycle before the cut. The right event's stamp
  // is forwarded when it came first in merged order and its pixel lies in the
  // right window.
  assign cut = left_update;
  assign cut_offset = left_slot_x[5:0] - 6'd2;

  for (genvar p = 0; p < RIGHT_PIXELS; p++) begin : g_columns
    logic [10:0] column;

    assign column = {2'b00, left_slot_x} + 11'(p) - 11'd2;
    assign right_columns[p] = !column[10] && column < 11'(utena_pkg::IMAGE_WIDTH);
  end

  assign left_columns = right_columns[LEFT_PIXELS-1:0];

  assign forward_row = {2'b00, right_slot_y} + 10'd2 - {2'b00, left_slot_y};
  assign forward_column = {1'b0, right_slot_x} + 10'd2 - {1'b0, left_slot_x};
  assign forward = left_slot_forward && forward_row <= 10'd4 && forward_column < 10'(RIGHT_PIXELS);

  // Banks
  surface_bank #(
    .RIGHT  (1'b0),
    .BANK   (0)
  ) u_left_bank_0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (1'b0),
    .read_bank         (3'd0),
    .read_macro        (1'b0),
    .read_address      (8'd0),
    .update            (left_update),
    .update_bank       (left_slot_phase),
    .update_macro      (left_slot_x[5]),
    .update_address    (left_address),
    .update_pixel      (left_slot_x[4:0]),
    .update_value      (left_slot_stored),
    .scrub_read        (left_scrub_read),
    .scrub_read_macro  (left_scrub_read_macro),
    .scrub_write       (left_scrub_write),
    .scrub_write_macro (left_scrub_write_macro),
    .scrub_write_banks (left_scrub_write_banks),
    .scrub_address     (left_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (left_columns),
    .cut_replace       (1'b1),
    .cut_bank          (left_slot_phase),
    .cut_pixel         (5'd2),
    .cut_value         (left_slot_stored),
    .window            (win_left[39:0])
  );

  surface_bank #(
    .RIGHT  (1'b0),
    .BANK   (1)
  ) u_left_bank_1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (1'b0),
    .read_bank         (3'd0),
    .read_macro        (1'b0),
    .read_address      (8'd0),
    .update            (left_update),
    .update_bank       (left_slot_phase),
    .update_macro      (left_slot_x[5]),
    .update_address    (left_address),
    .update_pixel      (left_slot_x[4:0]),
    .update_value      (left_slot_stored),
    .scrub_read        (left_scrub_read),
    .scrub_read_macro  (left_scrub_read_macro),
    .scrub_write       (left_scrub_write),
    .scrub_write_macro (left_scrub_write_macro),
    .scrub_write_banks (left_scrub_write_banks),
    .scrub_address     (left_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (left_columns),
    .cut_replace       (1'b1),
    .cut_bank          (left_slot_phase),
    .cut_pixel         (5'd2),
    .cut_value         (left_slot_stored),
    .window            (win_left[79:40])
  );

  surface_bank #(
    .RIGHT  (1'b0),
    .BANK   (2)
  ) u_left_bank_2 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (1'b0),
    .read_bank         (3'd0),
    .read_macro        (1'b0),
    .read_address      (8'd0),
    .update            (left_update),
    .update_bank       (left_slot_phase),
    .update_macro      (left_slot_x[5]),
    .update_address    (left_address),
    .update_pixel      (left_slot_x[4:0]),
    .update_value      (left_slot_stored),
    .scrub_read        (left_scrub_read),
    .scrub_read_macro  (left_scrub_read_macro),
    .scrub_write       (left_scrub_write),
    .scrub_write_macro (left_scrub_write_macro),
    .scrub_write_banks (left_scrub_write_banks),
    .scrub_address     (left_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (left_columns),
    .cut_replace       (1'b1),
    .cut_bank          (left_slot_phase),
    .cut_pixel         (5'd2),
    .cut_value         (left_slot_stored),
    .window            (win_left[119:80])
  );

  surface_bank #(
    .RIGHT  (1'b0),
    .BANK   (3)
  ) u_left_bank_3 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (1'b0),
    .read_bank         (3'd0),
    .read_macro        (1'b0),
    .read_address      (8'd0),
    .update            (left_update),
    .update_bank       (left_slot_phase),
    .update_macro      (left_slot_x[5]),
    .update_address    (left_address),
    .update_pixel      (left_slot_x[4:0]),
    .update_value      (left_slot_stored),
    .scrub_read        (left_scrub_read),
    .scrub_read_macro  (left_scrub_read_macro),
    .scrub_write       (left_scrub_write),
    .scrub_write_macro (left_scrub_write_macro),
    .scrub_write_banks (left_scrub_write_banks),
    .scrub_address     (left_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (left_columns),
    .cut_replace       (1'b1),
    .cut_bank          (left_slot_phase),
    .cut_pixel         (5'd2),
    .cut_value         (left_slot_stored),
    .window            (win_left[159:120])
  );

  surface_bank #(
    .RIGHT  (1'b0),
    .BANK   (4)
  ) u_left_bank_4 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (1'b0),
    .read_bank         (3'd0),
    .read_macro        (1'b0),
    .read_address      (8'd0),
    .update            (left_update),
    .update_bank       (left_slot_phase),
    .update_macro      (left_slot_x[5]),
    .update_address    (left_address),
    .update_pixel      (left_slot_x[4:0]),
    .update_value      (left_slot_stored),
    .scrub_read        (left_scrub_read),
    .scrub_read_macro  (left_scrub_read_macro),
    .scrub_write       (left_scrub_write),
    .scrub_write_macro (left_scrub_write_macro),
    .scrub_write_banks (left_scrub_write_banks),
    .scrub_address     (left_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (left_columns),
    .cut_replace       (1'b1),
    .cut_bank          (left_slot_phase),
    .cut_pixel         (5'd2),
    .cut_value         (left_slot_stored),
    .window            (win_left[199:160])
  );

  surface_bank #(
    .RIGHT  (1'b1),
    .BANK   (0)
  ) u_right_bank_0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (right_read),
    .read_bank         (right_read_bank),
    .read_macro        (right_read_macro),
    .read_address      (right_read_address),
    .update            (right_update),
    .update_bank       (right_slot_phase),
    .update_macro      (right_slot_x[5]),
    .update_address    (right_slot_address),
    .update_pixel      (right_slot_x[4:0]),
    .update_value      (right_slot_stored),
    .scrub_read        (right_scrub_read),
    .scrub_read_macro  (right_scrub_read_macro),
    .scrub_write       (right_scrub_write),
    .scrub_write_macro (right_scrub_write_macro),
    .scrub_write_banks (right_scrub_write_banks),
    .scrub_address     (right_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (right_columns),
    .cut_replace       (forward),
    .cut_bank          (right_slot_phase),
    .cut_pixel         (forward_column[4:0]),
    .cut_value         (right_slot_stored),
    .window            (win_right[159:0])
  );

  surface_bank #(
    .RIGHT  (1'b1),
    .BANK   (1)
  ) u_right_bank_1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (right_read),
    .read_bank         (right_read_bank),
    .read_macro        (right_read_macro),
    .read_address      (right_read_address),
    .update            (right_update),
    .update_bank       (right_slot_phase),
    .update_macro      (right_slot_x[5]),
    .update_address    (right_slot_address),
    .update_pixel      (right_slot_x[4:0]),
    .update_value      (right_slot_stored),
    .scrub_read        (right_scrub_read),
    .scrub_read_macro  (right_scrub_read_macro),
    .scrub_write       (right_scrub_write),
    .scrub_write_macro (right_scrub_write_macro),
    .scrub_write_banks (right_scrub_write_banks),
    .scrub_address     (right_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (right_columns),
    .cut_replace       (forward),
    .cut_bank          (right_slot_phase),
    .cut_pixel         (forward_column[4:0]),
    .cut_value         (right_slot_stored),
    .window            (win_right[319:160])
  );

  surface_bank #(
    .RIGHT  (1'b1),
    .BANK   (2)
  ) u_right_bank_2 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (right_read),
    .read_bank         (right_read_bank),
    .read_macro        (right_read_macro),
    .read_address      (right_read_address),
    .update            (right_update),
    .update_bank       (right_slot_phase),
    .update_macro      (right_slot_x[5]),
    .update_address    (right_slot_address),
    .update_pixel      (right_slot_x[4:0]),
    .update_value      (right_slot_stored),
    .scrub_read        (right_scrub_read),
    .scrub_read_macro  (right_scrub_read_macro),
    .scrub_write       (right_scrub_write),
    .scrub_write_macro (right_scrub_write_macro),
    .scrub_write_banks (right_scrub_write_banks),
    .scrub_address     (right_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (right_columns),
    .cut_replace       (forward),
    .cut_bank          (right_slot_phase),
    .cut_pixel         (forward_column[4:0]),
    .cut_value         (right_slot_stored),
    .window            (win_right[479:320])
  );

  surface_bank #(
    .RIGHT  (1'b1),
    .BANK   (3)
  ) u_right_bank_3 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (right_read),
    .read_bank         (right_read_bank),
    .read_macro        (right_read_macro),
    .read_address      (right_read_address),
    .update            (right_update),
    .update_bank       (right_slot_phase),
    .update_macro      (right_slot_x[5]),
    .update_address    (right_slot_address),
    .update_pixel      (right_slot_x[4:0]),
    .update_value      (right_slot_stored),
    .scrub_read        (right_scrub_read),
    .scrub_read_macro  (right_scrub_read_macro),
    .scrub_write       (right_scrub_write),
    .scrub_write_macro (right_scrub_write_macro),
    .scrub_write_banks (right_scrub_write_banks),
    .scrub_address     (right_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (right_columns),
    .cut_replace       (forward),
    .cut_bank          (right_slot_phase),
    .cut_pixel         (forward_column[4:0]),
    .cut_value         (right_slot_stored),
    .window            (win_right[639:480])
  );

  surface_bank #(
    .RIGHT  (1'b1),
    .BANK   (4)
  ) u_right_bank_4 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .stale_base        (stale_base),
    .clear             (clear_active),
    .clear_address     (clear_address),
    .gather            (gather),
    .gather_y          (left_slot_y),
    .gather_phase      (left_slot_phase),
    .gather_word       (left_slot_word),
    .read              (right_read),
    .read_bank         (right_read_bank),
    .read_macro        (right_read_macro),
    .read_address      (right_read_address),
    .update            (right_update),
    .update_bank       (right_slot_phase),
    .update_macro      (right_slot_x[5]),
    .update_address    (right_slot_address),
    .update_pixel      (right_slot_x[4:0]),
    .update_value      (right_slot_stored),
    .scrub_read        (right_scrub_read),
    .scrub_read_macro  (right_scrub_read_macro),
    .scrub_write       (right_scrub_write),
    .scrub_write_macro (right_scrub_write_macro),
    .scrub_write_banks (right_scrub_write_banks),
    .scrub_address     (right_scrub_address),
    .cut               (cut),
    .cut_offset        (cut_offset),
    .cut_columns       (right_columns),
    .cut_replace       (forward),
    .cut_bank          (right_slot_phase),
    .cut_pixel         (forward_column[4:0]),
    .cut_value         (right_slot_stored),
    .window            (win_right[799:640])
  );

  // Left event fields beside the window
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= left_update_next;
    end
  end

  always_ff @(posedge clk) begin
    if (left_update_next) begin
      win_now <= left_slot_coarse;
      win_x <= left_slot_x;
      win_y <= left_slot_y;
      win_time <= left_slot_time;
    end
  end

endmodule
