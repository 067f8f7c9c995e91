// Patch-gather crossbar and decay. The five bank rows of each window are
// turned into lanes, lane 0 holding row y-2 and lane 4 row y+2, using the
// row phase y mod 5 of the left event. Every pixel then passes a decay unit
// against the event's coarse time. The lane registers load only when a new
// window arrives and hold it for the whole sweep of the cost array.
module lane_rotate (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         win_valid,
  input  logic [199:0] win_left,
  input  logic [799:0] win_right,
  input  logic [2:0]   win_row_phase,
  input  logic [7:0]   win_now,
  input  logic [8:0]   win_x,
  input  logic [7:0]   win_y,
  input  logic [25:0]  win_time,
  output logic         lane_valid,
  output logic [199:0] lane_left_value,
  output logic [799:0] lane_right_value,
  output logic [8:0]   lane_x,
  output logic [7:0]   lane_y,
  output logic [25:0]  lane_time
);

  localparam int ROWS = utena_pkg::WINDOW_ROWS;
  localparam int LEFT_WIDTH = utena_pkg::LEFT_COLUMNS * 8;
  localparam int RIGHT_WIDTH = utena_pkg::RIGHT_COLUMNS * 8;

  logic [LEFT_WIDTH-1:0] left_row [ROWS];
  logic [RIGHT_WIDTH-1:0] right_row [ROWS];
  logic [199:0] left_value;
  logic [799:0] right_value;
  logic lane_clk;

  // Bank to lane
  // Lane l holds row y-2+l, which lives in bank (y mod 5 + l + 3) mod 5.
  always_comb begin
    for (int lane = 0; lane < ROWS; lane++) begin
      left_row[lane] = '0;
      right_row[lane] = '0;
      for (int bank = 0; bank < ROWS; bank++) begin
        if (win_row_phase == 3'((bank - lane + ROWS + 2) % ROWS)) begin
          left_row[lane] = win_left[bank*LEFT_WIDTH +: LEFT_WIDTH];
          right_row[lane] = win_right[bank*RIGHT_WIDTH +: RIGHT_WIDTH];
        end
      end
    end
  end

  // Decay
  for (genvar lane = 0; lane < ROWS; lane++) begin : g_lane
    for (genvar pixel = 0; pixel < utena_pkg::LEFT_COLUMNS; pixel++) begin : g_left
      decay_unit u_decay (
        .stored (left_row[lane][pixel*8 +: 8]),
        .now    (win_now),
        .value  (left_value[lane*LEFT_WIDTH + pixel*8 +: 8])
      );
    end
    for (genvar pixel = 0; pixel < utena_pkg::RIGHT_COLUMNS; pixel++) begin : g_right
      decay_unit u_decay (
        .stored (right_row[lane][pixel*8 +: 8]),
        .now    (win_now),
        .value  (right_value[lane*RIGHT_WIDTH + pixel*8 +: 8])
      );
    end
  end

  // Lane registers
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_left_value <= left_value;
    lane_right_value <= right_value;
    lane_x <= win_x;
    lane_y <= win_y;
    lane_time <= win_time;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= win_valid;
    end
  end

endmodule
