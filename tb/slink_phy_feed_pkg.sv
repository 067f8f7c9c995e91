// Word plans and records shared by the testbench and the sensor-link PHY models
package slink_phy_feed_pkg;

  localparam int LEFT = 0;
  localparam int RIGHT = 1;

  typedef struct {
    logic [31:0] value;
    longint plan;
    longint shown;
    longint taken;
  } feed_word_t;

  typedef struct {
    longint cycle;
    bit has_word;
    int index;
  } pop_record_t;

  typedef struct {
    logic [31:0] word;
    logic valid;
    logic up;
  } phy_outputs_t;

  // Core cycle count, advanced by the testbench on every rising clock edge
  longint cycle_now = 0;

  // Plans and records, one set per side
  feed_word_t words[2][$];
  int head[2] = '{0, 0};
  bit pop_pending[2] = '{1'b0, 1'b0};
  longint down_from[2][$];
  longint down_until[2][$];
  pop_record_t pops[2][$];
  logic [7:0] lane_ctrl_seen[2] = '{8'h00, 8'h00};
  logic [9:0] lanes_seen[2] = '{10'h000, 10'h000};
  logic [31:0] last_word[2] = '{32'h0, 32'h0};
  int attached[2] = '{0, 0};
  int strays = 0;

  function automatic int attach(string path);
    int side = -1;

    for (int i = 0; i + 10 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "u_phy_left")
        side = LEFT;
      if (i + 11 <= path.len() && path.substr(i, i + 10) == "u_phy_right")
        side = RIGHT;
    end

    if (side < 0)
      strays++;
    else
      attached[side]++;
    return side;
  endfunction

  function automatic void plan_word(int side, logic [31:0] value, longint plan);
    feed_word_t entry;

    entry.value = value;
    entry.plan = plan;
    entry.shown = -1;
    entry.taken = -1;
    words[side].push_back(entry);
  endfunction

  function automatic void plan_link_down(int side, longint first_cycle, longint end_cycle);
    down_from[side].push_back(first_cycle);
    down_until[side].push_back(end_cycle);
  endfunction

  function automatic bit link_at(int side, longint cycle);
    for (int i = 0; i < down_from[side].size(); i++)
      if (cycle >= down_from[side][i] && cycle < down_until[side][i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Called once a cycle, at the falling clock edge. A pop seen high in the
  // previous cycle was taken at the rising edge in between, so the head goes
  // first and the next word shows from this point on.
  function automatic phy_outputs_t step(int side, logic pop, logic [7:0] lane_ctrl, logic [9:0] lanes);
    phy_outputs_t outputs;
    pop_record_t record;
    int index = head[side];
    bit showing;

    if (pop_pending[side] && index < words[side].size() && words[side][index].shown >= 0) begin
      words[side][index].taken = cycle_now - 1;
      index++;
      head[side] = index;
    end

    showing = index < words[side].size() && words[side][index].plan <= cycle_now;
    if (showing && words[side][index].shown < 0)
      words[side][index].shown = cycle_now;
    if (showing)
      last_word[side] = words[side][index].value;

    if (pop === 1'b1) begin
      record.cycle = cycle_now;
      record.has_word = showing;
      record.index = index;
      pops[side].push_back(record);
    end
    pop_pending[side] = pop === 1'b1;
    lane_ctrl_seen[side] = lane_ctrl;
    lanes_seen[side] = lanes;

    outputs.word = last_word[side];
    outputs.valid = showing;
    outputs.up = link_at(side, cycle_now);
    return outputs;
  endfunction

endpackage
