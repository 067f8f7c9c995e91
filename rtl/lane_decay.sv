// Decay and lane registers between the store and the cost array. Lane b is
// bank b of both surfaces, so each left row meets the right row of its own
// bank, and the cost sums over all five lanes in any order. Every pixel passes
// a decay unit against the event's coarse time, and the lane registers load
// only when a new window arrives and hold it for the whole sweep of the cost
// array.
module lane_decay (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_shift,
  input  logic         win_valid,
  input  logic [199:0] win_left,
  input  logic [799:0] win_right,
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

  localparam int LEFT_PIXELS = utena_pkg::WINDOW_ROWS * utena_pkg::LEFT_COLUMNS;
  localparam int RIGHT_PIXELS = utena_pkg::WINDOW_ROWS * utena_pkg::RIGHT_COLUMNS;

  logic [199:0] left_value;
  logic [799:0] right_value;
  logic lane_clk;

  // Decay
  // The window arrives bank-major, which is already the lane order.
  for (genvar pixel = 0; pixel < LEFT_PIXELS; pixel++) begin : g_left
    decay_unit u_decay (
      .stored (win_left[pixel*8 +: 8]),
      .now    (win_now),
      .value  (left_value[pixel*8 +: 8])
    );
  end

  for (genvar pixel = 0; pixel < RIGHT_PIXELS; pixel++) begin : g_right
    decay_unit u_decay (
      .stored (win_right[pixel*8 +: 8]),
      .now    (win_now),
      .value  (right_value[pixel*8 +: 8])
    );
  end

  // Lane registers
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_shift),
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
