// Checks of the release 1.3 STATUS bits and counts of the review cases, bound into the patched bench
module review_status_check (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst,
  input logic        ring_rst,
  input logic        engine_ready,
  input logic        engine_run,
  input logic        cleared,
  input logic        clear_last,
  input logic        clear_running,
  input logic        cfg_valid,
  input logic        cfg_load,
  input logic        snapshot_take,
  input logic        snapshot_ack,
  input logic [27:0] core_snapshot,
  input logic        snapshot_request,
  input logic        snapshot_ack_synced,
  input logic [27:0] ring_snapshot
);

  bit          core_known = 1'b0;
  bit          ring_known = 1'b0;
  logic        run_before = 1'b0;
  logic        ack_before = 1'b0;
  logic [27:0] snapshot_before = '0;
  bit          reference_cleared = 1'b0;
  logic        reference_ready = 1'b0;
  bit          take_before = 1'b0;
  logic        old_bit = 1'b0;
  bit          first_take_pending = 1'b0;
  bit          load_before = 1'b0;
  logic [27:0] loaded = '0;
  bit          handshake_cut = 1'b0;

  longint takes = 0;
  longint takes_holding = 0;
  longint takes_at_hold_start = 0;
  longint takes_at_hold_end = 0;
  longint takes_in_later_clear = 0;
  longint takes_at_settings_load = 0;
  longint takes_after_core_reset = 0;
  longint holds = 0;
  longint holding_cycles = 0;
  longint later_clear_cycles = 0;
  longint later_clear_holding = 0;
  longint ring_loads = 0;
  longint ring_loads_holding = 0;
  longint ring_resets_in_handshake = 0;
  longint loads_after_cut = 0;

  // Core side
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      core_known <= 1'b1;
    end

    if (core_known && rst === 1'b0) begin
      if (engine_run && !engine_ready) begin
        $error("%m: engine_run without engine_ready");
      end
      if (engine_ready !== reference_ready) begin
        $error("%m: ready %b, reference %b", engine_ready, reference_ready);
      end
      if (engine_ready && !engine_run) begin
        holding_cycles++;
        if (run_before) begin
          holds++;
        end
      end
      if (cleared && clear_running) begin
        later_clear_cycles++;
        if (engine_ready && !engine_run) begin
          later_clear_holding++;
        end
      end

      if (ack_before && snapshot_ack && core_snapshot !== snapshot_before) begin
        $error("%m: core_snapshot changed with the acknowledge high");
      end
      if (core_snapshot[27] === 1'b1 && core_snapshot[26] !== 1'b1) begin
        $error("%m: holding without ready in core_snapshot");
      end
      if (take_before && (core_snapshot[26] & ~core_snapshot[27]) !== old_bit) begin
        $error("%m: bit 2 and not bit 3 is %b, the old bit 2 %b", core_snapshot[26] & ~core_snapshot[27], old_bit);
      end
      // A take in the last cycle before a hold edge
      if (take_before && engine_run !== old_bit && engine_ready) begin
        if (old_bit) begin
          takes_at_hold_start++;
        end else begin
          takes_at_hold_end++;
        end
      end

      if (snapshot_take) begin
        takes++;
        if (engine_ready && !engine_run) begin
          takes_holding++;
        end
        // A take in the first cycle after a hold edge
        if (engine_run !== run_before && engine_ready) begin
          if (run_before) begin
            takes_at_hold_start++;
          end else begin
            takes_at_hold_end++;
          end
        end
        if (cleared && clear_running) begin
          takes_in_later_clear++;
        end
        if (cfg_load) begin
          takes_at_settings_load++;
        end
        if (first_take_pending) begin
          takes_after_core_reset++;
          if (engine_ready !== 1'b0 || engine_run !== 1'b0) begin
            $error("%m: first snapshot after a core reset shows ready %b running %b", engine_ready, engine_run);
          end
        end
      end
    end

    // Ready by its definition, kept apart from the RTL terms
    if (rst === 1'b1) begin
      reference_cleared = 1'b0;
      reference_ready <= 1'b0;
      first_take_pending <= 1'b1;
    end else begin
      if (clear_last) begin
        reference_cleared = 1'b1;
      end
      reference_ready <= reference_cleared && cfg_valid;
      if (snapshot_take) begin
        first_take_pending <= 1'b0;
      end
    end

    take_before <= core_known && rst === 1'b0 && snapshot_take;
    old_bit <= engine_run;
    run_before <= engine_run;
    ack_before <= snapshot_ack;
    snapshot_before <= core_snapshot;
  end

  // Ring side
  always @(posedge ring_clk) begin
    if (ring_rst === 1'b1) begin
      ring_known <= 1'b1;
      if (ring_known && (snapshot_request || snapshot_ack_synced) && !handshake_cut) begin
        ring_resets_in_handshake++;
        handshake_cut = 1'b1;
      end
    end

    if (ring_known && ring_rst === 1'b0) begin
      if (ring_snapshot[27] === 1'b1 && ring_snapshot[26] !== 1'b1) begin
        $error("%m: holding without ready in ring_snapshot");
      end
      if (load_before && ring_snapshot !== loaded) begin
        $error("%m: ring_snapshot %h, core_snapshot was %h", ring_snapshot, loaded);
      end
    end

    load_before <= 1'b0;
    if (ring_known && ring_rst === 1'b0 && snapshot_request && snapshot_ack_synced) begin
      load_before <= 1'b1;
      loaded <= core_snapshot;
      ring_loads++;
      if (core_snapshot[27]) begin
        ring_loads_holding++;
      end
      if (handshake_cut) begin
        loads_after_cut++;
        handshake_cut = 1'b0;
      end
    end
  end

  final begin
    $display("REVIEW STATUS takes %0d, holding %0d, at a hold start %0d, at a hold end %0d, in a later clear %0d, at a settings load %0d, first after a core reset %0d",
             takes, takes_holding, takes_at_hold_start, takes_at_hold_end, takes_in_later_clear,
             takes_at_settings_load, takes_after_core_reset);
    $display("REVIEW STATUS holds %0d over %0d cycles, later clear cycles %0d with holding %0d",
             holds, holding_cycles, later_clear_cycles, later_clear_holding);
    $display("REVIEW STATUS ring loads %0d, holding %0d, ring resets in a handshake %0d, loads after them %0d",
             ring_loads, ring_loads_holding, ring_resets_in_handshake, loads_after_cut);
  end

endmodule

bind utena_spm review_status_check u_review_status (
  .clk                 (clk),
  .ring_clk            (ring_clk),
  .rst                 (rst),
  .ring_rst            (ring_rst),
  .engine_ready        (u_store.u_scheduler.engine_ready),
  .engine_run          (u_store.u_scheduler.engine_run),
  .cleared             (u_store.u_scheduler.cleared),
  .clear_last          (u_store.u_scheduler.clear_last),
  .clear_running       (u_store.u_scheduler.clear_running),
  .cfg_valid           (u_registers.cfg_valid),
  .cfg_load            (u_registers.cfg_load),
  .snapshot_take       (u_registers.snapshot_take),
  .snapshot_ack        (u_registers.snapshot_ack),
  .core_snapshot       (u_registers.core_snapshot),
  .snapshot_request    (u_registers.snapshot_request),
  .snapshot_ack_synced (u_registers.snapshot_ack_synced),
  .ring_snapshot       (u_registers.ring_snapshot)
);
