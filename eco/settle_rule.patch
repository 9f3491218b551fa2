diff -ruN a/rtl/profile_ctrl.sv b/rtl/profile_ctrl.sv
--- a/rtl/profile_ctrl.sv
+++ b/rtl/profile_ctrl.sv
@@ -36,6 +36,10 @@
   logic [3:0]        set_lanes;
   logic              valid_clear;
   logic [7:0][3:0]   lane_valid;        // per profile and lane
+  logic              sum_changed;       // a lane became stale since the last settle
+  logic              dropped_slot;      // this slot's update is dropped
+  logic              settle_end;
+  logic [3:0]        settled_lanes;
 
   // SWITCH DETECTION
   // The switch is taken in slot cycle 0, one cycle after the decision edge,
@@ -159,6 +163,34 @@
     end
   end
 
+  // SETTLE RULE
+  // A save sets no bit while sum_changed is 1: a lane became stale after
+  // the updates resumed from the last switch, so the saved taps were partly
+  // adapted with another sum. It is set with the clear of the bits and
+  // cleared at the end of the last dropped slot, which a second switch
+  // fewer than four slots later moves on. The set is in slot cycle 0 and
+  // the clear in cycle 7, so they never meet.
+  assign settle_end = slot_end && dropped_slot && !next_drop_update;
+  assign settled_lanes = save_lanes & ~{4{sum_changed}};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_slot <= 1'b0;
+    end else if (slot_end) begin
+      dropped_slot <= next_drop_update;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_changed <= 1'b0;
+    end else if (valid_clear) begin
+      sum_changed <= 1'b1;
+    end else if (settle_end) begin
+      sum_changed <= 1'b0;
+    end
+  end
+
   // SNAPSHOT VALID BITS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -171,8 +203,9 @@
   // The old profile's bits are set when its save slot ends, so the set
   // issued in that slot counts as issued before the save. All bits clear one
   // edge after any lane becomes stale, because the membership that the
-  // snapshots were adapted under has changed. The clear wins.
-  assign set_lanes = {4{save && slot_end && issued[save_profile]}} & save_lanes;
+  // snapshots were adapted under has changed. The clear wins. The settle
+  // rule gates the lanes here, so the bits and snapshot_new agree.
+  assign set_lanes = {4{save && slot_end && issued[save_profile]}} & settled_lanes;
   assign valid_clear = |(stale & ~stale_last);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -202,6 +235,18 @@
     valid_clear |=> lane_valid == '0
   );
 
+  settle_never_meets_clear: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    !(valid_clear && settle_end)
+  );
+
+  // With no lane ever stale sum_changed stays 0, and the saves are those of
+  // release 2.0.
+  sum_changed_only_on_clear: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    !sum_changed && !valid_clear |=> !sum_changed
+  );
+
   full_switch_saves_all: assert property (
     @(posedge clk) disable iff (!rst_n)
     switch_taken && (stale | stale_last) == 4'b0000 |=> save_lanes == 4'b1111
diff -ruN a/tb/singida_dc_model.sv b/tb/singida_dc_model.sv
--- a/tb/singida_dc_model.sv
+++ b/tb/singida_dc_model.sv
@@ -161,6 +161,15 @@
     bit [3:0] lanes;
   } stale_event_t;
 
+  // a switch as profile control latches it at its commit, by its slot S
+  typedef struct {
+    int       old_profile;
+    int       new_profile;
+    bit [3:0] members;        // lanes of set S not stale at its commit
+    bit       restore;
+    int       shift;
+  } switch_latch_t;
+
   class sum_model;
 
     bit           aligned;
@@ -343,12 +352,15 @@
     int        current_profile;
     int        issued_in_profile [8];
     bit [3:0]  snapshot_valid [8];     // by profile, one bit a lane
-    int        switch_slot;            // slot S of the latest switch, or -1
-    int        switch_old;
-    int        switch_new;
-    bit [3:0]  switch_members;         // lanes of set S not stale at its commit
-    bit        switch_restore;
-    int        switch_shift;
+    switch_latch_t latched [int];      // by switch slot
+    int        fresh_slot;             // slot whose save set fresh_bits of fresh_profile at its end
+    int        fresh_profile;
+    bit [3:0]  fresh_bits;
+
+    // settle rule: the last stale edge and the last slot that ended a
+    // window of dropped updates
+    int        last_stale_slot;
+    int        last_settle_slot;
 
     // stale lanes from the sum model, and STATUS[15:8] by the edge of each change
     sum_model     membership;
@@ -381,7 +393,12 @@
         snapshot_valid[p] = 0;
       end
       status_history.delete();
-      switch_slot = -1;
+      latched.delete();
+      fresh_slot = -1;
+      fresh_profile = 0;
+      fresh_bits = 0;
+      last_stale_slot = -1;
+      last_settle_slot = -1;
       switch_count = 0;
       set_count = 0;
     endfunction
@@ -498,23 +515,28 @@
       // Latch the switch at its commit, the start of slot S-1. Every lane
       // restores only when the new profile's bits name exactly the lanes of
       // set S that were not stale, so that restored taps always come from the
-      // same sum. Lanes outside that set take the same choice.
+      // same sum. Lanes outside that set take the same choice. Bits that a
+      // save set at the commit edge itself are not latched.
       saving = is_switch(t + 1);
       if (saving) begin
