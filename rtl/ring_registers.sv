// Ring register file and its crossings to the core. The settings live in the
// ring domain and are copied to the core by a four-phase request and
// acknowledge, after every settings write, after a ring reset and while the
// core holds no valid copy. The core's status and counters come back the same way as a snapshot
// that the ring side requests continuously.
module ring_registers #(
  parameter int DISP_PER_CYCLE = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  register_address,
  input  logic        register_write,
  input  logic [7:0]  register_write_data,
  output logic [7:0]  register_read_data,
  output logic [3:0]  cfg_tick_shift,
  output logic [7:0]  cfg_lane_ctrl_left,
  output logic [7:0]  cfg_lane_ctrl_right,
  output logic        cfg_valid,
  output logic        cfg_load,
  input  logic [1:0]  stat_link_up,
  input  logic        stat_ready,
  input  logic        stat_running,
  input  logic [15:0] stat_event_count,
  input  logic [7:0]  stat_drop_count
);

  localparam logic [7:0] IDENT = 8'h5A;
  localparam int SETTINGS_WIDTH = 20;
  localparam int SNAPSHOT_WIDTH = 28;

  // Ring domain
  logic [3:0]  tick_shift;
  logic [7:0]  lane_ctrl_left;
  logic [7:0]  lane_ctrl_right;
  logic [SETTINGS_WIDTH-1:0] ring_settings;
  logic        settings_request;
  logic        settings_ack_synced;
  logic        copy_pending;
  logic        copy_wanted_synced;
  logic        snapshot_request;
  logic        snapshot_ack_synced;
  logic [SNAPSHOT_WIDTH-1:0] ring_snapshot;

  // Core domain
  logic        settings_request_synced;
  logic        settings_ack;
  logic        settings_take;
  logic [SETTINGS_WIDTH-1:0] core_settings;
  logic        copy_wanted;
  logic        snapshot_request_synced;
  logic        snapshot_ack;
  logic        snapshot_take;
  logic [SNAPSHOT_WIDTH-1:0] core_snapshot;

  // Settings registers
  // tick_shift is clamped to its legal range as it is written.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      tick_shift <= 4'(utena_pkg::TICK_SHIFT_RESET);
      lane_ctrl_left <= 8'd0;
      lane_ctrl_right <= 8'd0;
    end else if (register_write) begin
      case (register_address)
        8'h01: begin
          if (register_write_data < 8'(utena_pkg::TICK_SHIFT_MIN)) begin
            tick_shift <= 4'(utena_pkg::TICK_SHIFT_MIN);
          end else if (register_write_data > 8'(utena_pkg::TICK_SHIFT_MAX)) begin
            tick_shift <= 4'(utena_pkg::TICK_SHIFT_MAX);
          end else begin
            tick_shift <= register_write_data[3:0];
          end
        end
        8'h02: lane_ctrl_left <= register_write_data;
        8'h03: lane_ctrl_right <= register_write_data;
        default: ;
      endcase
    end
  end

  // Read multiplexer
  always_comb begin
    case (register_address)
      8'h00: register_read_data = IDENT;
      8'h01: register_read_data = {4'd0, tick_shift};
      8'h02: register_read_data = lane_ctrl_left;
      8'h03: register_read_data = lane_ctrl_right;
      8'h04: register_read_data = {4'd0, ring_snapshot[27:24]};
      8'h05: register_read_data = ring_snapshot[15:8];
      8'h06: register_read_data = ring_snapshot[23:16];
      8'h07: register_read_data = ring_snapshot[7:0];
      8'h08: register_read_data = 8'(DISP_PER_CYCLE);
      default: register_read_data = 8'd0;
    endcase
  end

  // Copy requests
  // The core asks for a copy as a level, from its reset until it holds a
  // valid copy. A core reset shorter than a ring_clk period can fall between
  // two ring_clk samples, so an edge of the core's state could be missed.
  sync_2ff u_wanted_sync (
    .clk (ring_clk),
    .d   (copy_wanted),
    .q   (copy_wanted_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_pending <= 1'b1;
    end else if (register_write && register_address >= 8'h01 && register_address <= 8'h03) begin
      copy_pending <= 1'b1;
    end else if (copy_wanted_synced && !copy_pending && !settings_request && !settings_ack_synced) begin
      copy_pending <= 1'b1;
    end else if (!settings_request && !settings_ack_synced) begin
      copy_pending <= 1'b0;
    end
  end

  // Settings request, ring side
  // Ring reset drops the request at once. The core finishes with the old
  // request within a few core cycles, long before the ring leaves reset, and
  // no stale acknowledge can then close a later copy.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settings_request <= 1'b0;
    end else if (settings_request) begin
      settings_request <= ~settings_ack_synced;
    end else begin
      settings_request <= copy_pending & ~settings_ack_synced;
    end
  end

  // No reset on the held copy. A ring reset must not change it while the
  // core may still be taking it.
  always_ff @(posedge ring_clk) begin
    if (copy_pending && !settings_request && !settings_ack_synced) begin
      ring_settings <= {lane_ctrl_right, lane_ctrl_left, tick_shift};
    end
  end

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (settings_ack),
    .q   (settings_ack_synced)
  );

  // Settings request, core side
  // The acknowledge follows the request and cannot rise during core reset.
  // It has no reset because a core reset must not cut a handshake short.
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (settings_request),
    .q   (settings_request_synced)
  );

  assign settings_take = settings_request_synced & ~settings_ack & ~rst;

  always_ff @(posedge clk) begin
    settings_ack <= settings_request_synced & (settings_ack | ~rst);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_settings <= {8'd0, 8'd0, 4'(utena_pkg::TICK_SHIFT_RESET)};
    end else if (settings_take) begin
      core_settings <= ring_settings;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_load <= 1'b0;
      copy_wanted <= 1'b1;
    end else begin
      cfg_valid <= cfg_valid | settings_take;
      cfg_load <= settings_take;
      copy_wanted <= ~cfg_valid & ~settings_take;
    end
  end

  assign cfg_tick_shift = core_settings[3:0];
  assign cfg_lane_ctrl_left = core_settings[11:4];
  assign cfg_lane_ctrl_right = core_settings[19:12];

  // Snapshot, core side
  // No snapshot is taken during core reset, which leaves the ring with the
  // last one. The held snapshot changes only while the acknowledge is low.
  sync_2ff u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_synced)
  );

  assign snapshot_take = snapshot_request_synced & ~snapshot_ack & ~rst;

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_request_synced & (snapshot_ack | ~rst);
  end

  // The merge holds pops where the engine is ready but not running.
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      core_snapshot <= {stat_ready & ~stat_running, stat_ready, stat_link_up, stat_event_count, stat_drop_count};
    end
  end

  // Snapshot, ring side
  sync_2ff u_snapshot_ack_sync (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_ack_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_snapshot <= '0;
    end else if (snapshot_request && snapshot_ack_synced) begin
      ring_snapshot <= core_snapshot;
    end
  end

endmodule
