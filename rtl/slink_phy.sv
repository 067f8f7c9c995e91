// Sensor-link PHY hard macro, ports only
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
endmodule
