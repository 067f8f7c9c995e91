// Time-surface SRAM macro wrapper
module surface_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic access;
  logic ram_clk;

  assign access = enable & ~scan_en;

  // Macro clock gate
  // The macro draws its clock energy on every edge, accessed or not, so its
  // clock runs only in accessed cycles. The test enable stays low, because
  // the macro takes no access in shift and needs no edge there.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (access)
  );

endmodule
