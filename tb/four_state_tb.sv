// Control outputs after each reset, in four-state simulation
`timescale 1ns/1ps
module four_state_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 9'h000;
  logic [8:0]  scan_out;
  logic [3:0]  lanes = 4'h0;
  int          errors = 0;

  utena_spm dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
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

  always #0.4705 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Control outputs of the block and of its PHY ports
  task automatic expect_known(string when);
    logic [38:0] controls;

    controls = {m_axis_tvalid, ring_out_frame, ring_out_data, scan_out,
                dut.u_phy_left.pop, dut.u_phy_right.pop,
                dut.u_phy_left.lane_ctrl, dut.u_phy_right.lane_ctrl,
                dut.u_store.engine_run, m_axis_tvalid && m_axis_tready};
    if ($isunknown(controls)) begin
      $display("ERROR %s: a control output is unknown at %0t: %b", when, $time, controls);
      errors++;
    end
  endtask

  task automatic watch(string when, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      expect_known(when);
    end
  endtask

  initial begin
    // Power-on: both resets together
    repeat (4) @(posedge ring_clk);
    expect_known("power-on reset");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watch("after power-on reset", 2000);

    // Core reset alone
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    watch("during core reset", 20);
    core_rst_n = 1'b1;
    watch("after core reset", 1000);

    // Ring reset alone
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    watch("during ring reset", 20);
    ring_rst_n = 1'b1;
    watch("after ring reset", 1000);

    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
