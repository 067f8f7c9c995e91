// One bank of a time surface: the even and odd macros facing across the
// channel, their access and read registers, the write merge they share and
// the window cut. Commands arrive for the edge after next and are registered
// here, so the macros run from registers in the bank's own channel. Every
// write passes the merge, which clears stale entries against the scrubber time
// and puts an update's stamp into its pixel. A right bank also holds a
// scrubbed word until its write-back.
module surface_bank #(
  parameter bit RIGHT = 1'b0,
  parameter int BANK = 0,
  parameter int PIXELS = RIGHT ? 20 : 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                scan_shift,
  input  logic [7:0]          stale_base,
  input  logic                clear,
  input  logic [7:0]          clear_address,
  input  logic                gather,
  input  logic [7:0]          gather_y,
  input  logic [2:0]          gather_phase,
  input  logic [3:0]          gather_word,
  input  logic                read,
  input  logic [2:0]          read_bank,
  input  logic                read_macro,
  input  logic [7:0]          read_address,
  input  logic                update,
  input  logic [2:0]          update_bank,
  input  logic                update_macro,
  input  logic [7:0]          update_address,
  input  logic [4:0]          update_pixel,
  input  logic [7:0]          update_value,
  input  logic                scrub_read,
  input  logic                scrub_read_macro,
  input  logic                scrub_write,
  input  logic                scrub_write_macro,
  input  logic [4:0]          scrub_write_banks,
  input  logic [7:0]          scrub_address,
  input  logic                cut,
  input  logic [5:0]          cut_offset,
  input  logic [PIXELS-1:0]   cut_columns,
  input  logic                cut_replace,
  input  logic [2:0]          cut_bank,
  input  logic [4:0]          cut_pixel,
  input  logic [7:0]          cut_value,
  output logic [PIXELS*8-1:0] window
);

  logic        own_read;
  logic        own_update;
  logic        own_scrub_write;
  logic [3:0]  turn;
  logic [3:0]  lift;
  logic [9:0]  row;
  logic        row_ok;
  logic [7:0]  row_base;
  logic [7:0]  gather_address_even;
  logic [7:0]  gather_address_odd;
  logic        even_ok;

  logic [1:0]  next_enable;
  logic [1:0]  next_write;
  logic [7:0]  next_address_even;
  logic [7:0]  next_address_odd;
  logic [1:0]  next_hold;
  logic        next_from_hold;
  logic        next_zero;
  logic        next_insert;

  logic [1:0]  enable;
  logic [1:0]  write;
  logic [7:0]  address_even;
  logic [7:0]  address_odd;
  logic [1:0]  hold_read;
  logic        from_hold;
  logic        from_even;
  logic        from_odd;
  logic        zero;
  logic        insert;
  logic [4:0]  insert_pixel;
  logic [7:0]  insert_value;
  logic [7:0]  base;

  logic [255:0] read_even;
  logic [255:0] read_odd;
  logic [1:0]   fill;
  logic [1:0]   half_clk;
  logic [255:0] half_even;
  logic [255:0] half_odd;
  logic [255:0] hold;
  logic [255:0] source;
  logic [255:0] write_data;

  logic               gathered_row_ok;
  logic               cut_load;
  logic [5:0]         cut_offset_q;
  logic [PIXELS-1:0]  cut_keep;
  logic               cut_replace_q;
  logic [4:0]         cut_pixel_q;
  logic [7:0]         cut_value_q;
  logic [PIXELS*8-1:0] cut_window;
  logic               cut_clk;

  assign own_read = read && read_bank == 3'(BANK);
  assign own_update = update && update_bank == 3'(BANK);
  assign own_scrub_write = scrub_write && scrub_write_banks[BANK];

  // Gather row of this bank
  // Of the window's rows y - 2 to y + 2, y mod 5 tells which one lies in this
  // bank, at y - 2 + lift. The modulo is spelled out in unsigned steps because
  // synthesis evaluated the signed form differently from simulation. Word 10
  // does not exist, so the even macro stays idle there.
  assign turn = 4'(BANK + 7) - {1'b0, gather_phase};
  assign lift = turn >= 4'd10 ? turn - 4'd10 : turn >= 4'd5 ? turn - 4'd5 : turn;
  assign row = {2'b00, gather_y} + {6'd0, lift} - 10'd2;
  assign row_ok = !row[9] && row < 10'(utena_pkg::IMAGE_HEIGHT);
  assign row_base = 8'(row - 10'(BANK));
  assign gather_address_odd = row_base + {5'd0, gather_word[3:1]};
  assign gather_address_even = gather_address_odd + {7'd0, gather_word[0]};
  assign even_ok = gather_word != 4'd9;

  // Next access
  always_comb begin
    next_enable = 2'b00;
    next_write = 2'b00;
    next_address_even = scrub_address;
    next_address_odd = scrub_address;
    next_hold = 2'b00;
    next_from_hold = 1'b0;
    next_zero = 1'b0;
    next_insert = 1'b0;

    if (clear) begin
      next_enable = 2'b11;
      next_write = 2'b11;
      next_address_even = clear_address;
      next_address_odd = clear_address;
      next_zero = 1'b1;
    end

    if (gather) begin
      next_enable = {row_ok, row_ok & even_ok};
      next_address_even = gather_address_even;
      next_address_odd = gather_address_odd;
    end

    if (own_update) begin
      next_enable[update_macro] = 1'b1;
      next_write[update_macro] = 1'b1;
      next_address_even = update_address;
      next_address_odd = update_address;
      next_insert = 1'b1;
    end

    if (own_read) begin
      next_enable[read_macro] = 1'b1;
      if (read_macro) begin
        next_address_odd = read_address;
      end else begin
        next_address_even = read_address;
      end
    end

    if (scrub_read) begin
      next_enable[scrub_read_macro] = 1'b1;
      next_hold[scrub_read_macro] = RIGHT;
    end

    if (own_scrub_write) begin
      next_enable[scrub_write_macro] = 1'b1;
      next_write[scrub_write_macro] = 1'b1;
      next_from_hold = RIGHT;
    end
  end

  // Access registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 2'b00;
      write <= 2'b00;
      hold_read <= 2'b00;
    end else begin
      enable <= next_enable;
      write <= next_write;
      hold_read <= next_hold;
    end
  end

  always_ff @(posedge clk) begin
    address_even <= next_address_even;
    address_odd <= next_address_odd;
    from_hold <= next_from_hold;
    from_even <= !next_from_hold && !next_write[1];
    from_odd <= !next_from_hold && next_write[1];
    zero <= next_zero;
    insert <= next_insert;
    insert_pixel <= update_pixel;
    insert_value <= update_value;
    base <= stale_base;
  end

  // Macros
  surface_sram u_sram_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address_even),
    .write_data (write_data),
    .read_data  (read_even)
  );

  surface_sram u_sram_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address_odd),
    .write_data (write_data),
    .read_data  (read_odd)
  );

  // Read registers, one half per macro
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'b00;
    end else begin
      fill <= enable & ~write & ~hold_read;
    end
  end

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (fill[0]),
    .test_enable (scan_shift),
    .gated_clk   (half_clk[0])
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (fill[1]),
    .test_enable (scan_shift),
    .gated_clk   (half_clk[1])
  );

  always_ff @(posedge half_clk[0]) begin
    half_even <= read_even;
  end

  always_ff @(posedge half_clk[1]) begin
    half_odd <= read_odd;
  end

  // Scrub hold register
  // A right scrub reads at slot cycle p3 and writes back one slot later, while
  // the read registers serve that slot's update and gather in between.
  if (RIGHT) begin : g_hold
    logic hold_fill;
    logic hold_odd;
    logic hold_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_fill <= 1'b0;
      end else begin
        hold_fill <= |(enable & hold_read);
      end
    end

    always_ff @(posedge clk) begin
      hold_odd <= hold_read[1];
    end

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_fill),
      .test_enable (scan_shift),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= hold_odd ? read_odd : read_even;
    end
  end else begin : g_no_hold
    assign hold = '0;
  end

  // Write merge
  assign source = ({256{from_even}} & half_even) | ({256{from_odd}} & half_odd) | ({256{from_hold}} & hold);

  for (genvar p = 0; p < 32; p++) begin : g_merge
    logic [7:0] stored;
    logic [7:0] aged;
    logic [7:0] distance;
    logic       fresh;

    // A stored 1 may be a coarse stamp of 0, so it is aged as 0. That clears
    // a true 1 one tick early, at an age that already reads as 0.
    assign stored = source[8*p +: 8];
    assign aged = {stored[7:1], stored[0] & (stored[7:1] != 7'd0)};
    assign distance = aged + base;
    assign fresh = distance < 8'(utena_pkg::STALE_AGE);

    assign write_data[8*p +: 8] = zero ? 8'd0
                                : (insert && insert_pixel == 5'(p)) ? insert_value
                                : fresh ? stored
                                : 8'd0;
  end

  // Window cut controls
  always_ff @(posedge clk) begin
    if (gather) begin
      gathered_row_ok <= row_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_load <= 1'b0;
    end else begin
      cut_load <= cut;
    end
  end

  always_ff @(posedge clk) begin
    cut_offset_q <= cut_offset;
    cut_keep <= cut_columns & {PIXELS{gathered_row_ok}};
    cut_replace_q <= cut_replace && cut_bank == 3'(BANK);
    cut_pixel_q <= cut_pixel;
    cut_value_q <= cut_value;
  end

  // Window cut
  window_extract #(
    .PIXELS (PIXELS)
  ) u_extract (
    .words         ({half_odd, half_even}),
    .offset        (cut_offset_q),
    .keep          (cut_keep),
    .replace       (cut_replace_q),
    .replace_pixel (cut_pixel_q),
    .replace_value (cut_value_q),
    .window        (cut_window)
  );

  clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (cut_load),
    .test_enable (scan_shift),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    window <= cut_window;
  end

endmodule
