// Trace of every SRAM access, for comparing two builds of one bench
module review_sram_trace (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [255:0] wd_in,
  input logic [255:0] stored
);

  longint    accesses = 0;
  longint    idle_edges = 0;
  bit [63:0] digest = 64'h0;

  // Accesses are folded with their time, so the same accesses a cycle apart
  // give another digest.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      accesses++;
      digest = {digest[62:0], digest[63]} ^ 64'($time) ^ {55'd0, we_in, addr_in};
      for (int part = 0; part < 4; part++) begin
        digest = digest ^ (we_in ? wd_in[64*part +: 64] : stored[64*part +: 64]);
        digest = {digest[50:0], digest[63:51]};
      end
    end else begin
      idle_edges++;
    end
  end

  final begin
    $display("TRACE %m accesses %0d idle_edges %0d digest %016h", accesses, idle_edges, digest);
  end

endmodule

bind fakeram7_256x256 review_sram_trace u_review_trace (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .stored  (memory[addr_in])
);
