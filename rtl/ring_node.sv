// Register-ring node. Every byte on the ring passes to the output register
// one ring_clk cycle later. A three-byte frame addressed to NODE_ID writes the
// register file when its data byte is taken, or has that byte replaced by the
// register's value on the way through.
module ring_node #(
  parameter logic [6:0] NODE_ID = 7'd1
) (
  input  logic       ring_clk,
  input  logic       rst,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic [7:0] register_address,
  output logic       register_write,
  output logic [7:0] register_write_data,
  input  logic [7:0] register_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    DATA
  } byte_state_t;

  byte_state_t state;
  logic        selected;
  logic        write_frame;
  logic        data_byte;

  // Frame position
  // A strobe always starts a header, even in the middle of a frame.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (ring_in_frame) begin
      state <= ADDRESS;
    end else if (state == ADDRESS) begin
      state <= DATA;
    end else begin
      state <= IDLE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      selected <= ring_in_data[6:0] == NODE_ID;
      write_frame <= ring_in_data[7];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == ADDRESS && !ring_in_frame) begin
      register_address <= ring_in_data;
    end
  end

  // Register access
  assign data_byte = (state == DATA) & ~ring_in_frame & selected;
  assign register_write = data_byte & write_frame & ~rst;
  assign register_write_data = ring_in_data;

  // Output register
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= (data_byte && !write_frame) ? register_read_data : ring_in_data;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
