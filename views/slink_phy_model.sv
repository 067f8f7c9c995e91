// Sensor-link PHY, simulation model fed from slink_phy_feed_pkg
module slink_phy (
  input  logic [3:0]  lane_p,
  input  logic [3:0]  lane_n,
  input  logic        lclk_p,
  input  logic        lclk_n,
  output logic [31:0] rx_word,
  output logic        rx_valid,
  output logic        link_up,
  input  logic        pop,
  input  logic [7:0]  lane_ctrl,
  input  logic        clk
);

  int side = -1;
  logic [31:0] idle_word = 32'h0;

  initial begin
    side = slink_phy_feed_pkg::attach($sformatf("%m"));
    idle_word = side == slink_phy_feed_pkg::RIGHT ? 32'hC2B2_AE35 : 32'h2545_F491;
    rx_word = 32'h0;
    rx_valid = 1'b0;
    link_up = 1'b0;
  end

  // Outputs change at the falling edge, which lies inside the PHY's output
  // window after the rising edge and keeps them clear of the intake's sampling.
  // With rx_valid low the port promises nothing about rx_word, so the model
  // shows a new pseudo-random word in every such cycle, with bit 31 set about
  // half the time, instead of holding the last word shown.
  always @(negedge clk) begin
    slink_phy_feed_pkg::phy_outputs_t outputs;

    if (side >= 0) begin
      outputs = slink_phy_feed_pkg::step(side, pop, lane_ctrl, {lane_p, lane_n, lclk_p, lclk_n});
      idle_word ^= idle_word << 13;
      idle_word ^= idle_word >> 17;
      idle_word ^= idle_word << 5;
      rx_word <= outputs.valid ? outputs.word : idle_word;
      rx_valid <= outputs.valid;
      link_up <= outputs.up;
    end
  end

endmodule
