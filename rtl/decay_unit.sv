// Surface value of one stored stamp at the gathering event's coarse time
module decay_unit (
  input  logic [7:0] stored,
  input  logic [7:0] now,
  output logic [7:0] value
);

  localparam int NEWEST_AGE = 256 - utena_pkg::NEWER_BAND;

  logic [7:0] age;
  logic [7:0] fade;

  assign age = now - stored;

  // Seven bits of age are enough because ages of 96 and more never use the slope
  assign fade = 8'((13'(age[6:0]) * 13'd85) >> 5);

  always_comb begin
    if (stored == 8'd0) begin
      value = 8'd0;
    end else if (age >= 8'(NEWEST_AGE)) begin
      value = 8'd255;
    end else if (age >= 8'(utena_pkg::DECAY_ZERO_AGE)) begin
      value = 8'd0;
    end else begin
      value = 8'd255 - fade;
    end
  end

endmodule
