// Checks of the SRAM clock gates and counts of the review cases, bound into a bench build
module review_sram_gate (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic access,
  input logic ram_clk
);

  longint cycles = 0;
  longint edges = 0;
  longint unknown_edges = 0;
  longint scan_drops = 0;
  int     cycle_edges = 0;
  logic   expected = 1'b0;
  bit     known = 1'b0;
  logic   scan_before = 1'b0;
  longint last_edge = -1;
  longint scan_rise = -1;
  longint scan_fall = -1;
  longint edge_before_scan = -1;
  longint edge_after_scan = -1;
  longint longest_idle = 0;

  // Edges of the macro clock
  // Every macro edge must carry an access, because the gate exists to drop
  // the idle ones.
  always @(posedge ram_clk) begin
    cycle_edges++;
    if (access === 1'b1) begin
      edges++;
    end else if (known) begin
      $error("%m: macro clock edge with access %b", access);
    end else begin
      unknown_edges++;
    end
  end

  // Accesses at the core edge
  always @(posedge clk) begin
    cycles++;
    expected = access;
    if (enable === 1'b1 && scan_en === 1'b1) begin
      scan_drops++;
    end

    // Distance of the macro's accesses from the scan_en edges
    if (scan_en === 1'b1 && scan_before === 1'b0 && scan_rise < 0) begin
      scan_rise = cycles;
      edge_before_scan = last_edge < 0 ? -1 : cycles - last_edge;
    end
    if (scan_en === 1'b0 && scan_before === 1'b1 && scan_fall < 0) begin
      scan_fall = cycles;
    end
    scan_before = scan_en;
  end

  // One macro edge in exactly the cycles whose core edge saw an access
  always @(negedge clk) begin
    if (expected === 1'b0 || expected === 1'b1) begin
      known = 1'b1;
    end
    if (known && cycle_edges != int'(expected === 1'b1)) begin
      $error("%m: %0d macro clock edges at a core edge with access %b", cycle_edges, expected);
    end
    if (cycle_edges != 0) begin
      if (last_edge >= 0 && cycles - last_edge - 1 > longest_idle) begin
        longest_idle = cycles - last_edge - 1;
      end
      last_edge = cycles;
      if (scan_fall >= 0 && edge_after_scan < 0) begin
        edge_after_scan = cycles - scan_fall;
      end
    end
    cycle_edges = 0;
  end

  final begin
    $display("REVIEW %m edges %0d cycles %0d unknown %0d scan_drops %0d before_scan %0d after_scan %0d longest_idle %0d",
             edges, cycles, unknown_edges, scan_drops, edge_before_scan, edge_after_scan, longest_idle);
  end

endmodule

// Read registers load only at the edge after a clocked read of their macro
module review_read_load (
  input logic       clk,
  input logic       scan_en,
  input logic [1:0] enable,
  input logic [1:0] write,
  input logic [1:0] hold_read,
  input logic [1:0] fill
);

  logic [1:0] read_done = 2'b00;
  longint     unread_loads = 0;

  always @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (fill[macro] === 1'b1 && !scan_en && read_done[macro] !== 1'b1) begin
        unread_loads++;
      end
    end
    read_done <= enable & ~write & ~hold_read & ~{2{scan_en}};
  end

  final begin
    $display("REVIEW %m unread_loads %0d", unread_loads);
  end

endmodule

// How often a run meets the cases of the review
module review_cases (
  input logic       clk,
  input logic       clear_done,
  input logic       rule_clear,
  input logic       tick_clear,
  input logic       start_overlap,
  input logic       right_moved,
  input logic       left_write_dropped,
  input logic       right_write_waits
);

  longint clears = 0;
  longint rule_clears = 0;
  longint tick_clears = 0;
  longint overlaps = 0;
  longint moved_writes = 0;
  longint left_drops = 0;
  longint right_waits = 0;

  always @(posedge clk) begin
    clears += longint'(clear_done === 1'b1);
    rule_clears += longint'(rule_clear === 1'b1);
    tick_clears += longint'(tick_clear === 1'b1);
    overlaps += longint'(start_overlap === 1'b1);
    moved_writes += longint'(right_moved === 1'b1);
    left_drops += longint'(left_write_dropped === 1'b1);
    right_waits += longint'(right_write_waits === 1'b1);
  end

  final begin
    $display("REVIEW cases clears %0d rule_clears %0d tick_clears %0d overlaps %0d moved_writes %0d left_scrub_drops %0d right_scrub_waits %0d",
             clears, rule_clears, tick_clears, overlaps, moved_writes, left_drops, right_waits);
  end

endmodule

bind surface_store review_cases u_review_cases (
  .clk                (clk),
  .clear_done         (u_scheduler.clear_last),
  .rule_clear         (u_scheduler.rule_clear),
  .tick_clear         (u_scheduler.cfg_load && u_scheduler.time_valid && !u_scheduler.clear_pending
                       && !u_scheduler.clear_running && u_scheduler.cfg_tick_shift != u_scheduler.tick_shift),
  .start_overlap      (u_scheduler.start_overlap),
  .right_moved        (u_scheduler.right_slot_stage[1] && u_scheduler.left_slot_stage[0]),
  .left_write_dropped (u_scrubber.enable && u_scrubber.left_issue2 && u_scrubber.left_busy),
  .right_write_waits  (u_scrubber.enable && u_scrubber.right_pending && u_scrubber.right_ready
                       && !u_scrubber.right_scrub_write)
);

bind surface_sram review_sram_gate u_review_gate (
  .clk     (clk),
  .scan_en (scan_en),
  .enable  (enable),
  .access  (access),
  .ram_clk (ram_clk)
);

bind surface_bank review_read_load u_review_load (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (enable),
  .write     (write),
  .hold_read (hold_read),
  .fill      (fill)
);
