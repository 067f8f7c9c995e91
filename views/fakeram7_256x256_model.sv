// Simulation model of the 256 x 256 single-port SRAM macro
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Power-up content
  // The macro powers up with unknown content, and the block never clears
  // addresses 240 to 255, which rows outside the image map to. Every byte
  // value appears here in place of a simulator's zeros, so a row that is
  // not masked reads as a stamp of some age and changes a result.
  initial begin
    for (int address = 0; address < 256; address++) begin
      for (int index = 0; index < 32; index++) begin
        memory[address][index*8 +: 8] = 8'(address * 37 + index * 11);
      end
    end
  end

  // A write cycle still returns the old word, as the macro does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
