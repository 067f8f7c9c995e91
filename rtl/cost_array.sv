// Window cost over the 16 disparities and its minimum. The disparities are
// swept in groups of DISP_PER_CYCLE, one group a cycle, each group taking
// two stages: the absolute differences summed along each lane, then the
// total over the lanes and a running minimum that keeps the cost of its
// neighbours on either side. The winner and both neighbour costs leave with
// cost_valid from the last group's second stage.
module cost_array #(
  parameter int DISP_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_shift,
  input  logic         lane_valid,
  input  logic [199:0] lane_left_value,
  input  logic [799:0] lane_right_value,
  input  logic [8:0]   lane_x,
  input  logic [7:0]   lane_y,
  input  logic [25:0]  lane_time,
  output logic         cost_valid,
  output logic [3:0]   cost_disparity,
  output logic [12:0]  cost_best,
  output logic [12:0]  cost_before,
  output logic [12:0]  cost_after,
  output logic [8:0]   cost_x,
  output logic [7:0]   cost_y,
  output logic [25:0]  cost_time
);

  localparam int ROWS = utena_pkg::WINDOW_ROWS;
  localparam int COLUMNS = utena_pkg::LEFT_COLUMNS;
  localparam int RIGHT_COLUMNS = utena_pkg::RIGHT_COLUMNS;
  localparam int DISPARITIES = utena_pkg::DISPARITIES;
  localparam int COST_WIDTH = utena_pkg::COST_WIDTH;
  localparam int DPC = DISP_PER_CYCLE;
  localparam int GROUPS = (DISPARITIES + DPC - 1) / DPC;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int SLICE = DPC + COLUMNS - 1;
  localparam int ROW_WIDTH = $clog2(COLUMNS * 255 + 1);

  typedef logic [ROW_WIDTH-1:0] row_cost_t;
  typedef logic [COST_WIDTH-1:0] cost_t;

  logic [GROUP_WIDTH-1:0] sum_group;
  logic sum_active;
  logic sum_clk;
  logic [7:0] left_pixel [ROWS][COLUMNS];
  logic [7:0] right_slice [ROWS][SLICE];
  row_cost_t row_sum [DPC][ROWS];
  row_cost_t row_cost [DPC][ROWS];
  logic [8:0] sum_x;
  logic [7:0] sum_y;
  logic [25:0] sum_time;

  logic search_valid;
  logic [GROUP_WIDTH-1:0] search_group;
  logic search_clk;
  logic search_first;
  cost_t total [DPC];
  logic [DPC-1:0] present;
  logic [DPC-1:0] lower [DPC];
  logic [DPC-1:0] wins;
  logic keep;
  cost_t best_next;
  logic [3:0] disparity_next;
  cost_t before_next;
  cost_t after_next;
  cost_t tail;
  logic after_pending;

  function automatic logic [7:0] distance(input logic [7:0] first, input logic [7:0] second);
    return first > second ? first - second : second - first;
  endfunction

  // Sweep control
  // lane_valid must not return before the last group has started, because the
  // group counter does not restart.
  assign sum_active = lane_valid || sum_group != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_group <= '0;
      search_valid <= 1'b0;
      search_group <= '0;
      cost_valid <= 1'b0;
    end else begin
      if (sum_active) begin
        sum_group <= sum_group == GROUP_WIDTH'(GROUPS - 1) ? '0 : sum_group + 1'b1;
      end
      search_valid <= sum_active;
      search_group <= sum_group;
      cost_valid <= search_valid && search_group == GROUP_WIDTH'(GROUPS - 1);
    end
  end

  // Right columns seen by this group
  // Columns past the window only feed disparities of 16 and up, which never win.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        left_pixel[row][column] = lane_left_value[(row*COLUMNS + column)*8 +: 8];
      end
      for (int column = 0; column < SLICE; column++) begin
        right_slice[row][column] = '0;
        for (int group = 0; group < GROUPS; group++) begin
          if (sum_group == GROUP_WIDTH'(group) && group*DPC + column < RIGHT_COLUMNS) begin
            right_slice[row][column] = lane_right_value[(row*RIGHT_COLUMNS + group*DPC + column)*8 +: 8];
          end
        end
      end
    end
  end

  // Lane sums
  always_comb begin
    for (int shift = 0; shift < DPC; shift++) begin
      for (int row = 0; row < ROWS; row++) begin
        row_sum[shift][row] = '0;
        for (int column = 0; column < COLUMNS; column++) begin
          row_sum[shift][row] += ROW_WIDTH'(distance(left_pixel[row][column], right_slice[row][column + shift]));
        end
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_active),
    .test_enable (scan_shift),
    .gated_clk   (sum_clk)
  );

  // The event fields follow the sweep because the lane registers can take the
  // next window before this result leaves.
  always_ff @(posedge sum_clk) begin
    for (int shift = 0; shift < DPC; shift++) begin
      for (int row = 0; row < ROWS; row++) begin
        row_cost[shift][row] <= row_sum[shift][row];
      end
    end
    sum_x <= lane_x;
    sum_y <= lane_y;
    sum_time <= lane_time;
  end

  // Window totals
  assign search_first = search_group == '0;

  always_comb begin
    for (int shift = 0; shift < DPC; shift++) begin
      total[shift] = '0;
      for (int row = 0; row < ROWS; row++) begin
        total[shift] += COST_WIDTH'(row_cost[shift][row]);
      end
      present[shift] = int'(search_group) * DPC + shift < DISPARITIES;
    end
  end

  // Winner of the group and the running minimum
  // A total replaces the running minimum or an earlier shift only when it is
  // strictly lower, because those belong to smaller disparities.
  always_comb begin
    for (int shift = 0; shift < DPC; shift++) begin
      for (int other = 0; other < DPC; other++) begin
        lower[shift][other] = total[shift] < total[other];
      end
    end

    for (int shift = 0; shift < DPC; shift++) begin
      wins[shift] = present[shift] && (search_first || total[shift] < cost_best);
      for (int other = 0; other < DPC; other++) begin
        if (other < shift) begin
          wins[shift] = wins[shift] && lower[shift][other];
        end else if (other > shift) begin
          wins[shift] = wins[shift] && (!present[other] || !lower[other][shift]);
        end
      end
    end

    keep = wins == '0;
  end

  // Next minimum and its neighbours
  // A winner at the last shift of its group waits for the next group's first
  // total as its upper neighbour.
  always_comb begin
    best_next = keep ? cost_best : '0;
    disparity_next = keep ? cost_disparity : '0;
    before_next = keep ? cost_before : '0;
    after_next = keep ? (after_pending ? total[0] : cost_after) : '0;
    for (int shift = 0; shift < DPC; shift++) begin
      best_next |= {COST_WIDTH{wins[shift]}} & total[shift];
      disparity_next |= {4{wins[shift]}} & 4'(int'(search_group) * DPC + shift);
      if (shift == 0) begin
        before_next |= {COST_WIDTH{wins[shift]}} & tail;
      end else begin
        before_next |= {COST_WIDTH{wins[shift]}} & total[shift - 1];
      end
      if (shift < DPC - 1) begin
        after_next |= {COST_WIDTH{wins[shift]}} & total[shift + 1];
      end
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_valid),
    .test_enable (scan_shift),
    .gated_clk   (search_clk)
  );

  // The outputs change again with the next event's first group and must be
  // taken in the cost_valid cycle.
  always_ff @(posedge search_clk) begin
    cost_best <= best_next;
    cost_disparity <= disparity_next;
    cost_before <= before_next;
    cost_after <= after_next;
    after_pending <= wins[DPC-1];
    tail <= total[DPC-1];
    cost_x <= sum_x;
    cost_y <= sum_y;
    cost_time <= sum_time;
  end

endmodule
