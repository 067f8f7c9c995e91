// Parabolic refinement of the winning disparity and the depth event. The
// first stage forms the spread |C(d-1) - C(d+1)| and the curvature
// C(d-1) + C(d+1) - 2 C(d). The second stage finds the fraction
// trunc(8 * spread / curvature) by comparing eight times the spread with all
// eight multiples of the curvature at once, applies the sign, and packs the
// event.
module subpixel_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        cost_valid,
  input  logic [3:0]  cost_disparity,
  input  logic [12:0] cost_best,
  input  logic [12:0] cost_before,
  input  logic [12:0] cost_after,
  input  logic [8:0]  cost_x,
  input  logic [7:0]  cost_y,
  input  logic [25:0] cost_time,
  output logic        fit_valid,
  output logic [63:0] fit_event
);

  localparam int COST_WIDTH = utena_pkg::COST_WIDTH;
  localparam int PRODUCT_WIDTH = COST_WIDTH + 4;

  logic [COST_WIDTH-1:0] spread;
  logic [COST_WIDTH:0] curvature;
  logic negative;

  logic step_valid;
  logic [3:0] step_disparity;
  logic [COST_WIDTH-1:0] step_best;
  logic [COST_WIDTH-1:0] step_spread;
  logic [COST_WIDTH:0] step_curvature;
  logic step_negative;
  logic [8:0] step_x;
  logic [7:0] step_y;
  logic [25:0] step_time;

  logic [8:1] reached;
  logic [3:0] magnitude;
  logic [4:0] fraction;
  logic [7:0] disparity;

  // Spread and curvature
  assign negative = cost_after > cost_before;
  assign spread = negative ? cost_after - cost_before : cost_before - cost_after;
  assign curvature = {1'b0, cost_before} + {1'b0, cost_after} - {cost_best, 1'b0};

  always_ff @(posedge clk) begin
    step_disparity <= cost_disparity;
    step_best <= cost_best;
    step_spread <= spread;
    step_curvature <= curvature;
    step_negative <= negative;
    step_x <= cost_x;
    step_y <= cost_y;
    step_time <= cost_time;
  end

  // Fraction by parallel compare
  always_comb begin
    for (int multiple = 1; multiple <= 8; multiple++) begin
      reached[multiple] = {1'b0, step_spread, 3'b0} >= PRODUCT_WIDTH'(step_curvature) * PRODUCT_WIDTH'(multiple);
    end
  end

  // Thermometer to binary
  // The count runs from 0 to 8 because the spread never exceeds the curvature.
  assign magnitude[3] = reached[8];
  assign magnitude[2] = reached[4] && !reached[8];
  assign magnitude[1] = (reached[2] && !reached[4]) || (reached[6] && !reached[8]);
  assign magnitude[0] = (reached[1] && !reached[2]) || (reached[3] && !reached[4])
                     || (reached[5] && !reached[6]) || (reached[7] && !reached[8]);

  // Disparity in 4.4
  always_comb begin
    if (step_disparity == 4'd0 || step_disparity == 4'd15) begin
      fraction = '0;
    end else if (step_negative) begin
      fraction = 5'd0 - {1'b0, magnitude};
    end else begin
      fraction = {1'b0, magnitude};
    end
    disparity = {step_disparity, 4'b0} + {{3{fraction[4]}}, fraction};
  end

  always_ff @(posedge clk) begin
    fit_event <= {step_x, step_y, disparity, step_best, step_time};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      step_valid <= cost_valid;
      fit_valid <= step_valid;
    end
  end

endmodule