-        switch_slot = t + 1;
-        switch_old = set_old[t + 1];
-        switch_new = set_tag[t + 1];
-        switch_members = sets[t + 1].members & ~sets[t + 1].zero_taps;
-        switch_restore = switch_members != 0 && snapshot_valid[switch_new] == switch_members;
-        switch_shift = sets[t + 1].view.tap_shift[switch_new] - sets[t + 1].view.tap_shift[switch_old];
+        switch_latch_t latch;
+        bit [3:0]      target;
+        latch.old_profile = set_old[t + 1];
+        latch.new_profile = set_tag[t + 1];
+        latch.members = sets[t + 1].members & ~sets[t + 1].zero_taps;
+        target = snapshot_valid[latch.new_profile];
+        if (fresh_slot == t - 1 && fresh_profile == latch.new_profile) target &= ~fresh_bits;
+        latch.restore = latch.members != 0 && target == latch.members;
+        latch.shift = sets[t + 1].view.tap_shift[latch.new_profile] - sets[t + 1].view.tap_shift[latch.old_profile];
+        latched[t + 1] = latch;
       end
 
       // read source
       rescale = 0;
-      if (switch_slot == t) begin
-        if (switch_restore) read_base = 8'h10 + 8 * switch_new;
+      if (latched.exists(t)) begin
+        if (latched[t].restore) read_base = 8'h10 + 8 * latched[t].new_profile;
         else begin
-          read_base = 8'h10 + 8 * switch_old;
+          read_base = 8'h10 + 8 * latched[t].old_profile;
           rescale = 1;
         end
       end else
@@ -534,8 +556,8 @@
           c_i[lane][k] = field16(bank[lane][read_base + k][15:0]);
           c_q[lane][k] = field16(bank[lane][read_base + k][31:16]);
           if (rescale) begin
-            c_i[lane][k] = shift_tap(c_i[lane][k], switch_shift);
-            c_q[lane][k] = shift_tap(c_q[lane][k], switch_shift);
+            c_i[lane][k] = shift_tap(c_i[lane][k], latched[t].shift);
+            c_q[lane][k] = shift_tap(c_q[lane][k], latched[t].shift);
           end
 
           // A lane that enters the sum stale reads zero taps in the slot of
@@ -549,11 +571,12 @@
 
       if (has_set(t)) issue(t, c_i, c_q);
 
-      // updates of set t-3, dropped over the three slots from a switch on
+      // updates of set t-3, dropped over the three slots from each switch on
       source = t - 3;
-      apply = updates.exists(source) && !(switch_slot >= 0 && t >= switch_slot && t <= switch_slot + 2);
+      apply = updates.exists(source) && !dropped(t);
 
-      write_base = saving ? 8'h10 + 8 * switch_old : 8 * ((t + 1) % 2);
+      write_base = 8 * ((t + 1) % 2);
+      if (saving) write_base = 8'h10 + 8 * latched[t + 1].old_profile;
       for (int lane = 0; lane < 4; lane++) begin
         record.slot = t;
         record.lane = lane;
@@ -581,12 +604,34 @@
       end
       if (updates.exists(source)) updates.delete(source);
 
-      // clears of lanes that became stale up to the edge that starts this slot, then the save at its end
+      // Clears of lanes that became stale up to the edge that starts this
+      // slot, then the save at its end. The save sets bits only if no lane
+      // has become stale since the end of the last window of dropped
+      // updates, so that every update in the saved taps was made with the
+      // lanes of the present sum. A window that ends with this slot counts
+      // from the next save on.
       take_stale(t);
-      if (saving && issued_in_profile[switch_old] > 0) begin
-        snapshot_valid[switch_old] |= switch_members;
-        status_changed(8 * (t + 1));
+      if (saving) begin
+        int old_profile;
+        old_profile = latched[t + 1].old_profile;
+        if (issued_in_profile[old_profile] > 0 && last_stale_slot <= last_settle_slot) begin
+          fresh_slot = t;
+          fresh_profile = old_profile;
+          fresh_bits = latched[t + 1].members & ~snapshot_valid[old_profile];
+          snapshot_valid[old_profile] |= latched[t + 1].members;
+          status_changed(8 * (t + 1));
+        end
       end
+      if (dropped(t) && !dropped(t + 1)) last_settle_slot = t;
+      if (latched.exists(t - 3)) latched.delete(t - 3);
+    endfunction
+
+    // A slot drops its update from a switch slot S to S+2, and a second
+    // switch fewer than four slots later extends the window.
+    function bit dropped(int t);
+      for (int switch_at = t - 2; switch_at <= t; switch_at++)
+        if (latched.exists(switch_at)) return 1;
+      return 0;
     endfunction
 
     // A lane that becomes stale at a decision edge clears all 32 bits one
@@ -597,6 +642,7 @@
       while (stale_read < membership.stale_log.size() && membership.stale_log[stale_read].slot <= t) begin
         for (int p = 0; p < 8; p++) snapshot_valid[p] = 0;
         status_changed(8 * membership.stale_log[stale_read].slot + 1);
+        if (membership.stale_log[stale_read].slot > last_stale_slot) last_stale_slot = membership.stale_log[stale_read].slot;
         stale_read++;
       end
     endfunction
@@ -695,8 +741,12 @@
       result.sof = set_sof[t];
       result.switch_set = set_switch[t];
       result.old_profile = set_old[t];
