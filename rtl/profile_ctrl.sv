// Profile switch detection, snapshot state and the per-slot bank commands.
module profile_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              marker_committed,
  input  logic [2:0]        committed_vote,
  input  logic [2:0]        slot_cycle,
  input  logic              set_valid,
  input  logic [2:0]        set_tag,
  input  logic [7:0][2:0]   tap_shift,
  input  logic [3:0]        stale,
  output logic [2:0]        current_profile,
  output logic              write_save,
  output logic [2:0]        write_save_profile,
  output logic              next_restore,
  output logic [2:0]        next_restore_profile,
  output logic signed [3:0] next_restore_shift,
  output logic              next_drop_update,
  output logic [7:0]        snapshot_valid,
  output logic [15:0]       switch_count
);

  logic              slot_end;
  logic              switch_taken;
  logic              save;
  logic [2:0]        save_profile;
  logic [7:0]        issued;            // a set was issued in profile p
  logic              switch_slot;       // the slot after the save slot
  logic signed [3:0] shift_difference;
  logic              restore_valid;
  logic [3:0]        stale_last;
  logic [3:0]        switch_lanes;      // lanes of the switch set not stale at the commit
  logic [3:0]        save_lanes;
  logic [3:0]        target_valid;
  logic [3:0]        set_lanes;
  logic              valid_clear;
  logic [7:0][3:0]   lane_valid;        // per profile and lane
  logic              sum_changed;       // a lane became stale since the last settle
  logic              dropped_slot;      // this slot's update is dropped
  logic              settle_end;
  logic [3:0]        settled_lanes;

  // SWITCH DETECTION
  // The switch is taken in slot cycle 0, one cycle after the decision edge,
  // from the deskew's registered vote. The state of the decision cycle is
  // rebuilt where it may have changed at that edge: a shift written there
  // is not yet seen, nor are snapshot bits that the save slot set, and the
  // stale lanes have already changed with the commit.
  logic [23:0]     tap_shift_last;      // three bits a profile
  logic [3:0]      snapshot_new;

  assign switch_taken = marker_committed && (committed_vote != current_profile);
  assign slot_end = (slot_cycle == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_new <= '0;
      stale_last <= '0;
    end else begin
      snapshot_new <= set_lanes & ~lane_valid[save_profile] & {4{!valid_clear}};
      stale_last <= stale;
    end
  end

  // The shifts are read only in slot cycle 0, so they are copied at the
  // decision edge alone.
  logic [23:0] tap_shift_bits;
  logic [2:0]  tap_shift_clk;

  assign tap_shift_bits = tap_shift;

  for (genvar part = 0; part < 3; part++) begin : g_shift_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_end),
      .test_enable(test_enable),
      .gated_clk  (tap_shift_clk[part])
    );

    always_ff @(posedge tap_shift_clk[part] or negedge rst_n) begin
      if (!rst_n) begin
        tap_shift_last[8*part +: 8] <= '0;
      end else begin
        tap_shift_last[8*part +: 8] <= tap_shift_bits[8*part +: 8];
      end
    end
  end

  // The commit leaves exactly the lanes outside the set stale, so a lane of
  // the set that was not stale before it is stale in neither cycle.
  assign switch_lanes = ~stale & ~stale_last;
  assign target_valid = lane_valid[committed_vote] & ~(save_profile == committed_vote ? snapshot_new : 4'b0000);
  assign shift_difference = signed'({1'b0, tap_shift_last[3*committed_vote +: 3]}) - signed'({1'b0, tap_shift_last[3*current_profile +: 3]});

  // Restore is all or nothing: taps saved under one membership do not fit
  // another, so every lane rescales unless the new profile's bits are
  // exactly the lanes of the set. Lanes outside the set follow the same
  // choice, and joining lanes read zero taps in place of either.
  assign restore_valid = (target_valid == switch_lanes) && (switch_lanes != 4'b0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_profile <= 3'd0;
    end else if (switch_taken) begin
      current_profile <= committed_vote;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= 16'd0;
    end else if (switch_taken && (switch_count != 16'hFFFF)) begin
      switch_count <= switch_count + 16'd1;
    end
  end

  // SAVE AND RESTORE COMMANDS
  // They name the slot before the switch slot: its writes go to the old
  // snapshot, and the switch slot's reads are set up. Loaded in cycle 0 of
  // that slot, so the lanes' write target, which is set in cycle 0, takes
  // the switch directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save <= 1'b0;
      save_profile <= 3'd0;
      save_lanes <= '0;
      next_restore_profile <= 3'd0;
      next_restore_shift <= 4'sd0;
    end else if (switch_taken) begin
      save <= 1'b1;
      save_profile <= current_profile;
      save_lanes <= switch_lanes;
      next_restore_profile <= restore_valid ? committed_vote : current_profile;
      next_restore_shift <= restore_valid ? 4'sd0 : shift_difference;
    end else if (slot_end) begin
      save <= 1'b0;
      next_restore_shift <= 4'sd0;
    end
  end

  assign write_save = save || switch_taken;
  assign write_save_profile = switch_taken ? current_profile : save_profile;

  // The switch slot always follows the save slot.
  assign next_restore = save;

  // DROPPED UPDATES
  // High from the save slot to the slot after the switch slot, one slot ahead
  // of the three slots whose updates are forced to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_drop_update <= 1'b0;
      switch_slot <= 1'b0;
    end else if (switch_taken) begin
      next_drop_update <= 1'b1;
      switch_slot <= 1'b0;
    end else if (slot_end) begin
      switch_slot <= save;
      if (!save && !switch_slot) begin
        next_drop_update <= 1'b0;
      end
    end
  end

  // SETTLE RULE
  // A save sets no bit while sum_changed is 1: a lane became stale after
  // the updates resumed from the last switch, so the saved taps were partly
  // adapted with another sum. It is set with the clear of the bits and
  // cleared at the end of the last dropped slot, which a second switch
  // fewer than four slots later moves on. The set is in slot cycle 0 and
  // the clear in cycle 7, so they never meet.
  assign settle_end = slot_end && dropped_slot && !next_drop_update;
  assign settled_lanes = save_lanes & ~{4{sum_changed}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_slot <= 1'b0;
    end else if (slot_end) begin
      dropped_slot <= next_drop_update;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_changed <= 1'b0;
    end else if (valid_clear) begin
      sum_changed <= 1'b1;
    end else if (settle_end) begin
      sum_changed <= 1'b0;
    end
  end

  // SNAPSHOT VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 8'd0;
    end else if (set_valid) begin
      issued[set_tag] <= 1'b1;
    end
  end

  // The old profile's bits are set when its save slot ends, so the set
  // issued in that slot counts as issued before the save. All bits clear one
  // edge after any lane becomes stale, because the membership that the
  // snapshots were adapted under has changed. The clear wins. The settle
  // rule gates the lanes here, so the bits and snapshot_new agree.
  assign set_lanes = {4{save && slot_end && issued[save_profile]}} & settled_lanes;
  assign valid_clear = |(stale & ~stale_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (valid_clear) begin
      lane_valid <= '0;
    end else if (set_lanes != 4'b0000) begin
      lane_valid[save_profile] <= lane_valid[save_profile] | set_lanes;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      snapshot_valid[p] = |lane_valid[p];
    end
  end

  // ASSERTIONS
  switch_after_decision: assert property (
    @(posedge clk)
    switch_taken |-> slot_cycle == 3'd0
  );

  valid_clear_wins: assert property (
    @(posedge clk) disable iff (!rst_n)
    valid_clear |=> lane_valid == '0
  );

  settle_never_meets_clear: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(valid_clear && settle_end)
  );

  // With no lane ever stale sum_changed stays 0, and the saves are those of
  // release 2.0.
  sum_changed_only_on_clear: assert property (
    @(posedge clk) disable iff (!rst_n)
    !sum_changed && !valid_clear |=> !sum_changed
  );

  full_switch_saves_all: assert property (
    @(posedge clk) disable iff (!rst_n)
    switch_taken && (stale | stale_last) == 4'b0000 |=> save_lanes == 4'b1111
  );

  // Lanes whose bits agree in every profile keep agreeing while each save
  // covers all four lanes, which is what makes BRANCH_EN at 0xF behave as
  // one bit per profile.
  uniform_lanes_kept: assert property (
    @(posedge clk) disable iff (!rst_n)
    lanes_uniform(lane_valid) && (set_lanes == 4'b0000 || set_lanes == 4'b1111) |=> lanes_uniform(lane_valid)
  );

  for (genvar p = 0; p < 8; p++) begin : g_profile_checks
    stale_lane_holds_no_bit: assert property (
      @(posedge clk)
      (lane_valid[p] & stale & stale_last) == 4'b0000
    );

    // The bits of slot cycle 7 are taken from the cycle itself here, not
    // rebuilt as the design does.
    restore_on_exact_match: assert property (
      @(posedge clk) disable iff (!rst_n)
      switch_taken && (committed_vote == 3'(p)) |->
        restore_valid == (($past(lane_valid[p]) == (~stale & ~$past(stale))) && ((~stale & ~$past(stale)) != 4'b0000))
    );
  end

  function automatic logic lanes_uniform(input logic [7:0][3:0] bits);
    lanes_uniform = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if ((bits[p] != 4'b0000) && (bits[p] != 4'b1111)) begin
        lanes_uniform = 1'b0;
      end
    end
  endfunction

endmodule
