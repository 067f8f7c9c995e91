// Self-checking testbench of utena_spm, driven by the case files in tests/cases
module utena_spm_tb;

  import slink_phy_feed_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int QUIET_CYCLES = 400;
  localparam int SNAPSHOT_CYCLES = 1300;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESET_SETTLE = 3;
  localparam int CLEAR_CYCLES = 240;
  localparam int POP_SPACING = 3;

  localparam logic [6:0] NODE = 7'd1;
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_TICK_SHIFT = 8'h01;
  localparam logic [7:0] REG_LANE_CTRL_LEFT = 8'h02;
  localparam logic [7:0] REG_LANE_CTRL_RIGHT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_EVENT_COUNT_LO = 8'h05;
  localparam logic [7:0] REG_EVENT_COUNT_HI = 8'h06;
  localparam logic [7:0] REG_DROP_COUNT = 8'h07;
  localparam logic [7:0] REG_PARAMS = 8'h08;
  localparam logic [7:0] IDENT_VALUE = 8'h5A;
  // A build at another size names it with +dpc=N, since the bench sets no parameter
  logic [7:0] params_value = 8'h04;
  localparam logic [7:0] TICK_SHIFT_RESET = 8'h0A;

  localparam int COMMAND_TICK_SHIFT = 1;
  localparam int COMMAND_LEFT_DOWN = 2;
  localparam int COMMAND_RIGHT_DOWN = 3;
  localparam int COMMAND_CORE_RESET = 4;
  localparam int COMMAND_RING_RESET = 5;
  localparam int COMMAND_HOLD_READY = 6;
  localparam int COMMAND_SEGMENT = 7;
  localparam int COMMAND_CORE_RESET_ALONE = 8;

  // Design ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 9'h000;
  logic [8:0]  scan_out;
  logic [3:0]  lane_left_p = 4'h0;
  logic [3:0]  lane_left_n = 4'hF;
  logic        lane_left_clk_p = 1'b0;
  logic        lane_left_clk_n = 1'b1;
  logic [3:0]  lane_right_p = 4'h0;
  logic [3:0]  lane_right_n = 4'hF;
  logic        lane_right_clk_p = 1'b0;
  logic        lane_right_clk_n = 1'b1;

  utena_spm dut (
    .clk              (clk),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .ring_clk         (ring_clk),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lane_left_p      (lane_left_p),
    .lane_left_n      (lane_left_n),
    .lane_left_clk_p  (lane_left_clk_p),
    .lane_left_clk_n  (lane_left_clk_n),
    .lane_right_p     (lane_right_p),
    .lane_right_n     (lane_right_n),
    .lane_right_clk_p (lane_right_clk_p),
    .lane_right_clk_n (lane_right_clk_n)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.0;
  bit random_ready = 1'b0;
  longint shift_cycles = 0;
  logic [31:0] random_state = 32'h1;

  // Clocks
  initial begin
    real high_ns;
    real low_ns;

    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0) begin
      high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      low_ns = period_ns - high_ns;
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    end
  end

  always #5 ring_clk = ~ring_clk;

  // Reporting
  int errors = 0;
  bit case_started = 1'b0;
  longint origin = 0;

  function automatic string when_text(longint cycle);
    if (case_started)
      return $sformatf("case cycle %0d", cycle - origin);
    return $sformatf("cycle %0d before the case", cycle);
  endfunction

  function automatic longint relative(longint cycle);
    return case_started ? cycle - origin : cycle;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s, %s: %s", test_name, when_text(cycle_now), message);
  endfunction

  function automatic string describe_event(logic [63:0] value);
    return $sformatf("%016h (x %0d, y %0d, disparity %0d/16, cost %0d, time %07h)",
                     value, value[63:55], value[54:47], value[46:39], value[38:26], value[25:0]);
  endfunction

  function automatic string describe_word(logic [31:0] value);
    if (value[31])
      return $sformatf("time-high %08h", value);
    return $sformatf("event %08h (x %0d, y %0d, low time %04h)", value, value[30:22], value[21:14], value[12:0]);
  endfunction

  function automatic string side_name(int side);
    return side == LEFT ? "left" : "right";
  endfunction

  function automatic logic [31:0] next_random();
    logic [31:0] value = random_state;

    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  // Case contents
  typedef struct {
    longint cycle;
    int code;
    longint argument;
  } command_t;

  command_t commands[$];
  longint case_plan[2][$];
  logic [31:0] case_value[2][$];
  logic [63:0] expected_value[$];
  int expected_segment[$];
  int segment_marks = 0;
  int expected_segments = 0;
  longint last_case_cycle = 0;

  function automatic bit load_case(string name);
    string path;
    string line;
    int file;
    int fields;
    int line_number;
    longint cycle;
    longint side;
    logic [63:0] value;
    longint previous_cycle = 0;
    longint previous_word[2] = '{-1000, -1000};
    command_t command;

    path = {"tests/cases/", name, ".stim"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line == "\n" || line == "")
        continue;
      fields = $sscanf(line, "%h %h %h", cycle, side, value);
      if (fields != 3 || side > 2 || value[63:32] != 0) begin
        fail($sformatf("%s line %0d is not CYCLE SIDE VALUE: %s", path, line_number, line));
        continue;
      end
      if (cycle < previous_cycle)
        fail($sformatf("%s line %0d goes back in time", path, line_number));
      previous_cycle = cycle;
      if (cycle > last_case_cycle)
        last_case_cycle = cycle;
      if (side == 2) begin
        command.cycle = cycle;
        command.code = int'(value[31:24]);
        command.argument = longint'(value[23:0]);
        if (command.code < COMMAND_TICK_SHIFT || command.code > COMMAND_CORE_RESET_ALONE)
          fail($sformatf("%s line %0d has the unknown command %02h", path, line_number, value[31:24]));
        if (command.code == COMMAND_SEGMENT)
          segment_marks++;
        if (command.code != COMMAND_TICK_SHIFT && command.code != COMMAND_SEGMENT
            && cycle + command.argument > last_case_cycle)
          last_case_cycle = cycle + command.argument;
        commands.push_back(command);
      end else begin
        if (cycle - previous_word[side] < POP_SPACING)
          fail($sformatf("%s line %0d: %s words planned closer than %0d cycles",
                         path, line_number, side_name(int'(side)), POP_SPACING));
        previous_word[side] = cycle;
        case_plan[side].push_back(cycle);
        case_value[side].push_back(value[31:0]);
      end
    end
    $fclose(file);

    path = {"tests/cases/", name, ".expect"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line == "\n" || line == "")
        continue;
      if (line.substr(0, 6) == "SEGMENT") begin
        expected_segments++;
        continue;
      end
      fields = $sscanf(line, "%h", value);
      if (fields != 1 || line.len() < 16) begin
        fail($sformatf("%s line %0d is not a depth event: %s", path, line_number, line));
        continue;
      end
      expected_value.push_back(value);
      expected_segment.push_back(expected_segments);
    end
    $fclose(file);

    if (expected_segments != segment_marks)
      fail($sformatf("%s has %0d SEGMENT lines but the stimulus has %0d segment marks",
                     path, expected_segments, segment_marks));
    return errors == 0;
  endfunction

  // Core resets, the first one from time 0
  longint reset_fall[$] = '{0};
  longint reset_rise[$] = '{-1};
  longint first_pop_after[2][$] = '{'{-1}, '{-1}};
  longint core_rise_at = 60;

  function automatic bit in_reset_hold(longint cycle);
    for (int k = 0; k < reset_fall.size(); k++)
      if (cycle >= reset_fall[k] + RESET_SETTLE && (reset_rise[k] < 0 || cycle <= reset_rise[k] + 2))
        return 1'b1;
    return 1'b0;
  endfunction

  // No pop until the synchronizer has let go and all 240 addresses are cleared.
  function automatic bit in_pop_quiet(longint cycle);
    for (int k = 0; k < reset_fall.size(); k++)
      if (cycle >= reset_fall[k] + RESET_SETTLE && (reset_rise[k] < 0 || cycle < reset_rise[k] + 2 + CLEAR_CYCLES))
        return 1'b1;
    return 1'b0;
  endfunction

  // Ring register reference
  logic [7:0] reg_tick_shift = TICK_SHIFT_RESET;
  logic [7:0] reg_lane_left = 8'h00;
  logic [7:0] reg_lane_right = 8'h00;

  function automatic bit register_value(logic [7:0] address, output logic [7:0] value);
    value = 8'h00;
    case (address)
      REG_IDENT: value = IDENT_VALUE;
      REG_TICK_SHIFT: value = reg_tick_shift;
      REG_LANE_CTRL_LEFT: value = reg_lane_left;
      REG_LANE_CTRL_RIGHT: value = reg_lane_right;
      REG_STATUS, REG_EVENT_COUNT_LO, REG_EVENT_COUNT_HI, REG_DROP_COUNT: return 1'b0;
      REG_PARAMS: value = params_value;
      default: value = 8'h00;
    endcase
    return 1'b1;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [7:0] data);
    case (address)
      REG_TICK_SHIFT: reg_tick_shift = data < 8'd7 ? 8'd7 : data > 8'd12 ? 8'd12 : data;
      REG_LANE_CTRL_LEFT: reg_lane_left = data;
      REG_LANE_CTRL_RIGHT: reg_lane_right = data;
      default: ;
    endcase
  endfunction

  function automatic void register_reset();
    reg_tick_shift = TICK_SHIFT_RESET;
    reg_lane_left = 8'h00;
    reg_lane_right = 8'h00;
  endfunction

  // Ring traffic
  typedef struct {
    logic frame;
    logic [7:0] data;
    int tag;
  } ring_byte_t;

  typedef struct {
    bit check;
    bit known;
    logic frame;
    logic [7:0] data;
    int tag;
  } ring_expect_t;

  ring_byte_t ring_queue[$];
  ring_byte_t ring_driven = '{1'b0, 8'h00, 0};
  ring_expect_t ring_expect = '{1'b0, 1'b0, 1'b0, 8'h00, 0};
  logic [7:0] ring_reply[int];
  int ring_tag_next = 1;
  logic [7:0] idle_pattern = 8'h35;
  longint ring_cycle = 0;
  longint ring_releases = 0;
  longint ring_rise_at = 40;
  bit ring_fall_request = 1'b0;
  bit sync_first = 1'b1;
  bit sync_second = 1'b1;
  int low_edges = 0;
  int parse_position = 0;
  bit parse_mine = 1'b0;
  bit parse_write = 1'b0;
  logic [7:0] parse_address = 8'h00;

  function automatic int ring_push(logic frame, logic [7:0] data);
    ring_byte_t entry;

    entry.frame = frame;
    entry.data = data;
    entry.tag = ring_tag_next++;
    ring_queue.push_back(entry);
    return entry.tag;
  endfunction

  function automatic int ring_push_frame(bit write, logic [6:0] node, logic [7:0] address, logic [7:0] data);
    void'(ring_push(1'b1, {write, node}));
    void'(ring_push(1'b0, address));
    return ring_push(1'b0, data);
  endfunction

  task automatic ring_wait(int tag, output logic [7:0] reply);
    while (!ring_reply.exists(tag))
      @(negedge ring_clk);
    reply = ring_reply[tag];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_wait(ring_push_frame(1'b0, NODE, address, idle_pattern ^ 8'hA5), value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] reply;

    ring_wait(ring_push_frame(1'b1, NODE, address, data), reply);
  endtask

  // The node takes the byte driven in the cycle before each rising edge and
  // shows its answer in the cycle after it.
  function automatic ring_expect_t ring_reference(ring_byte_t in, bit pin);
    ring_expect_t expect_out;
    bit held;
    logic [7:0] value;

    held = !pin || sync_second;
    if (!pin) begin
      sync_first = 1'b1;
      sync_second = 1'b1;
      low_edges++;
    end else begin
      if (sync_second && !sync_first)
        ring_releases++;
      sync_second = sync_first;
      sync_first = 1'b0;
      low_edges = 0;
    end

    expect_out.check = 1'b1;
    expect_out.known = 1'b1;
    expect_out.frame = in.frame;
    expect_out.data = in.data;
    expect_out.tag = in.tag;
    if (held) begin
      register_reset();
      parse_position = 0;
      expect_out.frame = 1'b0;
      expect_out.data = 8'h00;
      // Entry into reset may take the synchronizer's two stages.
      expect_out.check = !(pin == 1'b0 && low_edges <= 2);
      return expect_out;
    end

    if (in.frame) begin
      parse_position = 1;
      parse_mine = in.data[6:0] == NODE;
      parse_write = in.data[7];
    end else if (parse_position == 1) begin
      parse_address = in.data;
      parse_position = 2;
    end else if (parse_position == 2) begin
      parse_position = 3;
      if (parse_mine && parse_write)
        register_write(parse_address, in.data);
      else if (parse_mine) begin
        expect_out.known = register_value(parse_address, value);
        expect_out.data = value;
      end
    end
    return expect_out;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_expect = ring_reference(ring_driven, ring_rst_n);
  end

  always @(negedge ring_clk) begin
    ring_byte_t entry;

    if (ring_expect.check && !in_scan_settle(cycle_now)) begin
      if (ring_out_frame !== ring_expect.frame || (ring_expect.known && ring_out_data !== ring_expect.data))
        fail($sformatf("ring cycle %0d: ring_out frame %b data %02h, expected frame %b data %02h",
                       ring_cycle, ring_out_frame, ring_out_data, ring_expect.frame, ring_expect.data));
      if (ring_expect.tag != 0)
        ring_reply[ring_expect.tag] = ring_out_data;
    end

    if (ring_fall_request) begin
      ring_rst_n = 1'b0;
      ring_fall_request = 1'b0;
    end else if (!ring_rst_n && ring_rise_at >= 0 && cycle_now >= ring_rise_at) begin
      ring_rst_n = 1'b1;
      ring_rise_at = -1;
    end

    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    else begin
      idle_pattern = {idle_pattern[6:0], idle_pattern[7] ^ idle_pattern[5] ^ idle_pattern[4] ^ idle_pattern[3]};
      entry = '{1'b0, idle_pattern, 0};
    end
    ring_in_frame = entry.frame;
    ring_in_data = entry.data;
    ring_driven = entry;
  end

  // Core-domain state
  longint hold_until = 0;
  bit mark_pending = 1'b0;
  int segment = 0;
  int next_expected = 0;
  int skipped_expected = 0;
  bit holding = 1'b0;
  logic [63:0] held_data = 64'h0;
  longint output_start = 0;
  logic [63:0] output_value[$];
  longint output_shown[$];
  longint transfers_since_reset = 0;
  longint ready_waits = 0;
  int command_index = 0;
  bit ring_reset_pending = 1'b0;
  bit ring_reset_in_frame = 1'b0;
  int core_resets = 0;
  longint cycle_limit = 3 * WATCHDOG_CYCLES;

  // Shift mode
  // scan_en is raised in the first quiet gap of the case that is long enough
  // for the slots and the scrubber to have finished before it falls, since a
  // shift in mid-access leaves the access undone. It falls SHIFT_OVERLAP
  // cycles after the gap's end, so the first words behind it wait unpopped.
  localparam int SHIFT_MARGIN = 600;
  localparam int SHIFT_OVERLAP = 100;
  longint shift_from = -1;
  longint shift_until = -1;

  function automatic bit in_shift(longint cycle);
    return shift_from >= 0 && cycle >= shift_from && cycle < shift_until;
  endfunction

  // In the scan_reset run, test_mode rises with scan_en, as in the shift mode
  // of the specification, and the shift ends inside resets of both domains.
  // A shift leaves every flop of a netlist scrambled, so the ports are not
  // judged from its start until the resets have taken hold: two stages of
  // each reset synchronizer after scan_en falls, four ring cycles at most.
  // Only the pop and lane_ctrl rules of scan_en itself apply in between.
  localparam int SCAN_SETTLE = 48;
  bit scan_reset_run = 1'b0;

  function automatic bit in_scan_settle(longint cycle);
    return scan_reset_run && shift_from >= 0 && cycle >= shift_from && cycle < shift_until + SCAN_SETTLE;
  endfunction

  function automatic void plan_shift();
    longint planned[$];
    longint gap;

    for (int side = 0; side < 2; side++)
      foreach (case_plan[side][i])
        planned.push_back(case_plan[side][i]);
    foreach (commands[i])
      planned.push_back(commands[i].cycle);
    planned.sort();
    for (int i = 1; i < planned.size(); i++) begin
      gap = planned[i] - planned[i - 1];
      if (gap >= shift_cycles + SHIFT_MARGIN - SHIFT_OVERLAP) begin
        shift_until = origin + planned[i] + SHIFT_OVERLAP;
        shift_from = shift_until - shift_cycles;
        $display("scan_en high from case cycle %0d to %0d", shift_from - origin, shift_until - origin);
        return;
      end
    end
    fail($sformatf("no quiet gap of %0d cycles for %0d cycles of shift mode",
                   shift_cycles + SHIFT_MARGIN - SHIFT_OVERLAP, shift_cycles));
  endfunction

  // Intake view, for DROP_COUNT and for telling which words were discarded
  bit seen_time_high[2] = '{1'b0, 1'b0};
  longint drops_since_reset = 0;
  bit dropped[2][$];
  longint last_pop[2] = '{-1000, -1000};
  int pop_records_done[2] = '{0, 0};
  longint first_event_taken[2] = '{-1, -1};
  longint last_event_taken[2] = '{-1, -1};
  longint events_taken[2] = '{0, 0};

  function automatic void start_core_reset(longint cycle, longint length, bit ring_frame);
    core_rst_n = 1'b0;
    core_rise_at = cycle + length;
    reset_fall.push_back(cycle);
    reset_rise.push_back(-1);
    first_pop_after[LEFT].push_back(-1);
    first_pop_after[RIGHT].push_back(-1);
    holding = 1'b0;
    core_resets++;
    if (ring_frame)
      void'(ring_push_frame(1'b1, NODE, REG_LANE_CTRL_LEFT, 8'h96 ^ 8'(core_resets)));
  endfunction

  function automatic void end_core_reset(longint cycle);
    core_rst_n = 1'b1;
    core_rise_at = -1;
    reset_rise[reset_rise.size() - 1] = cycle;
    transfers_since_reset = 0;
    drops_since_reset = 0;
    seen_time_high = '{1'b0, 1'b0};
    if (mark_pending) begin
      mark_pending = 1'b0;
      switch_segment();
    end
  endfunction

  function automatic void switch_segment();
    segment++;
    while (next_expected < expected_value.size() && expected_segment[next_expected] < segment) begin
      next_expected++;
      skipped_expected++;
    end
  endfunction

  // A mark ahead of a core reset closes its segment when that reset ends, so
  // results still leaving in between count as the old segment's.
  function automatic bit reset_follows();
    for (int i = command_index + 1; i < commands.size(); i++) begin
      if (commands[i].code == COMMAND_CORE_RESET || commands[i].code == COMMAND_CORE_RESET_ALONE)
        return 1'b1;
      if (commands[i].code == COMMAND_SEGMENT)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic void apply_command(command_t command, longint cycle);
    case (command.code)
      COMMAND_TICK_SHIFT:
        void'(ring_push_frame(1'b1, NODE, REG_TICK_SHIFT, command.argument[7:0]));
      COMMAND_CORE_RESET:
        start_core_reset(cycle, command.argument, 1'b1);
      COMMAND_CORE_RESET_ALONE:
        start_core_reset(cycle, command.argument, 1'b0);
      COMMAND_RING_RESET: begin
        ring_fall_request = 1'b1;
        ring_rise_at = cycle + command.argument;
        ring_reset_pending = 1'b1;
        ring_reset_in_frame = command.argument * period_ns >= 40.0;
      end
      COMMAND_HOLD_READY:
        if (cycle + command.argument > hold_until)
          hold_until = cycle + command.argument;
      COMMAND_SEGMENT:
        if (reset_follows())
          mark_pending = 1'b1;
        else
          switch_segment();
      default: ;
    endcase
  endfunction

  function automatic void accept_output(logic [63:0] value, longint shown);
    output_value.push_back(value);
    output_shown.push_back(shown);
    transfers_since_reset++;
    if (next_expected < expected_value.size() && expected_segment[next_expected] == segment) begin
      if (value !== expected_value[next_expected])
        fail($sformatf("depth event %0d: got %s, expected %s", next_expected,
                       describe_event(value), describe_event(expected_value[next_expected])));
      next_expected++;
    end else
      fail($sformatf("extra depth event %s", describe_event(value)));
  endfunction

  function automatic void core_falling_edge();
    longint cycle = cycle_now;
    logic valid = m_axis_tvalid;
    logic [63:0] data = m_axis_tdata;
    logic [31:0] draw;

    // Reset pins and case commands
    if (!core_rst_n && core_rise_at >= 0 && cycle >= core_rise_at)
      end_core_reset(cycle);
    while (case_started && command_index < commands.size() && origin + commands[command_index].cycle <= cycle) begin
      apply_command(commands[command_index], cycle);
      command_index++;
    end

    // Link rises restart the wait for a time-high word
    for (int side = 0; side < 2; side++)
      if (link_at(side, cycle) && !link_at(side, cycle - 1))
        seen_time_high[side] = 1'b0;

    // Ready
    if (cycle < hold_until)
      m_axis_tready = 1'b0;
    else if (random_ready) begin
      // Bursts stay short enough that a correct design never holds a PHY word
      // back, which is the condition for results not to depend on ready.
      draw = next_random();
      if (draw[7:0] == 8'h00)
        hold_until = cycle + 24 + longint'(draw[15:8] % 32);
      m_axis_tready = draw[7:0] != 8'h00 && draw[20];
    end else
      m_axis_tready = 1'b1;

    scan_en = in_shift(cycle);
    test_mode = scan_reset_run && in_shift(cycle);

    if (cycle < RESET_SETTLE)
      return;

    // Static outputs
    if (!in_scan_settle(cycle) && scan_out !== 9'h000)
      fail($sformatf("scan_out is %03h with test_mode low", scan_out));

    // Output stream
    if (in_scan_settle(cycle)) begin
      holding = 1'b0;
      return;
    end
    if (in_reset_hold(cycle)) begin
      if (valid !== 1'b0)
        fail("m_axis_tvalid is high during a core reset");
      holding = 1'b0;
      return;
    end
    if (holding && core_rst_n) begin
      if (valid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell before the transfer of %s", describe_event(held_data)));
      else if (data !== held_data)
        fail($sformatf("m_axis_tdata changed from %s to %s while m_axis_tready was low",
                       describe_event(held_data), describe_event(data)));
    end
    if (valid === 1'b1 && !holding)
      output_start = cycle;
    if (valid === 1'b1 && m_axis_tready) begin
      accept_output(data, output_start);
      holding = 1'b0;
    end else begin
      holding = valid === 1'b1;
      held_data = data;
      if (holding)
        ready_waits++;
    end
  endfunction

  function automatic void note_first_pop(int side, longint cycle);
    int k = reset_fall.size() - 1;

    if (first_pop_after[side][k] < 0 && cycle >= reset_fall[k] + RESET_SETTLE)
      first_pop_after[side][k] = cycle;
  endfunction

  function automatic void check_pop(int side, pop_record_t record);
    feed_word_t word;
    logic [31:0] value;

    if (record.cycle < RESET_SETTLE)
      return;
    if (in_shift(record.cycle - 1) && in_shift(record.cycle - 2))
      fail($sformatf("%s pop while scan_en was high", side_name(side)));
    if (in_scan_settle(record.cycle - 1))
      return;
    if (record.cycle - last_pop[side] < POP_SPACING)
      fail($sformatf("%s pop in cycle %0d follows the one in cycle %0d",
                     side_name(side), relative(record.cycle), relative(last_pop[side])));
    last_pop[side] = record.cycle;
    if (in_pop_quiet(record.cycle))
      fail($sformatf("%s pop during a core reset or the clear after it", side_name(side)));
    if (!link_at(side, record.cycle - 2))
      fail($sformatf("%s pop while link_up was low", side_name(side)));
    if (!record.has_word) begin
      fail($sformatf("%s pop with no word shown", side_name(side)));
      return;
    end

    word = words[side][record.index];
    value = word.value;
    if (record.cycle < word.shown + 2)
      fail($sformatf("%s pop in cycle %0d of a word first shown in cycle %0d, before the port register could hold it",
                     side_name(side), relative(record.cycle), relative(word.shown)));
    note_first_pop(side, record.cycle);

    if (value[31])
      seen_time_high[side] = 1'b1;
    else if (!seen_time_high[side] || value[30:22] >= 9'd320 || value[21:14] >= 8'd240) begin
      dropped[side][record.index] = 1'b1;
      drops_since_reset++;
    end else begin
      if (first_event_taken[side] < 0)
        first_event_taken[side] = record.cycle;
      last_event_taken[side] = record.cycle;
      events_taken[side]++;
    end
  endfunction

  // Lane pins carry a moving pattern, different on each side, so that a
  // stuck, crossed or swapped lane shows at the PHY models.
  logic [15:0] lane_pattern = 16'hACE1;

  function automatic void drive_lanes();
    lane_pattern = {lane_pattern[14:0], lane_pattern[15] ^ lane_pattern[13] ^ lane_pattern[12] ^ lane_pattern[10]};
    {lane_left_p, lane_left_n, lane_left_clk_p, lane_left_clk_n} = lane_pattern[9:0];
    {lane_right_p, lane_right_n, lane_right_clk_p, lane_right_clk_n} = lane_pattern[15:6] ^ 10'h2A5;
  endfunction

  function automatic void check_lanes();
    if (lanes_seen[LEFT] !== {lane_left_p, lane_left_n, lane_left_clk_p, lane_left_clk_n})
      fail($sformatf("left PHY lane pins read %03h, driven %03h", lanes_seen[LEFT],
                     {lane_left_p, lane_left_n, lane_left_clk_p, lane_left_clk_n}));
    if (lanes_seen[RIGHT] !== {lane_right_p, lane_right_n, lane_right_clk_p, lane_right_clk_n})
      fail($sformatf("right PHY lane pins read %03h, driven %03h", lanes_seen[RIGHT],
                     {lane_right_p, lane_right_n, lane_right_clk_p, lane_right_clk_n}));
  endfunction

  function automatic void core_rising_edge();
    cycle_now++;
    if (cycle_now > 2)
      check_lanes();
    if (cycle_now[4:0] == 5'd0)
      drive_lanes();
    if (cycle_now > cycle_limit) begin
      $display("ERROR %s, %s: watchdog, the run did not finish", test_name, when_text(cycle_now));
      $display("BENCH FAIL");
      $finish;
    end

    for (int side = 0; side < 2; side++) begin
      while (pop_records_done[side] < pops[side].size()) begin
        check_pop(side, pops[side][pop_records_done[side]]);
        pop_records_done[side]++;
      end
      if (cycle_now > RESET_SETTLE && in_reset_hold(cycle_now - 1) && !in_scan_settle(cycle_now - 1)
          && lane_ctrl_seen[side] !== 8'h00)
        fail($sformatf("%s lane_ctrl is %02h during a core reset", side_name(side), lane_ctrl_seen[side]));
      if (in_shift(cycle_now - 1) && in_shift(cycle_now - 2) && lane_ctrl_seen[side] !== 8'h00)
        fail($sformatf("%s lane_ctrl is %02h while scan_en is high", side_name(side), lane_ctrl_seen[side]));
    end
  endfunction

  always @(posedge clk)
    core_rising_edge();

  always @(negedge clk)
    core_falling_edge();

  // Frames around a ring reset
  initial begin
    logic [7:0] reply;
    longint releases;

    forever begin
      @(negedge clk);
      if (ring_reset_pending) begin
        ring_reset_pending = 1'b0;
        releases = ring_releases;
        // Sent two edges into the reset, this write is taken while the node
        // is held, and must leave no trace in LANE_CTRL_RIGHT.
        if (ring_reset_in_frame) begin
          wait (!ring_rst_n);
          repeat (2) @(posedge ring_clk);
          void'(ring_push_frame(1'b1, NODE, REG_LANE_CTRL_RIGHT, 8'h81));
        end
        wait (ring_releases != releases);
        // The frame must leave in the very next ring cycle, the first one after the reset.
        ring_read(REG_LANE_CTRL_LEFT, reply);
        ring_read(REG_TICK_SHIFT, reply);
      end
    end
  end

  // Start-up checks of the register ring
  task automatic read_expect(logic [7:0] address, logic [7:0] value, string name);
    logic [7:0] reply;

    ring_read(address, reply);
    if (reply !== value)
      fail($sformatf("%s reads %02h, expected %02h", name, reply, value));
  endtask

  task automatic register_tests();
    logic [7:0] reply;
    int tag;

    read_expect(REG_TICK_SHIFT, 8'h0A, "TICK_SHIFT after reset");
    read_expect(REG_LANE_CTRL_LEFT, 8'h00, "LANE_CTRL_LEFT after reset");
    read_expect(REG_LANE_CTRL_RIGHT, 8'h00, "LANE_CTRL_RIGHT after reset");
    read_expect(8'h09, 8'h00, "unlisted address 09");
    read_expect(8'hFF, 8'h00, "unlisted address FF");

    // Limits of TICK_SHIFT
    ring_write(REG_TICK_SHIFT, 8'h03);
    read_expect(REG_TICK_SHIFT, 8'h07, "TICK_SHIFT written 03");
    ring_write(REG_TICK_SHIFT, 8'h0F);
    read_expect(REG_TICK_SHIFT, 8'h0C, "TICK_SHIFT written 0F");
    ring_write(REG_TICK_SHIFT, 8'h06);
    read_expect(REG_TICK_SHIFT, 8'h07, "TICK_SHIFT written 06");
    ring_write(REG_TICK_SHIFT, 8'h0D);
    read_expect(REG_TICK_SHIFT, 8'h0C, "TICK_SHIFT written 0D");
    ring_write(REG_TICK_SHIFT, 8'h07);
    read_expect(REG_TICK_SHIFT, 8'h07, "TICK_SHIFT written 07");
    ring_write(REG_TICK_SHIFT, 8'h0A);
    read_expect(REG_TICK_SHIFT, 8'h0A, "TICK_SHIFT written 0A");

    // Read-only and unlisted addresses ignore writes
    ring_write(REG_IDENT, 8'h00);
    read_expect(REG_IDENT, IDENT_VALUE, "IDENT after a write");
    ring_write(REG_PARAMS, 8'hFF);
    read_expect(REG_PARAMS, params_value, "PARAMS after a write");
    ring_write(8'h20, 8'h77);
    read_expect(8'h20, 8'h00, "unlisted address 20 after a write");

    // Frames for other nodes
    ring_wait(ring_push_frame(1'b1, 7'd2, REG_LANE_CTRL_LEFT, 8'h11), reply);
    ring_wait(ring_push_frame(1'b1, 7'h41, REG_LANE_CTRL_LEFT, 8'h22), reply);
    ring_wait(ring_push_frame(1'b1, 7'h00, REG_LANE_CTRL_LEFT, 8'h33), reply);
    ring_wait(ring_push_frame(1'b0, 7'h7F, REG_IDENT, 8'h99), reply);
    read_expect(REG_LANE_CTRL_LEFT, 8'h00, "LANE_CTRL_LEFT after frames for other nodes");

    // Abandoned frames
    void'(ring_push(1'b1, {1'b1, NODE}));
    void'(ring_push(1'b0, REG_LANE_CTRL_LEFT));
    tag = ring_push_frame(1'b0, NODE, REG_LANE_CTRL_LEFT, 8'h44);
    ring_wait(tag, reply);
    void'(ring_push(1'b1, {1'b1, NODE}));
    tag = ring_push_frame(1'b0, NODE, REG_IDENT, 8'h55);
    ring_wait(tag, reply);

    // Bytes after the third pass unchanged
    void'(ring_push_frame(1'b1, NODE, REG_LANE_CTRL_RIGHT, 8'h5C));
    void'(ring_push(1'b0, REG_LANE_CTRL_LEFT));
    void'(ring_push(1'b0, 8'h81));
    tag = ring_push(1'b0, 8'h01);
    ring_wait(tag, reply);
    read_expect(REG_LANE_CTRL_RIGHT, 8'h5C, "LANE_CTRL_RIGHT after a long frame");
    read_expect(REG_LANE_CTRL_LEFT, 8'h00, "LANE_CTRL_LEFT after a long frame");
    read_expect(REG_TICK_SHIFT, 8'h0A, "TICK_SHIFT after a long frame");
  endtask

  int disp_per_cycle = 4;

  task automatic start_up_checks();
    logic [7:0] params;

    read_expect(REG_IDENT, IDENT_VALUE, "IDENT");
    ring_read(REG_PARAMS, params);
    if (params[3:0] >= 4'd2 && params[3:0] <= 4'd8)
      disp_per_cycle = params[3:0];
    if (test_name == "ring")
      register_tests();
    ring_write(REG_LANE_CTRL_LEFT, 8'h3C);
    ring_write(REG_LANE_CTRL_RIGHT, 8'hC3);
  endtask

  task automatic wait_running();
    logic [7:0] status;
    longint limit = cycle_now + WATCHDOG_CYCLES;

    forever begin
      ring_read(REG_STATUS, status);
      if (status[2] === 1'b1)
        break;
      if (cycle_now > limit) begin
        fail($sformatf("STATUS still reads %02h, the engine never reported running", status));
        break;
      end
      repeat (40) @(posedge clk);
    end
  endtask

  // The opening time-high words come first in merged order anyway, so they
  // are shown from the first cycle after the power-on reset and wait there
  // through the clear.
  bit opened_early[2] = '{1'b0, 1'b0};

  function automatic void open_early();
    for (int side = 0; side < 2; side++)
      if (case_plan[side].size() > 0 && case_plan[side][0] == 0 && case_value[side][0][31]) begin
        plan_word(side, case_value[side][0], core_rise_at + 2);
        dropped[side].push_back(1'b0);
        opened_early[side] = 1'b1;
      end
  endfunction

  task automatic start_case();
    origin = cycle_now + 16;
    for (int side = 0; side < 2; side++)
      for (int i = opened_early[side] ? 1 : 0; i < case_plan[side].size(); i++) begin
        plan_word(side, case_value[side][i], origin + case_plan[side][i]);
        dropped[side].push_back(1'b0);
      end
    foreach (commands[i])
      if (commands[i].code == COMMAND_LEFT_DOWN || commands[i].code == COMMAND_RIGHT_DOWN)
        plan_link_down(commands[i].code == COMMAND_LEFT_DOWN ? LEFT : RIGHT,
                       origin + commands[i].cycle, origin + commands[i].cycle + commands[i].argument);
    case_started = 1'b1;
    if (shift_cycles > 0)
      plan_shift();
    cycle_limit = origin + last_case_cycle + WATCHDOG_CYCLES + 2 * SNAPSHOT_CYCLES + 4000;
  endtask

  function automatic bit case_done();
    return cycle_now > origin + last_case_cycle + 8
        && head[LEFT] == words[LEFT].size()
        && head[RIGHT] == words[RIGHT].size()
        && next_expected == expected_value.size()
        && segment == segment_marks
        && core_rst_n && ring_rst_n
        && cycle_now > hold_until
        && !holding;
  endfunction

  task automatic run_case();
    longint limit = origin + last_case_cycle + WATCHDOG_CYCLES;

    while (!case_done() && errors <= ERROR_LIMIT) begin
      @(posedge clk);
      if (cycle_now > limit) begin
        fail($sformatf("watchdog: left words taken %0d of %0d, right %0d of %0d, depth events %0d of %0d",
                       head[LEFT], words[LEFT].size(), head[RIGHT], words[RIGHT].size(),
                       next_expected, expected_value.size()));
        return;
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  task automatic final_reads();
    logic [7:0] status;
    logic [7:0] count_low;
    logic [7:0] count_high;
    logic [7:0] drop_count;
    logic [7:0] expected_status;
    longint expected_drops;

    repeat (SNAPSHOT_CYCLES) @(posedge clk);
    expected_status = {5'b00000, 1'b1, link_at(RIGHT, cycle_now), link_at(LEFT, cycle_now)};
    expected_drops = drops_since_reset > 255 ? 255 : drops_since_reset;
    ring_read(REG_STATUS, status);
    ring_read(REG_EVENT_COUNT_LO, count_low);
    ring_read(REG_EVENT_COUNT_HI, count_high);
    ring_read(REG_DROP_COUNT, drop_count);
    if (status !== expected_status)
      fail($sformatf("STATUS reads %02h, expected %02h", status, expected_status));
    if ({count_high, count_low} !== 16'(transfers_since_reset))
      fail($sformatf("EVENT_COUNT reads %0d, expected %0d", {count_high, count_low}, 16'(transfers_since_reset)));
    if (drop_count !== 8'(expected_drops))
      fail($sformatf("DROP_COUNT reads %0d, expected %0d", drop_count, expected_drops));
    read_expect(REG_TICK_SHIFT, reg_tick_shift, "TICK_SHIFT at the end");
    read_expect(REG_LANE_CTRL_LEFT, reg_lane_left, "LANE_CTRL_LEFT at the end");
    read_expect(REG_LANE_CTRL_RIGHT, reg_lane_right, "LANE_CTRL_RIGHT at the end");
    if (lane_ctrl_seen[LEFT] !== reg_lane_left)
      fail($sformatf("left lane_ctrl is %02h, LANE_CTRL_LEFT holds %02h", lane_ctrl_seen[LEFT], reg_lane_left));
    if (lane_ctrl_seen[RIGHT] !== reg_lane_right)
      fail($sformatf("right lane_ctrl is %02h, LANE_CTRL_RIGHT holds %02h", lane_ctrl_seen[RIGHT], reg_lane_right));
  endtask

  // Order of the words as presented
  function automatic bit excused(int side, int index);
    feed_word_t word = words[side][index];

    if (dropped[side][index])
      return 1'b1;
    if (!word.value[31])
      return 1'b0;
    for (int k = 0; k < reset_fall.size(); k++)
      if (word.plan >= reset_fall[k] && (first_pop_after[side][k] < 0 || word.plan < first_pop_after[side][k]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ahead(int side, longint cycle, longint other_cycle);
    return cycle < other_cycle || (cycle == other_cycle && side == RIGHT);
  endfunction

  function automatic void check_order();
    int late = 0;
    int reordered = 0;

    for (int side = 0; side < 2; side++) begin
      int other = 1 - side;
      int first = 0;

      for (int i = 0; i < words[side].size(); i++) begin
        feed_word_t word = words[side][i];

        if (word.shown < 0) begin
          fail($sformatf("%s word %0d, %s planned in case cycle %0d, was never shown",
                         side_name(side), i, describe_word(word.value), word.plan - origin));
          continue;
        end
        if (word.taken < 0)
          fail($sformatf("%s word %0d, %s, was never popped", side_name(side), i, describe_word(word.value)));
        if (word.shown == word.plan)
          continue;
        late++;
        if (excused(side, i))
          continue;
        // The cases are planned so that a correct design takes every word on time.
        fail($sformatf("%s %s planned in case cycle %0d was shown late in %0d",
                       side_name(side), describe_word(word.value), word.plan - origin, word.shown - origin));
        while (first < words[other].size() && words[other][first].plan < word.plan)
          first++;
        for (int j = first; j < words[other].size(); j++) begin
          feed_word_t passed = words[other][j];

          if (passed.plan > word.shown)
            break;
          if (passed.shown < 0 || excused(other, j))
            continue;
          if (ahead(side, word.plan, passed.plan) && ahead(other, passed.shown, word.shown)) begin
            reordered++;
            fail($sformatf("%s %s planned in case cycle %0d was shown late in %0d, after %s %s planned in %0d, %s",
                           side_name(side), describe_word(word.value), word.plan - origin, word.shown - origin,
                           side_name(other), describe_word(passed.value), passed.plan - origin,
                           "so the merged order changed"));
          end
        end
      end
    end
    $display("words shown late: %0d, of which reordered: %0d", late, reordered);
  endfunction

  // Figures
  localparam int ISOLATION_CYCLES = 64;

  function automatic bit isolated(int index);
    longint plan = words[LEFT][index].plan;
    int right_ahead = 0;

    if (index > 0 && words[LEFT][index - 1].plan > plan - ISOLATION_CYCLES)
      return 1'b0;
    foreach (words[RIGHT][j])
      if (words[RIGHT][j].plan > plan - ISOLATION_CYCLES && words[RIGHT][j].plan <= plan) begin
        if (words[RIGHT][j].plan < plan - 2 || words[RIGHT][j].plan == plan || words[RIGHT][j].value[31])
          return 1'b0;
        right_ahead++;
      end
    return right_ahead <= 1;
  endfunction

  function automatic void print_latency();
    int word_index = 0;
    int measured = 0;
    longint worst = -1;
    longint latency;
    longint bound = 13 + (16 + disp_per_cycle - 1) / disp_per_cycle;

    foreach (output_value[k]) begin
      logic [63:0] value = output_value[k];

      while (word_index < words[LEFT].size()
             && (words[LEFT][word_index].value[31] || dropped[LEFT][word_index]))
        word_index++;
      if (word_index == words[LEFT].size()) begin
        fail($sformatf("no left word for depth event %s", describe_event(value)));
        return;
      end
      if (words[LEFT][word_index].value[30:22] != value[63:55]
          || words[LEFT][word_index].value[21:14] != value[54:47]
          || words[LEFT][word_index].value[12:0] != value[12:0]) begin
        fail($sformatf("depth event %s does not belong to %s",
                       describe_event(value), describe_word(words[LEFT][word_index].value)));
        return;
      end
      if (isolated(word_index)) begin
        measured++;
        latency = output_shown[k] - words[LEFT][word_index].shown;
        if (latency > bound)
          fail($sformatf("left %s planned in case cycle %0d took %0d cycles, more than 13 + ceil(16 / %0d) = %0d",
                         describe_word(words[LEFT][word_index].value), words[LEFT][word_index].plan - origin,
                         latency, disp_per_cycle, bound));
        if (latency > worst)
          worst = latency;
      end
      word_index++;
    end
    if (measured == 0)
      fail("no isolated left event to measure latency on");
    else begin
      $display("latency measured on %0d isolated left events", measured);
      $display("FIGURE latency_cycles %0d", worst);
    end
  endfunction

  function automatic void print_rates();
    for (int side = 0; side < 2; side++) begin
      real cycles = real'(last_event_taken[side] - first_event_taken[side]);

      if (events_taken[side] < 2 || cycles <= 0.0)
        fail($sformatf("too few %s events taken to give a rate", side_name(side)));
      else
        $display("FIGURE %s_meps %.1f", side_name(side), real'(events_taken[side] - 1) / cycles / period_ns * 1000.0);
    end
  endfunction

  // Main sequence
  initial begin
    bit known_test;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("dpc=%d", params_value));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    known_test = test_name inside {"workload", "latency", "stalls", "core_reset", "ring_reset",
                                   "ring", "borders", "time", "links", "random", "scrub", "scan_reset"};
    scan_reset_run = test_name == "scan_reset";
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    void'($value$plusargs("case=%s", case_name));
    random_ready = test_name == "stalls";
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;

    if (period_ns <= 0.0) begin
      $display("ERROR: +period_ns=NS is needed");
      $display("BENCH FAIL");
      $finish;
    end
    if (!known_test) begin
      $display("ERROR: +test=%s names no run", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, case %s, clock period %.3f ns, seed %0d", test_name, case_name, period_ns, seed);

    if (load_case(case_name)) begin
      open_early();
      while (cycle_now < 100)
        @(posedge clk);
      start_up_checks();
      wait_running();
      if (errors == 0) begin
        start_case();
        run_case();
        if (errors <= ERROR_LIMIT)
          final_reads();
        check_order();
        if (test_name == "latency")
          print_latency();
        if (test_name == "workload")
          print_rates();
        $display("depth events %0d (expected %0d, %0d dropped by resets), words left %0d, right %0d",
                 output_value.size(), expected_value.size(), skipped_expected, words[LEFT].size(), words[RIGHT].size());
        $display("cycles with a depth event waiting for m_axis_tready: %0d", ready_waits);
      end
    end

    if (attached[LEFT] != 1 || attached[RIGHT] != 1 || strays != 0)
      fail($sformatf("PHY models found: left %0d, right %0d, unplaced %0d", attached[LEFT], attached[RIGHT], strays));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stopped clock
  initial begin
    #2ms;
    $display("ERROR %s: simulation time limit reached at cycle %0d", test_name, cycle_now);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