-      result.restored = set_switch[t] && switch_slot == t && switch_restore;
-      result.shift = (set_switch[t] && switch_slot == t) ? switch_shift : 0;
+      result.restored = 0;
+      result.shift = 0;
+      if (set_switch[t] && latched.exists(t)) begin
+        result.restored = latched[t].restore;
+        result.shift = latched[t].shift;
+      end
       result.error_i = int'(saturate(point_i - v_i, 12));
       result.error_q = int'(saturate(point_q - v_q, 12));
       m_i = 0;
diff -ruN a/tb/singida_dc_tb.sv b/tb/singida_dc_tb.sv
--- a/tb/singida_dc_tb.sv
+++ b/tb/singida_dc_tb.sv
@@ -144,6 +144,7 @@
   int  silent_until [4];
   int  unmarked_from [4];             // symbols sent without their start of frame
   int  unmarked_until [4];
+  int  stray_tags [int];              // a start of frame inside a frame, with the tag of the rest of it
 
   int  tx_modulation [8];
   int  tx_half [8];
@@ -233,7 +234,10 @@
   endfunction
 
   function automatic int profile_of(int symbol);
-    return frame_tags[symbol / FRAME];
+    int profile;
+    profile = frame_tags[symbol / FRAME];
+    foreach (stray_tags[marked]) if (marked / FRAME == symbol / FRAME && marked <= symbol) profile = stray_tags[marked];
+    return profile;
   endfunction
 
   // a branch may carry another tag for a whole frame, for the vote
@@ -248,7 +252,7 @@
 
   function automatic bit marker_of(int branch, int symbol);
     if (symbol >= unmarked_from[branch] && symbol < unmarked_until[branch]) return 0;
-    return all_markers || (symbol % FRAME) == 0;
+    return all_markers || (symbol % FRAME) == 0 || stray_tags.exists(symbol);
   endfunction
 
   function automatic int tx_levels(int profile);
@@ -1792,6 +1796,10 @@
   bit [31:0]    saved_snapshot [16][8][8];
   bit [3:0]     snapshot_seen_valid [8];     // by profile, a bit per lane
   int           stale_seen;                  // stale lanes of the sum model taken into those bits
+  int           stale_seen_slot;             // decision edge of the last of them
+  int           fresh_seen_slot;             // save slot whose end set fresh_seen_bits
+  int           fresh_seen_profile;
+  bit [3:0]     fresh_seen_bits;
   bit           restore_latched [int];       // by switch slot
   bit [3:0]     members_by_slot [int];
   switch_seen_t switches_seen [$];
@@ -1820,10 +1828,28 @@
   function automatic void take_stale_seen(int slot);
     while (stale_seen < sum_state.stale_log.size() && sum_state.stale_log[stale_seen].slot <= slot) begin
       for (int p = 0; p < 8; p++) snapshot_seen_valid[p] = 0;
+      stale_seen_slot = sum_state.stale_log[stale_seen].slot;
       stale_seen++;
     end
   endfunction
 
+  // Updates are dropped from each switch slot to two slots after it, here
+  // from the saves seen, one slot ahead of their switch slots.
+  function automatic bit dropped_seen(int slot);
+    for (int saved = slot - 3; saved <= slot - 1; saved++) if (save_by_slot.exists(saved)) return 1;
+    return 0;
+  endfunction
+
+  // The save at the end of this slot sets bits only when no lane has become
+  // stale since the last slot that ended a window of dropped updates.
+  function automatic bit settled_seen(int slot);
+    int window_end;
+    window_end = -1;
+    foreach (save_by_slot[saved])
+      if (saved + 3 < slot && !dropped_seen(saved + 4)) window_end = saved + 3;
+    return stale_seen_slot <= window_end;
+  endfunction
+
   function automatic bit [31:0] rescale_word(bit [31:0] word, int shift);
     bit [31:0] result;
     for (int half = 0; half < 2; half++) begin
@@ -1891,13 +1917,23 @@
       else if (output_tag_by_slot[slot + 1] == saved)
         fail($sformatf("profile %0d saved in slot %0d, and slot %0d issues a set of the same profile", saved, slot, slot + 1));
 
-      // the latch at the commit that starts this slot, then the save at its end
+      // The latch at the commit that starts this slot, without the bits
+      // that a save set at that edge, then the save at its end.
       kept = members_by_slot.exists(slot + 1) ? members_by_slot[slot + 1] & ~entering_stale(slot + 1) : 4'b0;
       take_stale_seen(slot - 1);
-      if (output_tag_by_slot.exists(slot + 1))
-        restore_latched[slot + 1] = kept != 0 && snapshot_seen_valid[output_tag_by_slot[slot + 1]] == kept;
+      if (output_tag_by_slot.exists(slot + 1)) begin
+        bit [3:0] latched;
+        latched = snapshot_seen_valid[output_tag_by_slot[slot + 1]];
+        if (fresh_seen_slot == slot - 1 && fresh_seen_profile == output_tag_by_slot[slot + 1]) latched &= ~fresh_seen_bits;
+        restore_latched[slot + 1] = kept != 0 && latched == kept;
+      end
       take_stale_seen(slot);
