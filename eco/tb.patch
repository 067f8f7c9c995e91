--- a/tb/utena_spm_tb.sv
+++ b/tb/utena_spm_tb.sv
@@ -92,6 +92,8 @@
   int seed = 1;
   real period_ns = 0.0;
   bit random_ready = 1'b0;
+  bit status_run = 1'b0;
+  bit status_phase = 1'b0;
   longint shift_cycles = 0;
   logic [31:0] random_state = 32'h1;
 
@@ -340,6 +342,7 @@
   logic [7:0] idle_pattern = 8'h35;
   longint ring_cycle = 0;
   longint ring_releases = 0;
+  longint ring_release_cycle = -1;
   longint ring_rise_at = 40;
   bit ring_fall_request = 1'b0;
   bit sync_first = 1'b1;
@@ -395,8 +398,10 @@
       sync_second = 1'b1;
       low_edges++;
     end else begin
-      if (sync_second && !sync_first)
+      if (sync_second && !sync_first) begin
         ring_releases++;
+        ring_release_cycle = cycle_now;
+      end
       sync_second = sync_first;
       sync_first = 1'b0;
       low_edges = 0;
@@ -626,6 +631,8 @@
     output_value.push_back(value);
     output_shown.push_back(shown);
     transfers_since_reset++;
