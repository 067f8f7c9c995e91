// Accessed cycles of each SRAM macro, bound into its wrapper
`timescale 1ns/1ps
module sram_access_count (
  input logic clk,
  input logic ce_in
);

  real    from_ns = 0.0;
  real    to_ns = 0.0;
  longint accessed = 0;
  longint unknown = 0;
  longint cycles = 0;

  // Window of the power figure, to the end of the run unless to_ns is given
  initial begin
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  // The count runs on the wrapper's free clock, since the macro's own clock
  // is gated. The access is read before the registers update at this edge,
  // so it is the value that the gate and the macro sample.
  always @(posedge clk) begin
    if ($realtime > from_ns && (to_ns <= 0.0 || $realtime <= to_ns)) begin
      cycles++;
      if (ce_in === 1'b1)
        accessed++;
      else if (ce_in !== 1'b0)
        unknown++;
    end
  end

  final
    $display("SRAM ACCESS %m %0d %0d %0d %.3f %.3f %.3f", accessed, unknown, cycles, from_ns,
             to_ns > 0.0 && to_ns < $realtime ? to_ns : $realtime, $realtime);

endmodule

bind surface_sram sram_access_count u_access_count (
  .clk   (clk),
  .ce_in (access)
);
