// Flush and pattern shift through every scan chain of the routed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain table traced from the netlist under test
  `include "scan_chains.svh"

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam realtime HALF_PERIOD = 5ns;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic [3:0]  lanes = 4'h0;

  utena_spm dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (1'b1),
    .ring_rst_n       (1'b1),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .ring_in_data     (8'h00),
    .ring_in_frame    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lane_left_p      (lanes),
    .lane_left_n      (~lanes),
    .lane_left_clk_p  (1'b0),
    .lane_left_clk_n  (1'b1),
    .lane_right_p     (lanes),
    .lane_right_n     (~lanes),
    .lane_right_clk_p (1'b0),
    .lane_right_clk_n (1'b1)
  );

  // Bits shifted in and seen at scan_out, one per shift cycle
  bit   stimulus [CHAINS][$];
  logic response [CHAINS][$];
  int   fill_cycles [CHAINS];
  int   failures = 0;

  // Each chain gets zeros, then ones, then a random pattern as long as the
  // domain's longest chain, then zeros again to shift the pattern out.
  function automatic bit stimulus_bit(int cycle, int fill, int pattern);
    if (cycle < fill)
      return 1'b0;
    if (cycle < 2 * fill)
      return 1'b1;
    if (cycle < 2 * fill + pattern)
      return 1'($urandom_range(1, 0));
    return 1'b0;
  endfunction

  // Only the domain's own clock runs, so a flop on the wrong clock breaks
  // its chain here.
  task automatic shift_domain(bit ring, int first, int last);
    int longest = 0;
    int fill;
    int cycles;

    for (int chain = first; chain <= last; chain++)
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    fill = longest + 8;
    cycles = 3 * fill + longest;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        bit value;

        response[chain].push_back(scan_out[chain]);
        value = stimulus_bit(cycle, fill, longest);
        stimulus[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF_PERIOD);
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #(HALF_PERIOD);
      if (ring)
        ring_clk = 1'b0;
      else
        clk = 1'b0;
    end

    for (int chain = first; chain <= last; chain++)
      fill_cycles[chain] = fill;
  endtask

  // Cycle n shows the bit shifted in at cycle n - length, through the
  // chain's inversions. Bits from the two constant phases count for the
  // flush, the rest for the pattern.
  task automatic check_chain(int chain);
    int   length = CHAIN_LENGTH[chain];
    bit   parity = CHAIN_PARITY[chain];
    int   fill = fill_cycles[chain];
    int   flush_errors = 0;
    int   pattern_errors = 0;
    int   latency = -1;
    logic expected;

    if (length < 0) begin
      $display("chain %0d  length -     parity -  flush FAIL  pattern FAIL  (not traced in the netlist)", chain);
      failures++;
      return;
    end

    for (int cycle = length; cycle < response[chain].size(); cycle++) begin
      expected = stimulus[chain][cycle - length] ^ parity;
      if (response[chain][cycle] !== expected) begin
        if (cycle - length < 2 * fill)
          flush_errors++;
        else
          pattern_errors++;
      end
    end

    // Measured flush latency, from the first one shifted in to its arrival
    for (int cycle = fill; cycle < response[chain].size() && latency < 0; cycle++)
      if (response[chain][cycle] === ~parity)
        latency = cycle - fill;

    $display("chain %0d  length %4d  parity %0d  flush %s  pattern %s  (flush latency %0d, %0d flush and %0d pattern bits wrong)",
             chain, length, parity, flush_errors ? "FAIL" : "PASS", pattern_errors ? "FAIL" : "PASS",
             latency, flush_errors, pattern_errors);
    if (flush_errors || pattern_errors)
      failures++;
  endtask

  initial begin
    shift_domain(1'b0, 0, RING_CHAIN - 1);
    shift_domain(1'b1, RING_CHAIN, RING_CHAIN);

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (STRAY_FLOPS > 0) begin
      $display("%0d scan flops are on no chain or on more than one", STRAY_FLOPS);
      failures++;
    end

    if (failures > 0)
      $error("%0d scan shift failures", failures);
    $display("SCAN SHIFT %s", failures > 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