-      if (first_issue_slot.exists(saved) && first_issue_slot[saved] <= slot) snapshot_seen_valid[saved] |= kept;
+      if (first_issue_slot.exists(saved) && first_issue_slot[saved] <= slot && settled_seen(slot)) begin
+        fresh_seen_slot = slot;
+        fresh_seen_profile = saved;
+        fresh_seen_bits = kept & ~snapshot_seen_valid[saved];
+        snapshot_seen_valid[saved] |= kept;
+      end
     end
     if (first && output_tag_by_slot.exists(slot) && previous_tag_by_slot[slot] >= 0 &&
         output_tag_by_slot[slot] != previous_tag_by_slot[slot] &&
@@ -2167,6 +2203,10 @@
     save_by_slot.delete();
     for (int p = 0; p < 8; p++) snapshot_seen_valid[p] = 0;
     stale_seen = 0;
+    stale_seen_slot = -1;
+    fresh_seen_slot = -1;
+    fresh_seen_profile = 0;
+    fresh_seen_bits = 0;
     restore_latched.delete();
     members_by_slot.delete();
     sets_since_reset = 0;
@@ -2217,6 +2257,7 @@
 
   function automatic void default_settings();
     frame_tags.delete();
+    stray_tags.delete();
     for (int b = 0; b < 4; b++) tag_override[b].delete();
     skew = '{0, 40, 80, 128};
     ppm = '{300, -120, 60, -300};
@@ -4709,6 +4750,15 @@
       "snapshot_members": members_settings();
       "realign_all_stale": all_stale_settings();
       "blink_fault": blink_settings();
+      "settle_leave_commit", "settle_leave_1", "settle_leave_2", "settle_leave_3", "settle_leave_8": settle_leave_settings();
+      "settle_leave_save", "settle_leave_window": settle_window_settings(1);
+      "settle_leave_window_end": settle_window_settings(0);
+      "settle_two_switches": settle_two_switches_settings();
+      "settle_close_switches": settle_close_switches_settings();
+      "settle_join_switch": settle_join_switch_settings();
+      "settle_join_no_switch": settle_join_no_switch_settings();
+      "settle_fault_drop": settle_fault_drop_settings();
+      "settle_join_bits": settle_join_bits_settings();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endfunction
@@ -4896,8 +4946,9 @@
 
   // Case 2: branch 3 leaves after profiles 0 and 2 are saved, which clears
   // every bit, and joins at the switch set of frame 4. The lanes of the sum
-  // rescale there, for no bit of profile 2 is left, and the switch back
-  // rescales every lane, for the bits of profile 5 name lanes 0 to 2 alone.
+  // rescale there, for no bit of profile 2 is left. No switch lies between
+  // the leave and that save, so the save of profile 5 sets no bit, and the
+  // switch back rescales every lane.
   function automatic void join_switch_settings();
     frame_tags = '{0, 2, 5, 5, 2, 5, 2};
     snapshot_joins = '{join_of(3, 4 * FRAME)};
@@ -4916,15 +4967,15 @@
     wait_sum(3 * FRAME + 200);
     write_branch_enable(4'hF);
     wait_sum(4 * FRAME + 200);
-    expect_bits(8'h20, "profile 5 saved by lanes 0 to 2 at the join");
+    expect_bits(8'h00, "no bit from the save of profile 5 at the join");
     wait_sum(5 * FRAME + 200);
-    expect_bits(8'h24, "profile 2 saved by the whole sum");
+    expect_bits(8'h04, "profile 2 saved by the whole sum");
   endtask
 
   // Case 3: branch 1 is disabled two edges before the commit of a switch
   // set, which is then committed without it. Every bit clears one edge
-  // later, and the save sets those of lanes 0, 2 and 3. After branch 1
-  // rejoins, the switch back rescales every lane.
+  // later, and the save sets none, for the saved taps were adapted with
+  // branch 1. After branch 1 rejoins, the switch back rescales every lane.
   function automatic void leave_commit_settings();
     frame_tags = '{0, 1, 0, 1, 1, 0, 1};
     initial_burst = 96;
@@ -4946,13 +4997,13 @@
       begin
         expect_bits(8'h03, "latched at the commit", commit_edge);
         expect_bits(8'h00, "cleared one edge after the commit", commit_edge + 4);
-        expect_bits(8'h01, "profile 0 saved by lanes 0, 2 and 3", commit_edge + 12);
+        expect_bits(8'h00, "no bit from the save of profile 0", commit_edge + 12);
       end
     join
     wait_sum(3 * FRAME + 200);
     write_branch_enable(4'hF);
     wait_sum(5 * FRAME + 200);
-    expect_bits(8'h03, "profile 1 saved by the whole sum");
+    expect_bits(8'h02, "profile 1 saved by the whole sum");
     wait_drained();
     foreach (output_log[n])
       if (output_log[n].first == 3 * FRAME && output_log[n].members != 4'b1101)
@@ -4963,6 +5014,9 @@
   // write enables branch 1 and disables branch 0. The sum empties, branch 1
   // aligns alone with the initialization taps, and the switch to profile 0,
   // whose snapshot of lane 1 holds taps frozen two frames earlier, rescales.
+  // Each stale edge (lanes 2 and 3 at the first alignment, lane 1, lane 0)
+  // comes with no switch between it and the next save, so the saves of
+  // frames 1, 2 and 5 set no bit and no switch restores.
   function automatic void frozen_settings();
     start_enables = 4'b0011;
     frame_tags = '{0, 4, 0, 4, 4, 0, 4};
@@ -4971,37 +5025,38 @@
     snapshot_lost_to = '{4 * FRAME};
     snapshot_stale_slots = 1;
     snapshot_initial_slots = 1;
-    snapshot_switches = '{lane_switch(0, 4, "--SS"), lane_switch(4, 0, "---S"), lane_switch(0, 4, "---R"), lane_switch(4, 0, "--S-"),
-                          lane_switch(0, 4, "--R-")};
-    snapshot_valid = '{4'b0010, 0, 0, 0, 4'b0010, 0, 0, 0};
+    snapshot_switches = '{lane_switch(0, 4, "--SS"), lane_switch(4, 0, "---S"), lane_switch(0, 4, "---S"), lane_switch(4, 0, "--S-"),
+                          lane_switch(0, 4, "--S-")};
+    snapshot_valid = '{4'b0010, 0, 0, 0, 0, 0, 0, 0};
   endfunction
 
   task automatic run_snapshot_frozen();
     wait_sum(FRAME + 100);
-    expect_bits(8'h01, "profile 0 saved by lanes 0 and 1");
+    expect_bits(8'h00, "no bit from the save of profile 0, lanes 2 and 3 being stale since the alignment");
     write_branch_enable(4'b0001);
     wait_sum(FRAME + 200);
     expect_bits(8'h00, "lane 1 stale");
     wait_sum(3 * FRAME + 100);
-    expect_bits(8'h11, "profiles 0 and 4 saved by lane 0 alone");
+    expect_bits(8'h01, "profile 0 saved by lane 0 alone");
     write_branch_enable(4'b0010);
     #(3us);
     expect_bits(8'h00, "lane 0 stale");
     if (last_status[0] != 0 || last_status[27:24] != 0) fail($sformatf("STATUS 0x%08x once branch 0 left: no sum expected", last_status));
     wait_sum(5 * FRAME + 100);
-    expect_bits(8'h10, "profile 4 saved by lane 1 alone");
+    expect_bits(8'h00, "no bit from the save of profile 4");
   endtask
 
   // Membership between save and restore. Case A: profile 1 is saved by all
   // four lanes, branch 3 leaves, and the switch back to 1 rescales lanes 0
-  // to 2. Case B: a switch with the three lanes sets the bits of profile 1
-  // for them alone, branch 3 rejoins, and the switch back to 1 rescales
-  // every lane. Profiles 1 and 5 are both 16-QAM.
+  // to 2. The save of profile 5 there sets no bit, for no switch lies
+  // between it and the leave. Case B: a switch with the three lanes sets
+  // the bits of profile 1 for them alone, branch 3 rejoins, and the switch
+  // back to 1 rescales every lane. Profiles 1 and 5 are both 16-QAM.
   function automatic void members_settings();
     frame_tags = '{0, 1, 5, 1, 5, 5, 1, 5};
     snapshot_joins = '{join_of(3, 5 * FRAME)};
     snapshot_stale_slots = 1;
-    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 5, "SSSS"), lane_switch(5, 1, "-SSS"), lane_switch(1, 5, "-RRR"),
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 5, "SSSS"), lane_switch(5, 1, "-SSS"), lane_switch(1, 5, "-SSS"),
                           lane_switch(5, 1, "SSSS"), lane_switch(1, 5, "RRRR")};
     snapshot_valid = '{0, 4'hF, 0, 0, 0, 4'hF, 0, 0};
   endfunction
@@ -5013,19 +5068,19 @@
     wait_sum(2 * FRAME + 300);
     expect_bits(8'h00, "lane 3 stale");
     wait_sum(3 * FRAME + 200);
-    expect_bits(8'h20, "profile 5 saved by lanes 0 to 2");
+    expect_bits(8'h00, "no bit from the save of profile 5");
     wait_sum(4 * FRAME + 200);
-    expect_bits(8'h22, "profile 1 saved by lanes 0 to 2");
+    expect_bits(8'h02, "profile 1 saved by lanes 0 to 2");
     write_branch_enable(4'hF);
     wait_sum(6 * FRAME + 200);
     expect_bits(8'h22, "profile 5 saved by the whole sum");
   endtask
 
   // Every branch disabled while aligned and enabled again: all four lanes
-  // are stale at the realignment and read the initialization taps. Then
-  // sum {0}, and one write that swaps branch 0 for branch 1, which aligns
-  // alone at a switch set with the initialization taps in place of the
-  // rescale.
+  // are stale at the realignment and read the initialization taps, and the
+  // next save sets no bit. Then sum {0}, and one write that swaps branch 0
+  // for branch 1, which aligns alone at a switch set with the
+  // initialization taps in place of the rescale.
   function automatic void all_stale_settings();
     frame_tags = '{0, 1, 1, 1, 0, 0, 2, 0};
     snapshot_realign = '{0, 3, 6};
@@ -5047,7 +5102,7 @@
     wait_symbol(0, 2 * FRAME + 200);
     write_branch_enable(4'hF);
     wait_sum(4 * FRAME + 200);
-    expect_bits(8'h02, "profile 1 saved by the whole sum");
+    expect_bits(8'h00, "no bit from the save of profile 1 after the realignment");
     write_branch_enable(4'b0001);
     wait_sum(4 * FRAME + 300);
     expect_bits(8'h00, "lanes 1 to 3 stale");
@@ -5127,6 +5182,249 @@
         fail($sformatf("symbol %0d, between the drop and the realignment, reaches the output", output_log[n].first));
   endtask
 
+  // SETTLE RULE
+  // A save sets no bit while a lane has become stale since the end of the
+  // last window of dropped updates. Lane 3 leaves at a planned decision
+  // edge, given in slots from the commit of a frame's marker set, with
+  // BRANCH_EN written two edges ahead so that the copy reads 0 in slot
+  // cycle 7 before it.
+
+  task automatic leave_at(int frame, int offset, int enables, output longint commit_edge);
+    wait_output(frame * FRAME + offset - 40);
+    commit_edge = slot_origin + 8 * predict_slot(frame * FRAME) - 8;
+    write_branch_enable(enables, commit_edge + 8 * offset - 2, $sformatf("for the decision edge %0d slots from the commit of frame %0d",
+                                                                          offset, frame));
+  endtask
+
+  // the set of this symbol is the first without the branches that left
+  function automatic void check_leave(int symbol, bit [3:0] sum_before, bit [3:0] sum_after);
+    foreach (output_log[n]) begin
+      if (output_log[n].first == symbol - 1 && output_log[n].members != sum_before)
+        fail($sformatf("set of symbol %0d committed with the sum 0x%0x, 0x%0x expected", symbol - 1, output_log[n].members, sum_before));
+      if (output_log[n].first == symbol && output_log[n].members != sum_after)
+        fail($sformatf("set of symbol %0d committed with the sum 0x%0x, 0x%0x expected", symbol, output_log[n].members, sum_after));
+    end
+  endfunction
+
+  // decisions off the sent point over a window of symbols
+  function automatic int wrong_decisions(int from_symbol, int to_symbol);
+    int count;
+    count = 0;
+    foreach (output_log[n])
+      if (output_log[n].first >= from_symbol && output_log[n].first < to_symbol && output_log[n].decision != expected_decision(output_log[n].first))
+        count++;
+    return count;
+  endfunction
+
+  // Profile 3 (256-QAM) is trained through profile 0 and saved by the whole
+  // sum, and branch 3 leaves at or a few sets before the commit of the
+  // switch 3 to 0 in frame 2. The save of profile 3 sets no bit, the sum of
+  // three dwells a frame in profile 0, and the switch back to 3 rescales
+  // every lane from profile 0's taps.
+  function automatic void settle_leave_settings();
+    frame_tags = '{0, 3, 0, 3};
+    initial_burst = 96;
+    snapshot_switches = '{lane_switch(0, 3, "SSSS"), lane_switch(3, 0, "SSSS"), lane_switch(0, 3, "SSSS")};
+    snapshot_valid = '{4'b0111, 0, 0, 0, 0, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_leave(int offset);
+    longint commit_edge;
+    int     wrong;
+    wait_sum(FRAME + 200);
+    expect_bits(8'h01, "profile 0 saved by the whole sum");
+    leave_at(2, offset, 4'b0111, commit_edge);
+    expect_bits(8'h00, "no bit from the save of profile 3", commit_edge + 12);
+    wait_sum(3 * FRAME + 100);
+    expect_bits(8'h01, "profile 0 saved by lanes 0 to 2");
+    wait_drained();
+    check_leave(2 * FRAME + offset, 4'hF, 4'b0111);
+    wrong = wrong_decisions(3 * FRAME, 4 * FRAME);
+    note($sformatf("%0d of %0d decisions in profile 3 after the switch back differ from the sent points", wrong, FRAME));
+    if (wrong > 0) fail($sformatf("%0d decisions after the switch back to profile 3 differ from the sent points", wrong));
+  endtask
+
+  // Branch 3 leaves at D+8, after the save of profile 0 has set its bits, or
+  // at D+24, inside the window of dropped updates of the switch 0 to 1. The
+  // clear wins, the window's end forgets the leave, and the save of profile
+  // 1 in frame 2 sets the bits of lanes 0 to 2, so that the switch back to 1
+  // restores. A leave at D+32, just after the window, is not forgotten, and
+  // the switch back rescales.
+  function automatic void settle_window_settings(bit forgotten);
+    frame_tags = '{0, 1, 0, 1};
+    initial_burst = 96;
+    if (forgotten) begin
+      snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS"), lane_switch(0, 1, "RRRR")};
+      snapshot_valid = '{4'b0111, 4'b0111, 0, 0, 0, 0, 0, 0};
+    end else begin
+      snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS"), lane_switch(0, 1, "SSSS")};
+      snapshot_valid = '{4'b0111, 0, 0, 0, 0, 0, 0, 0};
+    end
+  endfunction
+
+  task automatic run_settle_window(int offset);
+    longint commit_edge;
+    leave_at(1, offset, 4'b0111, commit_edge);
+    expect_bits(8'h00, "every bit cleared one edge after the leave", commit_edge + 8 * offset + 4);
+    wait_sum(2 * FRAME + 100);
+    expect_bits(offset < 4 ? 8'h02 : 8'h00, "after the save of profile 1");
+    wait_sum(3 * FRAME + 100);
+    expect_bits(offset < 4 ? 8'h03 : 8'h01, "after the save of profile 0");
+    wait_drained();
+    check_leave(FRAME + offset, 4'hF, 4'b0111);
+  endtask
+
+  // Branch 3 leaves two sets before the switch 0 to 1, and stays out. The
+  // save of profile 0 sets no bit, that of profile 1 at the switch to 2
+  // does, and the switch back to 1 restores every lane. Branch 2 then leaves
+  // too, which clears every bit, so that the end state does not depend on
+  // the save of profile 0.
+  function automatic void settle_two_switches_settings();
+    frame_tags = '{0, 1, 2, 1};
+    initial_burst = 96;
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "RRRR")};
+    snapshot_valid = '{0, 0, 0, 0, 0, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_two_switches();
+    longint commit_edge;
+    leave_at(1, -2, 4'b0111, commit_edge);
+    wait_sum(3 * FRAME + 200);
+    write_branch_enable(4'b0011);
+    wait_sum(3 * FRAME + 300);
+    expect_bits(8'h00, "lane 2 stale");
+    wait_drained();
+    check_leave(FRAME - 2, 4'hF, 4'b0111);
+  endtask
+
+  // Sum {0} after branches 1 to 3 leave in frame 1. The switch 1 to 2 at
+  // the marker of frame 2 is followed one slot later by a stray marker of
+  // branch 0 tagged 4, which the one-branch sum takes as the switch 2 to 4.
+  // Neither save sets a bit, for the window of the first switch runs on
+  // into the second, and the switch back to 2 rescales. The save of profile
+  // 4 at that switch comes after the window and sets its bit, so that the
+  // next switch to 4 restores.
+  function automatic void settle_close_switches_settings();
+    frame_tags = '{0, 1, 2, 2, 4};
+    stray_tags[2 * FRAME + 1] = 4;
+    initial_burst = 96;
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 4, "SSSS"), lane_switch(4, 2, "SSSS"),
+                          lane_switch(2, 4, "RRRR")};
+    snapshot_valid = '{0, 0, 4'b0001, 0, 4'b0001, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_close_switches();
+    wait_sum(FRAME + 200);
+    write_branch_enable(4'b0001);
+    wait_sum(2 * FRAME + 100);
+    expect_bits(8'h00, "no bit from the saves of profiles 1 and 2");
+    wait_sum(3 * FRAME + 100);
+    expect_bits(8'h10, "profile 4 saved by lane 0");
+    wait_drained();
+    if (switches_seen.size() >= 3 && switches_seen[2].slot - switches_seen[1].slot != 1)
+      fail($sformatf("switches 1 -> 2 and 2 -> 4 in slots %0d and %0d, adjacent slots expected", switches_seen[1].slot, switches_seen[2].slot));
+  endtask
+
+  // Branch 3 leaves in frame 0 and joins at the marker set of frame 2, with
+  // the switch 0 to 1 between. The window of that switch ends the effect of
+  // the leave, the save of profile 1 at the switch to 2 sets all four bits,
+  // and the switch back to 1 restores, as release 2.0 does. Branch 2 then
+  // leaves, which clears every bit.
+  function automatic void settle_join_switch_settings();
+    frame_tags = '{0, 1, 1, 2, 1};
+    snapshot_joins = '{join_of(3, 2 * FRAME)};
+    snapshot_stale_slots = 1;
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "RRRR")};
+    snapshot_valid = '{0, 0, 0, 0, 0, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_join_switch();
+    wait_sum(300);
+    write_branch_enable(4'b0111);
+    wait_sum(FRAME + 100);
+    write_branch_enable(4'hF);
+    wait_sum(4 * FRAME + 200);
+    write_branch_enable(4'b1011);
+    wait_sum(4 * FRAME + 300);
+    expect_bits(8'h00, "lane 2 stale");
+  endtask
+
+  // The same leave and join with no switch between: the save of profile 0
+  // at the switch to 1 sets no bit, and the switch back to 0 rescales.
+  function automatic void settle_join_no_switch_settings();
+    frame_tags = '{0, 0, 1, 0};
+    snapshot_joins = '{join_of(3, FRAME)};
+    snapshot_stale_slots = 1;
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS")};
+    snapshot_valid = '{0, 4'hF, 0, 0, 0, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_join_no_switch();
+    wait_sum(200);
+    write_branch_enable(4'b0111);
+    wait_sum(300);
+    write_branch_enable(4'hF);
+    wait_sum(2 * FRAME + 100);
+    expect_bits(8'h00, "no bit from the save of profile 0");
+  endtask
+
+  // Branch 3 leaves three sets before the switch 0 to 1, whose save sets no
+  // bit. A reset of branch 2 about 20 sets after the switch drops alignment,
+  // which clears nothing, and the realignment at frame 2 is the switch 1 to
+  // 2. The window of the first switch has ended, so that save sets the bits
+  // of profile 1 although its taps took only the updates before the drop,
+  // and the switch back to 1 restores them.
+  function automatic void settle_fault_drop_settings();
+    frame_tags = '{0, 1, 2, 1};
+    initial_burst = 96;
+    snapshot_realign = '{0, 2};
+    snapshot_lost_from = '{FRAME};
+    snapshot_lost_to = '{2 * FRAME};
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "RRRR")};
+    snapshot_valid = '{0, 4'b0111, 4'b0111, 0, 0, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_fault_drop();
+    longint commit_edge;
+    leave_at(1, -3, 4'b0111, commit_edge);
+    wait_sum(FRAME + 20);
+    hold_branch_reset(2, 2 * FRAME - 2, 8'h00);
+    wait_sum(2 * FRAME + 100);
+    expect_bits(8'h02, "profile 1 saved by lanes 0 to 2 at the realignment");
+    wait_drained();
+    check_leave(FRAME - 3, 4'hF, 4'b0111);
+  endtask
+
+  // Branch 3 leaves inside the window of the switch 0 to 1, the save of
+  // profile 1 at the switch to 2 sets the bits of lanes 0 to 2, and branch 3
+  // joins at the marker set of frame 3, which clears nothing. The switch to
+  // 1 in frame 4 rescales every lane, for the lanes of its set are four,
+  // while STATUS[9] reads 1 up to its commit.
+  function automatic void settle_join_bits_settings();
+    frame_tags = '{0, 1, 2, 2, 1};
+    initial_burst = 96;
+    snapshot_joins = '{join_of(3, 3 * FRAME)};
+    snapshot_stale_slots = 1;
+    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "SSSS")};
+    snapshot_valid = '{0, 4'b0111, 4'hF, 0, 0, 0, 0, 0};
+  endfunction
+
+  task automatic run_settle_join_bits();
+    longint commit_edge;
+    leave_at(1, 3, 4'b0111, commit_edge);
+    wait_sum(2 * FRAME + 100);
+    expect_bits(8'h02, "profile 1 saved by lanes 0 to 2");
+    write_branch_enable(4'hF);
+    wait_sum(3 * FRAME + 100);
+    expect_bits(8'h02, "after the join of lane 3");
+    wait_output(4 * FRAME - 40);
+    commit_edge = slot_origin + 8 * predict_slot(4 * FRAME) - 8;
+    expect_bits(8'h02, "at the commit of the switch to profile 1", commit_edge);
+    expect_bits(8'h06, "profile 2 saved by the whole sum", commit_edge + 12);
+    wait_drained();
+    check_leave(FRAME + 3, 4'hF, 4'b0111);
+  endtask
+
   task automatic run_snapshot_scenario(string name);
     case (name)
       "snapshot_fault_restore": run_snapshot_fault_restore();
@@ -5136,12 +5434,32 @@
       "snapshot_members": run_snapshot_members();
       "realign_all_stale": run_realign_all_stale();
       "blink_fault": run_blink_fault();
+      "settle_leave_commit": run_settle_leave(0);
+      "settle_leave_1": run_settle_leave(-1);
+      "settle_leave_2": run_settle_leave(-2);
+      "settle_leave_3": run_settle_leave(-3);
+      "settle_leave_8": run_settle_leave(-8);
+      "settle_leave_save": run_settle_window(1);
+      "settle_leave_window": run_settle_window(3);
+      "settle_leave_window_end": run_settle_window(4);
+      "settle_two_switches": run_settle_two_switches();
+      "settle_close_switches": run_settle_close_switches();
+      "settle_join_switch": run_settle_join_switch();
+      "settle_join_no_switch": run_settle_join_no_switch();
+      "settle_fault_drop": run_settle_fault_drop();
+      "settle_join_bits": run_settle_join_bits();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
+  // A scenario that ends with a lane stale since the last window comes
+  // before one that expects bits from its first save, which shows whether
+  // rst_n clears the settle state.
   string snapshot_runs [$] = '{"snapshot_profiles", "snapshot_fault_restore", "snapshot_join_switch", "snapshot_leave_commit",
-                               "snapshot_frozen", "snapshot_members", "realign_all_stale", "blink_fault"};
+                               "snapshot_frozen", "snapshot_members", "realign_all_stale", "blink_fault", "settle_two_switches",
+                               "settle_leave_commit", "settle_join_switch", "settle_leave_1", "settle_leave_2", "settle_leave_3",
+                               "settle_leave_8", "settle_leave_save", "settle_leave_window", "settle_leave_window_end",
+                               "settle_close_switches", "settle_join_no_switch", "settle_fault_drop", "settle_join_bits"};
 
   // The run, or one scenario of it by name. The start, the drain and the
   // checks of the outcome are called once here for all, because the
@@ -5188,7 +5506,7 @@
     watchdog_ns = 600000;
     if (test_name == "counters") watchdog_ns = 900000;
     if (test_name == "branch_enable") watchdog_ns = 6000000;
-    if (test_name == "snapshots") watchdog_ns = 2000000;
+    if (test_name == "snapshots") watchdog_ns = 4000000;
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
     fork
       begin
@@ -5206,7 +5524,10 @@
       "votes": run_votes();
       "skew": run_skew();
       "snapshots", "snapshot_profiles", "snapshot_fault_restore", "snapshot_join_switch", "snapshot_leave_commit", "snapshot_frozen",
-      "snapshot_members", "realign_all_stale", "blink_fault": run_snapshots();
+      "snapshot_members", "realign_all_stale", "blink_fault", "settle_leave_commit", "settle_leave_1", "settle_leave_2",
+      "settle_leave_3", "settle_leave_8", "settle_leave_save", "settle_leave_window", "settle_leave_window_end",
+      "settle_two_switches", "settle_close_switches", "settle_join_switch", "settle_join_no_switch", "settle_fault_drop",
+      "settle_join_bits": run_snapshots();
       "switch_writes": run_switch_writes();
       "registers": run_registers();
       "counters": run_counters();