+    if (status_phase)
+      return;
     if (next_expected < expected_value.size() && expected_segment[next_expected] == segment) begin
       if (value !== expected_value[next_expected])
         fail($sformatf("depth event %0d: got %s, expected %s", next_expected,
@@ -998,7 +1005,7 @@
     longint expected_drops;
 
     repeat (SNAPSHOT_CYCLES) @(posedge clk);
-    expected_status = {5'b00000, 1'b1, link_at(RIGHT, cycle_now), link_at(LEFT, cycle_now)};
+    expected_status = {4'b0000, 1'b0, 1'b1, link_at(RIGHT, cycle_now), link_at(LEFT, cycle_now)};
     expected_drops = drops_since_reset > 255 ? 255 : drops_since_reset;
     ring_read(REG_STATUS, status);
     ring_read(REG_EVENT_COUNT_LO, count_low);
@@ -1025,6 +1032,8 @@
 
     if (dropped[side][index])
       return 1'b1;
+    if (status_phase && in_stall_band(word.plan))
+      return 1'b1;
     if (!word.value[31])
       return 1'b0;
     for (int k = 0; k < reset_fall.size(); k++)
@@ -1037,6 +1046,8 @@
     return cycle < other_cycle || (cycle == other_cycle && side == RIGHT);
   endfunction
 
+  int order_from[2] = '{0, 0};
+
   function automatic void check_order();
     int late = 0;
     int reordered = 0;
@@ -1045,7 +1056,7 @@
       int other = 1 - side;
       int first = 0;
 
-      for (int i = 0; i < words[side].size(); i++) begin
+      for (int i = order_from[side]; i < words[side].size(); i++) begin
         feed_word_t word = words[side][i];
 
         if (word.shown < 0) begin
@@ -1158,6 +1169,335 @@
     end
   endfunction
 
+  // Status sequence
+  // With +status=1 the run goes on, after its own checks, with a stimulus
+  // built here. Its depth events are counted but not compared, since no case
+  // file holds them.
+  localparam logic [31:0] STATUS_TIME_HIGH = 32'h8000_0010;
+  localparam logic [12:0] STATUS_LOW_TIME = 13'h0100;
+
+  function automatic void status_word(int side, longint cycle, logic [31:0] value);
+    case_plan[side].push_back(cycle);
+    case_value[side].push_back(value);
+    if (cycle > last_case_cycle)
+      last_case_cycle = cycle;
+  endfunction
+
+  function automatic void status_command(longint cycle, int code, longint argument);
+    command_t command;
+
+    command.cycle = cycle;
+    command.code = code;
+    command.argument = argument;
+    commands.push_back(command);
+    if (code != COMMAND_TICK_SHIFT && cycle + argument > last_case_cycle)
+      last_case_cycle = cycle + argument;
+    else if (cycle > last_case_cycle)
+      last_case_cycle = cycle;
+  endfunction
+
+  // A right and a left event every 12 cycles, which a DPC 2 build keeps up
+  // with. All words carry one time within a tick at every tick_shift, so
+  // neither time rule acts and only an output stall can hold the merge.
+  function automatic void status_traffic(longint from, longint end_cycle);
+    int index = 0;
+    logic [8:0] x;
+    logic [7:0] y;
+
+    status_word(RIGHT, from, STATUS_TIME_HIGH);
+    status_word(LEFT, from, STATUS_TIME_HIGH);
+    for (longint cycle = from + 8; cycle < end_cycle; cycle += 12) begin
+      x = 9'(16 + (index * 37) % 288);
+      y = 8'(8 + (index * 23) % 224);
+      status_word(RIGHT, cycle, {1'b0, x + 9'd4, y, 1'b0, STATUS_LOW_TIME + 13'(index % 8)});
+      status_word(LEFT, cycle + 1, {1'b0, x, y, 1'b0, STATUS_LOW_TIME + 13'(index % 8)});
+      index++;
+    end
+  endfunction
+
+  // The sequence opens with a core reset, so that it starts from cleared
+  // intakes whatever time the run before it left there. The core reset at
+  // 3000 falls inside the output stall, and the traffic after its clear must
+  // bring the hold back before the stall ends.
+  function automatic void build_status_case();
+    status_command(0, COMMAND_CORE_RESET, 40);
+    status_traffic(400, 1900);
+    status_command(1900, COMMAND_HOLD_READY, 3000);
+    status_traffic(1900, 2300);
+    status_command(3000, COMMAND_CORE_RESET, 40);
+    status_traffic(3300, 3700);
+    status_traffic(5600, 6900);
+    status_command(7000, COMMAND_CORE_RESET, 100);
+    status_traffic(7600, 8800);
+    status_command(9000, COMMAND_LEFT_DOWN, 700);
+    status_command(9100, COMMAND_RIGHT_DOWN, 400);
+    status_traffic(9900, 11900);
+    status_command(10900, COMMAND_RING_RESET, 60);
+    status_command(12100, COMMAND_TICK_SHIFT, 7);
+    status_traffic(12600, 13400);
+    status_command(13600, COMMAND_CORE_RESET, 40);
+    status_command(14400, COMMAND_RING_RESET, 900);
+    status_command(14500, COMMAND_CORE_RESET, 40);
+    status_traffic(15700, 16100);
+  endfunction
+
+  // STATUS reference
+  // A reply carries the snapshot that last reached the ring side, taken in a
+  // core cycle at most SNAPSHOT_LAG cycles before the reply. One round of the
+  // handshake passes four synchronizer stages and takes about eight ring
+  // cycles, so a snapshot is up to about 120 ns old, and 160 core cycles
+  // (150 ns) leaves a margin. No snapshot is taken during a core reset, so a
+  // window that reaches into one also admits the last status before it. Until
+  // the first snapshot after a ring reset arrives, the reset value 00 is read.
+  localparam int SNAPSHOT_LAG = 160;
+  localparam int READY_SLACK = 16;
+  localparam int LINK_SLACK = 4;
+  localparam int RING_RESET_GUARD = 100;
+  localparam int COPY_CYCLES = 200;
+
+  // A stall of m_axis_tready holds the merge once the output FIFO is full and
+  // the waiting left event is 126 cycles old, which the status traffic reaches
+  // within HOLD_ONSET cycles at every DPC. The hold may outlast the stall by
+  // HOLD_DRAIN cycles, while the words stamped before it leave.
+  localparam int HOLD_ONSET = 400;
+  localparam int HOLD_DRAIN = 500;
+
+  int status_reads = 0;
+  int status_reads_holding = 0;
+  int status_reads_clearing = 0;
+  int status_reads_after_ring_reset = 0;
+  int status_reads_reset_in_hold = 0;
+  int status_reads_holding_again = 0;
+  int status_outputs_from = 0;
+  int status_reads_before_copy = 0;
+  longint copy_release_checked = -1;
+
+  function automatic bit in_stall_band(longint cycle);
+    foreach (commands[i])
+      if (case_started && commands[i].code == COMMAND_HOLD_READY
+          && cycle >= origin + commands[i].cycle
+          && cycle < origin + commands[i].cycle + commands[i].argument + HOLD_DRAIN)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit ring_reset_near(longint cycle);
+    foreach (commands[i])
+      if (case_started && commands[i].code == COMMAND_RING_RESET
+          && cycle >= origin + commands[i].cycle - RING_RESET_GUARD
+          && cycle < origin + commands[i].cycle + commands[i].argument)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A core reset that ends inside a ring reset gets its settings copy only
+  // when the ring pin rises. Gives that cycle, or -1 for a copy not held.
+  function automatic longint copy_release(longint rise);
+    foreach (commands[i])
+      if (case_started && commands[i].code == COMMAND_RING_RESET
+          && rise >= origin + commands[i].cycle
+          && rise < origin + commands[i].cycle + commands[i].argument)
+        return origin + commands[i].cycle + commands[i].argument;
+    return -1;
+  endfunction
+
+  // Options of a status bit: bit 0 set when it may read 0, bit 1 when it may read 1
+  function automatic logic [1:0] ready_options(longint cycle);
+    int k = reset_fall.size() - 1;
+    longint copy_from;
+
+    while (k > 0 && reset_fall[k] > cycle)
+      k--;
+    if (k > 0 && cycle < reset_fall[k] + RESET_SETTLE)
+      return 2'b11;
+    if (reset_rise[k] < 0 || cycle < reset_rise[k] + CLEAR_CYCLES)
+      return 2'b01;
+    copy_from = copy_release(reset_rise[k]);
+    if (copy_from >= 0 && cycle < copy_from)
+      return 2'b01;
+    if (cycle < reset_rise[k] + CLEAR_CYCLES + READY_SLACK || (copy_from >= 0 && cycle < copy_from + COPY_CYCLES))
+      return 2'b11;
+    return 2'b10;
+  endfunction
+
+  // The last core reset ended inside the ring reset that the ring node left
+  // in cycle ring_end
+  function automatic bit copy_held(longint ring_end);
+    int k = reset_fall.size() - 1;
+    longint copy_from;
+
+    if (ring_end < 0 || reset_rise[k] < 0)
+      return 1'b0;
+    copy_from = copy_release(reset_rise[k]);
+    return copy_from >= 0 && ring_end >= copy_from;
+  endfunction
+
+  function automatic longint last_clear_end(longint cycle);
+    int k = reset_fall.size() - 1;
+
+    while (k > 0 && reset_fall[k] > cycle)
+      k--;
+    return reset_rise[k] < 0 ? cycle : reset_rise[k] + CLEAR_CYCLES;
+  endfunction
+
+  function automatic logic [1:0] holding_options(longint cycle, logic [1:0] ready);
+    longint from;
+    longint end_cycle;
+    longint onset;
+
+    if (ready == 2'b01)
+      return 2'b01;
+    foreach (commands[i])
+      if (case_started && commands[i].code == COMMAND_HOLD_READY) begin
+        from = origin + commands[i].cycle;
+        end_cycle = from + commands[i].argument;
+        onset = from > last_clear_end(cycle) ? from : last_clear_end(cycle);
+        if (cycle >= onset + HOLD_ONSET && cycle < end_cycle && ready == 2'b10)
+          return 2'b10;
+        if (cycle >= from && cycle < end_cycle + HOLD_DRAIN)
+          return 2'b11;
+      end
+    return 2'b01;
+  endfunction
+
+  function automatic logic [1:0] link_options(int side, longint cycle);
+    bit up = link_at(side, cycle);
+
+    for (longint earlier = cycle - LINK_SLACK; earlier < cycle; earlier++)
+      if (link_at(side, earlier) != up)
+        return 2'b11;
+    return up ? 2'b10 : 2'b01;
+  endfunction
+
+  // Mask of the STATUS values 0 to 15 that the core may show in a cycle
+  function automatic logic [15:0] status_options(longint cycle);
+    logic [1:0] options[4];
+    logic [15:0] mask = '0;
+    logic [3:0] bits;
+
+    options[0] = link_options(LEFT, cycle);
+    options[1] = link_options(RIGHT, cycle);
+    options[2] = ready_options(cycle);
+    options[3] = holding_options(cycle, options[2]);
+    for (int value = 0; value < 16; value++) begin
+      bits = 4'(value);
+      mask[value] = options[0][bits[0]] && options[1][bits[1]] && options[2][bits[2]] && options[3][bits[3]];
+    end
+    return mask;
+  endfunction
+
+  function automatic string status_list(logic [15:0] mask);
+    string text = "";
+
+    for (int value = 0; value < 16; value++)
+      if (mask[value])
+        text = {text, text == "" ? "" : " ", $sformatf("%02h", value)};
+    return text;
+  endfunction
+
+  function automatic void check_status(logic [7:0] value, longint reply);
+    logic [15:0] allowed = '0;
+    longint cycle;
+
+    for (cycle = reply; cycle >= 0; cycle--)
+      if (cycle >= RESET_SETTLE && !in_reset_hold(cycle)) begin
+        allowed |= status_options(cycle);
+        if (cycle <= reply - SNAPSHOT_LAG)
+          break;
+      end
+    if (cycle < 0 || reply - ring_release_cycle < SNAPSHOT_LAG)
+      allowed[0] = 1'b1;
+
+    // Out of reset, the ring asks for the settings copy and for a snapshot in
+    // the same cycle, and both requests pass two core synchronizer stages.
+    // ready follows a landed copy by two core cycles, so the first snapshot
+    // after a ring reset that held the copy still shows ready 0.
+    if (value !== 8'h00 && ring_release_cycle != copy_release_checked && copy_held(ring_release_cycle)) begin
+      copy_release_checked = ring_release_cycle;
+      status_reads_before_copy++;
+      if (value[3:2] !== 2'b00)
+        fail($sformatf("STATUS reads %02h in the first snapshot after a ring reset that held the settings copy, expected ready and holding 0",
+                       value));
+    end
+
+    status_reads++;
+    if ((allowed & 16'h00FF) == 0)
+      status_reads_holding++;
+    if ((allowed & 16'hF0F0) == 0)
+      status_reads_clearing++;
+    if ((allowed & ~16'h00F0) == 0 && ring_releases > 1 && reply - ring_release_cycle < 1000)
+      status_reads_after_ring_reset++;
+    if (in_stall_band(reply) && in_stall_band(reset_fall[$]) && reset_fall[$] < reply) begin
+      if ((allowed & 16'hF0F0) == 0)
+        status_reads_reset_in_hold++;
+      if ((allowed & 16'h00FF) == 0)
+        status_reads_holding_again++;
+    end
+
+    if ($isunknown(value) || value[7:4] != 4'h0 || !allowed[value[3:0]])
+      fail($sformatf("STATUS reads %02h, expected one of %s", value, status_list(allowed)));
+  endfunction
+
+  function automatic void status_summary();
+    $display("STATUS reads %0d, inside a hold %0d, before the clear ends %0d, after a ring reset %0d",
+             status_reads, status_reads_holding, status_reads_clearing, status_reads_after_ring_reset);
+    $display("STATUS reads in a clear inside a stall %0d, holding again after it %0d, of the first snapshot before a held copy %0d",
+             status_reads_reset_in_hold, status_reads_holding_again, status_reads_before_copy);
+    if (status_reads_holding < 10 || status_reads_clearing < 4 || status_reads_after_ring_reset < 2
+        || status_reads_reset_in_hold < 1 || status_reads_holding_again < 2 || status_reads_before_copy < 1)
+      fail("too few STATUS reads inside a hold, a clear, the time after a ring reset, a reset inside a stall or before a held copy");
+  endfunction
+
+  task automatic run_status();
+    $display("status sequence from cycle %0d", cycle_now + 16);
+    origin = cycle_now + 16;
+    commands.delete();
+    command_index = 0;
+    last_case_cycle = 0;
+    for (int side = 0; side < 2; side++) begin
+      case_plan[side].delete();
+      case_value[side].delete();
+      order_from[side] = words[side].size();
+    end
+    build_status_case();
+    for (int side = 0; side < 2; side++)
+      foreach (case_plan[side][i]) begin
+        plan_word(side, case_value[side][i], origin + case_plan[side][i]);
+        dropped[side].push_back(1'b0);
+      end
+    foreach (commands[i])
+      if (commands[i].code == COMMAND_LEFT_DOWN || commands[i].code == COMMAND_RIGHT_DOWN)
+        plan_link_down(commands[i].code == COMMAND_LEFT_DOWN ? LEFT : RIGHT,
+                       origin + commands[i].cycle, origin + commands[i].cycle + commands[i].argument);
+    cycle_limit = origin + last_case_cycle + WATCHDOG_CYCLES + 2 * SNAPSHOT_CYCLES + 4000;
+    status_outputs_from = output_value.size();
+    status_phase = 1'b1;
+
+    run_case();
+    if (errors <= ERROR_LIMIT)
+      final_reads();
+    check_order();
+    status_summary();
+    $display("status sequence: depth events %0d, words left %0d, right %0d", output_value.size() - status_outputs_from,
+             words[LEFT].size() - order_from[LEFT], words[RIGHT].size() - order_from[RIGHT]);
+  endtask
+
+  // STATUS is read back to back through the whole sequence, except around
+  // ring resets, which would drop a frame in flight.
+  initial begin
+    logic [7:0] value;
+
+    wait (status_phase);
+    forever begin
+      if (!ring_rst_n || sync_second || ring_reset_near(cycle_now)) begin
+        @(negedge ring_clk);
+        continue;
+      end
+      ring_read(REG_STATUS, value);
+      check_status(value, cycle_now);
+    end
+  end
+
   // Main sequence
   initial begin
     bit known_test;
@@ -1170,6 +1510,7 @@
     known_test = test_name inside {"workload", "latency", "stalls", "core_reset", "ring_reset",
                                    "ring", "borders", "time", "links", "random", "scrub", "scan_reset"};
     scan_reset_run = test_name == "scan_reset";
+    status_run = $test$plusargs("status=1");
     case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
     void'($value$plusargs("case=%s", case_name));
     random_ready = test_name == "stalls";
@@ -1208,6 +1549,8 @@
         $display("depth events %0d (expected %0d, %0d dropped by resets), words left %0d, right %0d",
                  output_value.size(), expected_value.size(), skipped_expected, words[LEFT].size(), words[RIGHT].size());
         $display("cycles with a depth event waiting for m_axis_tready: %0d", ready_waits);
+        if (status_run && errors == 0)
+          run_status();
       end
     end
 
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -20,6 +20,9 @@
   logic [3:0]  lanes = 4'h0;
   int          errors = 0;
 
+  localparam logic [6:0] NODE = 7'd1;
+  localparam logic [7:0] REG_STATUS = 8'h04;
+
   utena_spm dut (
     .clk              (clk),
     .ring_clk         (ring_clk),
@@ -61,6 +64,12 @@
       $display("ERROR %s: a control output is unknown at %0t: %b", when, $time, controls);
       errors++;
     end
+    // The ring node's copy of STATUS bits 3:2, which a read returns
+    if ($isunknown(dut.u_registers.ring_snapshot[27:26])) begin
+      $display("ERROR %s: STATUS bits 3:2 held for reads are unknown at %0t: %b", when, $time,
+               dut.u_registers.ring_snapshot[27:26]);
+      errors++;
+    end
   endtask
 
   task automatic watch(string when, int cycles);
@@ -70,27 +79,82 @@
     end
   endtask
 
+  // STATUS read through the ring, one frame
+  task automatic read_status(output logic [7:0] value);
+    @(negedge ring_clk);
+    ring_in_frame = 1'b1;
+    ring_in_data = {1'b0, NODE};
+    @(negedge ring_clk);
+    ring_in_frame = 1'b0;
+    ring_in_data = REG_STATUS;
+    @(negedge ring_clk);
+    ring_in_data = 8'h00;
+    @(negedge ring_clk);
+    value = ring_out_data;
+  endtask
+
+  // STATUS read back to back while the control outputs are watched
+  // Holding and ready (bits 3:2) must be known in every reply, and ready must
+  // be read once the clear has ended, which also shows that the reads work.
+  // The first read waits for the ring node's reset synchronizer.
+  task automatic watch_status(string when, int cycles);
+    bit done = 1'b0;
+    int reads = 0;
+    int ready_reads = 0;
+    string values = "";
+    logic [7:0] value;
+    logic [7:0] last = 8'hff;
+
+    fork
+      begin
+        watch(when, cycles);
+        done = 1'b1;
+      end
+      begin
+        repeat (3) @(posedge ring_clk);
+        while (!done) begin
+          read_status(value);
+          reads++;
+          if ($isunknown(value[3:2])) begin
+            $display("ERROR %s: STATUS bits 3:2 unknown, reply %b at %0t", when, value, $time);
+            errors++;
+          end else if (value[2]) begin
+            ready_reads++;
+          end
+          if (value !== last)
+            values = {values, values == "" ? "" : " ", $sformatf("%h", value)};
+          last = value;
+        end
+      end
+    join
+    $display("STATUS %s: %0d reads, %0d with ready, values %s", when, reads, ready_reads, values);
+    if (ready_reads == 0) begin
+      $display("ERROR %s: STATUS never read ready", when);
+      errors++;
+    end
+  endtask
+
   initial begin
     // Power-on: both resets together
     repeat (4) @(posedge ring_clk);
     expect_known("power-on reset");
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
-    watch("after power-on reset", 2000);
+    watch_status("after power-on reset", 2000);
 
     // Core reset alone
     core_rst_n = 1'b0;
     repeat (4) @(posedge clk);
     watch("during core reset", 20);
     core_rst_n = 1'b1;
-    watch("after core reset", 1000);
+    watch_status("after core reset", 1000);
 
     // Ring reset alone
     ring_rst_n = 1'b0;
     repeat (3) @(posedge ring_clk);
     watch("during ring reset", 20);
     ring_rst_n = 1'b1;
-    watch("after ring reset", 1000);
+    watch_status("after ring reset", 1000);
 
     if (errors == 0) begin
       $display("FOUR-STATE PASS");
