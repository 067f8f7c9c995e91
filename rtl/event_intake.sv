// Sensor-link intake. Each word that the PHY shows is registered, taken by a
// registered pop at most once every three cycles and written, decoded, into a
// 16-entry FIFO at the same edge. Event words outside the image, or before the
// link's first time-high word, are dropped. The head register joins each
// event's low timestamp to the last time-high value that reached the head.
module event_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_shift,
  input  logic        engine_run,
  input  logic [7:0]  arrival_count,
  input  logic [31:0] rx_word,
  input  logic        rx_valid,
  input  logic        link_up,
  output logic        pop,
  output logic [7:0]  lane_ctrl,
  input  logic [7:0]  lane_ctrl_setting,
  output logic        head_valid,
  output logic        head_marker,
  output logic [8:0]  head_x,
  output logic [7:0]  head_y,
  output logic [31:0] head_time,
  output logic [7:0]  head_arrival,
  input  logic        head_take,
  output logic        drop_pulse,
  output logic        link_up_status
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 40;

  logic [31:0] port_word;
  logic        port_valid;
  logic        port_link_up;
  logic        pop_settle;
  logic        time_seen;
  logic        fresh;
  logic        take;
  logic        is_time_high;
  logic        outside;
  logic        discard;
  logic        write;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        read;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [ENTRY_WIDTH-1:0] oldest;
  logic        head_clk;
  logic [12:0] head_low;
  logic [18:0] head_time_high;

  // Port registers
  // No reset or enable here, because the PHY's output timing leaves room for
  // nothing but wire between its pins and these flops.
  always_ff @(posedge clk) begin
    port_word <= rx_word;
    port_valid <= rx_valid;
    port_link_up <= link_up;
  end

  assign link_up_status = port_link_up;

  // Pop decision
  // After a pop the port registers still show the taken word for two
  // captures, the one at the pop edge and the one at the PHY's taking edge.
  // The pop register and pop_settle mask exactly those two.
  assign fresh = port_valid & port_link_up & ~pop & ~pop_settle;
  assign take = fresh & engine_run & ~scan_en & (count != 5'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= 1'b0;
      pop_settle <= 1'b0;
    end else begin
      pop <= take;
      pop_settle <= pop;
    end
  end

  // Decode
  assign is_time_high = port_word[31];
  assign outside = (port_word[30:22] >= 9'(utena_pkg::IMAGE_WIDTH))
                 | (port_word[21:14] >= 8'(utena_pkg::IMAGE_HEIGHT));
  assign discard = ~is_time_high & (outside | ~time_seen);
  assign write = take & ~discard;

  // A link that drops loses its time base until the next time-high word.
  always_ff @(posedge clk) begin
    if (rst || !port_link_up) begin
      time_seen <= 1'b0;
    end else if (take && is_time_high) begin
      time_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= take & discard;
    end
  end

  // FIFO storage, one clock gate per entry
  // The arrival stamp is the count in the cycle the word sat in the port
  // register before it was taken.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 4'(index)),
      .test_enable (scan_shift),
      .gated_clk   (entry_clk[index])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {port_word, arrival_count};
    end

    assign entry[index] = stored;
  end

  // FIFO pointers
  assign read = (count != 5'd0) & (~head_valid | head_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(write) - 5'(read);
    end
  end

  assign oldest = entry[read_pointer];

  // Head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (read) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_shift),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_marker <= oldest[39];
    head_x <= oldest[38:30];
    head_y <= oldest[29:22];
    head_low <= oldest[39] ? 13'd0 : oldest[20:8];
    head_arrival <= oldest[7:0];
    if (oldest[39]) begin
      head_time_high <= oldest[26:8];
    end
  end

  // A marker loads head_time_high as it enters the head, so a marker and every
  // event behind it share the same upper time bits.
  assign head_time = {head_time_high, head_low};

  // Lane control
  always_ff @(posedge clk) begin
    if (rst || scan_en) begin
      lane_ctrl <= 8'd0;
    end else begin
      lane_ctrl <= lane_ctrl_setting;
    end
  end

endmodule
