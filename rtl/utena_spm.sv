// Utena-SPM stereo event-matching engine, top level
module utena_spm #(
  parameter int DISP_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic [3:0]  lane_left_p,
  input  logic [3:0]  lane_left_n,
  input  logic        lane_left_clk_p,
  input  logic        lane_left_clk_n,
  input  logic [3:0]  lane_right_p,
  input  logic [3:0]  lane_right_n,
  input  logic        lane_right_clk_p,
  input  logic        lane_right_clk_n
);

  // Resets
  logic core_rst_synced_n;
  logic ring_rst_synced_n;
  logic rst;
  logic ring_rst;

  // PHY ports
  logic [31:0] left_rx_word;
  logic        left_rx_valid;
  logic        left_link_up;
  logic        left_pop;
  logic [7:0]  left_lane_ctrl;
  logic [31:0] right_rx_word;
  logic        right_rx_valid;
  logic        right_link_up;
  logic        right_pop;
  logic [7:0]  right_lane_ctrl;

  // Intake heads
  logic        left_head_valid;
  logic        left_head_marker;
  logic [8:0]  left_head_x;
  logic [7:0]  left_head_y;
  logic [31:0] left_head_time;
  logic [7:0]  left_head_arrival;
  logic        left_head_take;
  logic        left_drop;
  logic        left_link_status;
  logic        right_head_valid;
  logic        right_head_marker;
  logic [8:0]  right_head_x;
  logic [7:0]  right_head_y;
  logic [31:0] right_head_time;
  logic [7:0]  right_head_arrival;
  logic        right_head_take;
  logic        right_drop;
  logic        right_link_status;
  logic [7:0]  arrival_count;
  logic        engine_run;
  logic        engine_ready;

  // Window, lanes, costs
  logic         win_valid;
  logic [199:0] win_left;
  logic [799:0] win_right;
  logic [7:0]   win_now;
  logic [8:0]   win_x;
  logic [7:0]   win_y;
  logic [25:0]  win_time;
  logic         lane_valid;
  logic [199:0] lane_left_value;
  logic [799:0] lane_right_value;
  logic [8:0]   lane_x;
  logic [7:0]   lane_y;
  logic [25:0]  lane_time;
  logic         cost_valid;
  logic [3:0]   cost_disparity;
  logic [12:0]  cost_best;
  logic [12:0]  cost_before;
  logic [12:0]  cost_after;
  logic [8:0]   cost_x;
  logic [7:0]   cost_y;
  logic [25:0]  cost_time;
  logic         fit_valid;
  logic [63:0]  fit_event;
  logic         out_room;
  logic         left_slot_start;
  logic [15:0]  event_count;

  // Settings and status
  logic [3:0]  cfg_tick_shift;
  logic [7:0]  cfg_lane_ctrl_left;
  logic [7:0]  cfg_lane_ctrl_right;
  logic        cfg_valid;
  logic        cfg_load;
  logic [7:0]  drop_count;
  logic [7:0]  register_address;
  logic        register_write;
  logic [7:0]  register_write_data;
  logic [7:0]  register_read_data;
  logic        scan_shift;

  // Reset synchronizers
  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_rst_synced_n)
  );

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_synced_n)
  );

  assign rst = ~core_rst_synced_n;
  assign ring_rst = ~ring_rst_synced_n;

  // Clock gate test enable
  // The gates open for shift alone. With test_mode low they follow their own
  // enables while scan_en is high, as in func.
  assign scan_shift = scan_en & test_mode;

  // Sensor links
  slink_phy u_phy_left (
    .lane_p    (lane_left_p),
    .lane_n    (lane_left_n),
    .lclk_p    (lane_left_clk_p),
    .lclk_n    (lane_left_clk_n),
    .rx_word   (left_rx_word),
    .rx_valid  (left_rx_valid),
    .link_up   (left_link_up),
    .pop       (left_pop),
    .lane_ctrl (left_lane_ctrl),
    .clk       (clk)
  );

  slink_phy u_phy_right (
    .lane_p    (lane_right_p),
    .lane_n    (lane_right_n),
    .lclk_p    (lane_right_clk_p),
    .lclk_n    (lane_right_clk_n),
    .rx_word   (right_rx_word),
    .rx_valid  (right_rx_valid),
    .link_up   (right_link_up),
    .pop       (right_pop),
    .lane_ctrl (right_lane_ctrl),
    .clk       (clk)
  );

  event_intake u_intake_left (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .engine_run        (engine_run),
    .arrival_count     (arrival_count),
    .rx_word           (left_rx_word),
    .rx_valid          (left_rx_valid),
    .link_up           (left_link_up),
    .pop               (left_pop),
    .lane_ctrl         (left_lane_ctrl),
    .lane_ctrl_setting (cfg_lane_ctrl_left),
    .head_valid        (left_head_valid),
    .head_marker       (left_head_marker),
    .head_x            (left_head_x),
    .head_y            (left_head_y),
    .head_time         (left_head_time),
    .head_arrival      (left_head_arrival),
    .head_take         (left_head_take),
    .drop_pulse        (left_drop),
    .link_up_status    (left_link_status)
  );

  event_intake u_intake_right (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_shift        (scan_shift),
    .engine_run        (engine_run),
    .arrival_count     (arrival_count),
    .rx_word           (right_rx_word),
    .rx_valid          (right_rx_valid),
    .link_up           (right_link_up),
    .pop               (right_pop),
    .lane_ctrl         (right_lane_ctrl),
    .lane_ctrl_setting (cfg_lane_ctrl_right),
    .head_valid        (right_head_valid),
    .head_marker       (right_head_marker),
    .head_x            (right_head_x),
    .head_y            (right_head_y),
    .head_time         (right_head_time),
    .head_arrival      (right_head_arrival),
    .head_take         (right_head_take),
    .drop_pulse        (right_drop),
    .link_up_status    (right_link_status)
  );

  // Time-surface store
  surface_store #(
    .DISP_PER_CYCLE (DISP_PER_CYCLE)
  ) u_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .scan_shift         (scan_shift),
    .left_head_valid    (left_head_valid),
    .left_head_marker   (left_head_marker),
    .left_head_x        (left_head_x),
    .left_head_y        (left_head_y),
    .left_head_time     (left_head_time),
    .left_head_arrival  (left_head_arrival),
    .left_head_take     (left_head_take),
    .right_head_valid   (right_head_valid),
    .right_head_marker  (right_head_marker),
    .right_head_x       (right_head_x),
    .right_head_y       (right_head_y),
    .right_head_time    (right_head_time),
    .right_head_arrival (right_head_arrival),
    .right_head_take    (right_head_take),
    .arrival_count      (arrival_count),
    .engine_run         (engine_run),
    .engine_ready       (engine_ready),
    .cfg_tick_shift     (cfg_tick_shift),
    .cfg_valid          (cfg_valid),
    .cfg_load           (cfg_load),
    .out_room           (out_room),
    .left_slot_start    (left_slot_start),
    .win_valid          (win_valid),
    .win_left           (win_left),
    .win_right          (win_right),
    .win_now            (win_now),
    .win_x              (win_x),
    .win_y              (win_y),
    .win_time           (win_time)
  );

  // Lanes, costs and fit
  lane_decay u_lanes (
    .clk              (clk),
    .rst              (rst),
    .scan_shift       (scan_shift),
    .win_valid        (win_valid),
    .win_left         (win_left),
    .win_right        (win_right),
    .win_now          (win_now),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_time         (win_time),
    .lane_valid       (lane_valid),
    .lane_left_value  (lane_left_value),
    .lane_right_value (lane_right_value),
    .lane_x           (lane_x),
    .lane_y           (lane_y),
    .lane_time        (lane_time)
  );

  cost_array #(
    .DISP_PER_CYCLE (DISP_PER_CYCLE)
  ) u_cost (
    .clk              (clk),
    .rst              (rst),
    .scan_shift       (scan_shift),
    .lane_valid       (lane_valid),
    .lane_left_value  (lane_left_value),
    .lane_right_value (lane_right_value),
    .lane_x           (lane_x),
    .lane_y           (lane_y),
    .lane_time        (lane_time),
    .cost_valid       (cost_valid),
    .cost_disparity   (cost_disparity),
    .cost_best        (cost_best),
    .cost_before      (cost_before),
    .cost_after       (cost_after),
    .cost_x           (cost_x),
    .cost_y           (cost_y),
    .cost_time        (cost_time)
  );

  subpixel_fit u_fit (
    .clk            (clk),
    .rst            (rst),
    .cost_valid     (cost_valid),
    .cost_disparity (cost_disparity),
    .cost_best      (cost_best),
    .cost_before    (cost_before),
    .cost_after     (cost_after),
    .cost_x         (cost_x),
    .cost_y         (cost_y),
    .cost_time      (cost_time),
    .fit_valid      (fit_valid),
    .fit_event      (fit_event)
  );

  // AXI4-Stream output
  output_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .scan_shift      (scan_shift),
    .fit_valid       (fit_valid),
    .fit_event       (fit_event),
    .left_slot_start (left_slot_start),
    .out_room        (out_room),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .event_count     (event_count)
  );

  // Drop counter
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 8'd0;
    end else if (left_drop && right_drop) begin
      drop_count <= (drop_count >= 8'd254) ? 8'd255 : drop_count + 8'd2;
    end else if (left_drop || right_drop) begin
      drop_count <= (drop_count == 8'd255) ? 8'd255 : drop_count + 8'd1;
    end
  end

  // Register ring
  ring_node #(
    .NODE_ID (7'd1)
  ) u_ring (
    .ring_clk            (ring_clk),
    .rst                 (ring_rst),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  ring_registers #(
    .DISP_PER_CYCLE (DISP_PER_CYCLE)
  ) u_registers (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .clk                 (clk),
    .rst                 (rst),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .cfg_tick_shift      (cfg_tick_shift),
    .cfg_lane_ctrl_left  (cfg_lane_ctrl_left),
    .cfg_lane_ctrl_right (cfg_lane_ctrl_right),
    .cfg_valid           (cfg_valid),
    .cfg_load            (cfg_load),
    .stat_link_up        ({right_link_status, left_link_status}),
    .stat_ready          (engine_ready),
    .stat_running        (engine_run),
    .stat_event_count    (event_count),
    .stat_drop_count     (drop_count)
  );

  // Scan
  // The chains are stitched in the layout. Until then scan_out is tied low
  // and the other scan ports are left unread.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 9'd0;

endmodule
