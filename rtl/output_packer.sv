// Output register, its queue and the AXI4-Stream handshake. A depth event goes
// straight into the output register when the queue is empty and the register
// is free, and into the queue otherwise. The queue holds one entry fewer than
// the output FIFO depth, because the output register counts as its head.
// Results are counted from their slot's start to their transfer, which keeps
// out_room from promising a place that is not there.
module output_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_shift,
  input  logic        fit_valid,
  input  logic [63:0] fit_event,
  input  logic        left_slot_start,
  output logic        out_room,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] event_count
);

  localparam int ENTRIES = utena_pkg::OUTPUT_FIFO_DEPTH;
  localparam int QUEUE = ENTRIES - 1;
  localparam int INDEX_WIDTH = $clog2(QUEUE);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [63:0] queue [QUEUE];
  logic [QUEUE-1:0] queue_clk;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] pending;
  logic [COUNT_WIDTH-1:0] pending_next;
  logic output_clk;

  logic transfer;
  logic output_free;
  logic queue_empty;
  logic load_output;
  logic push;
  logic pop;

  // Handshake
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign queue_empty = queue_count == '0;
  assign load_output = output_free && (fit_valid || !queue_empty);
  assign pop = output_free && !queue_empty;
  assign push = fit_valid && !(output_free && queue_empty);

  // Queue storage
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_shift),
      .gated_clk   (queue_clk[entry])
    );

    logic [63:0] entry_data;

    always_ff @(posedge queue_clk[entry]) begin
      entry_data <= fit_event;
    end

    assign queue[entry] = entry_data;
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == INDEX_WIDTH'(QUEUE - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == INDEX_WIDTH'(QUEUE - 1) ? '0 : read_index + 1'b1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_shift),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= queue_empty ? fit_event : queue[read_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= fit_valid || !queue_empty;
    end
  end

  // Room for one more left slot
  always_comb begin
    pending_next = pending;
    if (left_slot_start && !transfer) begin
      pending_next = pending + 1'b1;
    end else if (transfer && !left_slot_start) begin
      pending_next = pending - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      out_room <= 1'b1;
      event_count <= '0;
    end else begin
      pending <= pending_next;
      out_room <= pending_next < COUNT_WIDTH'(ENTRIES);
      if (transfer) begin
        event_count <= event_count + 1'b1;
      end
    end
  end

endmodule
