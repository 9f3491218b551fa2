package singida_dc_model_pkg;

  // SET AND RESULT RECORDS

  typedef struct {
    int i;
    int q;
    int tag;
    bit sof;
    int serial;
  } lane_entry_t;

  // Register values as each stage sees them when the set enters it
  typedef struct {
    int gain [8];          // at cycle 13
    int half [8];          // at cycle 16
    int modulation [8];    // at cycle 16
    int step [8];          // at cycle 21
    bit adapt;             // at cycle 21
    int tap_shift [8];     // at the set's commit
  } register_view_t;

  typedef struct {
    int             slot;
    lane_entry_t    lane [4];
    bit [3:0]       members;       // branches in the sum for this set
    bit [3:0]       zero_taps;     // lanes that read zero taps in the set's slot
    register_view_t view;
  } set_t;

  typedef struct {
    longint g_i [4][8];
    longint g_q [4][8];
  } update_t;

  typedef struct {
    int slot;
    int out_i;
    int out_q;
    int decision;
    int tag;
    bit sof;
    bit switch_set;
    int old_profile;
    bit restored;
    int shift;
    int error_i;
    int error_q;
    int scaled_i;
    int scaled_q;
  } result_t;

  // STATUS[15:8] from this edge on, counted from the start of slot 0
  typedef struct {
    int       edge_from;
    bit [7:0] bits;
  } status_bits_t;

  typedef struct {
    int        slot;
    int        lane;
    int        read_address [8];   // -1 where no read takes place
    int        write_address [8];
    bit [31:0] write_data [8];
    bit        write_updated [8];  // the write carries a nonzero update
    int        update_slot;        // slot of the set whose update is applied, or -1
  } bank_slot_t;

  // ARITHMETIC

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int field16(bit [15:0] bits);
    return int'(signed'(bits));
  endfunction

  function automatic bit [31:0] bank_word(int c_i, int c_q);
    bit [15:0] low;
    bit [15:0] high;
    low = 16'(c_i);
    high = 16'(c_q);
    return {high, low};
  endfunction

  function automatic int levels_of(int modulation);
    case (modulation & 3)
      0: return 2;
      1: return 4;
      2: return 8;
      default: return 16;
    endcase
  endfunction

  // One axis of the slicer: index and point
  function automatic void slice_axis(int v, int half, int levels, output int index, output int point);
    bit neg;
    int magnitude;
    int count;
    neg = v < 0;
    magnitude = neg ? -v : v;
    count = 0;
    for (int level = 1; level <= levels / 2 - 1; level++)
      if (magnitude >= 2 * level * half) count++;
    index = neg ? levels / 2 - 1 - count : levels / 2 + count;
    point = (2 * count + 1) * half;
    if (neg) point = -point;
  endfunction

  // SUM MEMBERSHIP
  // Branch states at the deskew's decision edges: disabled (its enable bit
  // clear), joining (enabled, not in the sum) and in the sum. The bench gives
  // the heads of each committed set, the enables read at its decision edge,
  // and for each branch the entries written to its buffer since it last
  // popped a marker (popped since, or still buffered) in slot cycle 6.
  //
  // At a marker set of the sum every joiner that holds a marker joins. One in
  // reset, or whose marker went by fewer than 200 entries ago, is passed
  // over. Any other makes the set wait until a member passes 200 entries, and
  // is then given up on: one time-out, and its enable bit cleared.
  //
  // A lane is stale once a set is committed without it, or once it leaves
  // the sum at a decision edge by its enable. A stale lane reads zero taps in
  // the slot of the set in which it enters the sum, whether it joins or the
  // sum aligns anew, and every join reads zero taps. The decision edge at
  // which a lane becomes stale is logged for the snapshot valid bits.
  //
  // A fault of the sum wins over a disable at the same edge: alignment drops
  // and the disabled lane is not stale there. A reset of a branch of the sum
  // seen while its enable reads 0 drops alignment at the next decision edge,
  // with nothing committed, if the branch is still in the sum after it.

  typedef struct {
    bit valid;        // a head is held at the decision edge, and its branch is out of reset
    bit sof;
    int serial;
    bit follows;      // the head is the entry after the one the branch last committed
  } head_t;

  typedef struct {
    bit       realigned;
    bit       emptied;        // the sum emptied since the previous commit
    bit       held;           // a marker set of the sum that waited for joiners
    bit [3:0] members;
    bit [3:0] joined;
    bit [3:0] zero_taps;      // lanes that read zero taps in the set's slot
    bit [3:0] passed;         // joiners passed over at a marker set
    bit [3:0] timed_out;      // joiners given up on
    string    errors [$];
  } commit_t;

  typedef struct {
    int       slot;           // decision edge that starts this slot
    bit [3:0] lanes;
  } stale_event_t;

  // a switch as profile control latches it at its commit, by its slot S
  typedef struct {
    int       old_profile;
    int       new_profile;
    bit [3:0] members;        // lanes of set S not stale at its commit
    bit       restore;
    int       shift;
  } switch_latch_t;

  class sum_model;

    bit           aligned;
    bit [3:0]     in_sum;
    bit [3:0]     stale;
    int           last_serial [4];
    int           timeouts;
    bit           emptied;
    bit           faulted;        // a fault of the sum since the last decision edge
    bit [3:0]     blinked;        // a reset of a branch of the sum seen while its enable read 0
    stale_event_t stale_log [$];

    function new();
      reset();
    endfunction

    function void reset();
      aligned = 0;
      in_sum = 0;
      stale = 0;
      timeouts = 0;
      emptied = 0;
      faulted = 0;
      blinked = 0;
      stale_log.delete();
      for (int b = 0; b < 4; b++) last_serial[b] = 0;
    endfunction

    // Branch resets seen in the slot before a decision edge, by the enable
    // as it read in the cycles in which each was seen
    function void resets(bit [3:0] seen_enabled, bit [3:0] seen_disabled);
      if (!aligned) return;
      if ((in_sum & seen_enabled) != 0) faulted = 1;
      blinked |= in_sum & seen_disabled;
    endfunction

    function void become_stale(bit [3:0] lanes, int slot);
      stale_event_t record;
      lanes &= ~stale;
      stale |= lanes;
      if (lanes == 0) return;
      record.slot = slot;
      record.lanes = lanes;
      stale_log.push_back(record);
    endfunction

    // A decision edge with no commit: a disabled branch leaves the sum, and
    // alignment drops with the last one.
    function void decision(bit [3:0] enabled, int slot);
      bit [3:0] blink_fault;
      blink_fault = blinked & in_sum & enabled;
      blinked = 0;
      if (!aligned) begin
        faulted = 0;
        return;
      end
      if (faulted || blink_fault != 0) begin
        drop();
        return;
      end
      become_stale(in_sum & ~enabled, slot);
      in_sum &= enabled;
      if (in_sum == 0) begin
        aligned = 0;
        emptied = 1;
      end
    endfunction

    // A fault of the sum: a reset, an overflow or a failed check
    function void drop();
      aligned = 0;
      in_sum = 0;
      faulted = 0;
      blinked = 0;
    endfunction

    function bit [3:0] status_in_sum(bit [3:0] enabled);
      return aligned ? in_sum & enabled : 4'b0;
    endfunction

    function commit_t commit(head_t heads [4], bit [3:0] enabled, bit [3:0] in_reset, int since_marker [4], bit sum_over_limit, int slot);
      commit_t  result;
      bit [3:0] sum;
      bit [3:0] joiners;
      bit       continues;
      if (aligned && (blinked & in_sum & enabled) != 0)
        result.errors.push_back($sformatf("set committed at the decision edge where a reset of branches 0x%0x, seen while disabled, drops alignment",
                                          blinked & in_sum & enabled));
      if (aligned && (faulted || (blinked & in_sum & enabled) != 0)) drop();
      blinked = 0;
      faulted = 0;
      result.realigned = 0;
      result.emptied = emptied;
      result.held = 0;
      result.joined = 0;
      result.zero_taps = 0;
      result.passed = 0;
      result.timed_out = 0;
      emptied = 0;
      sum = in_sum & enabled;
      if (aligned && sum == 0) result.errors.push_back("set committed at the edge where the sum emptied");
      continues = aligned && sum != 0;
      for (int b = 0; b < 4; b++)
        if (sum[b] && !heads[b].follows) continues = 0;

      if (continues) begin
        bit all_sof;
        bit any_sof;
        all_sof = 1;
        any_sof = 0;
        for (int b = 0; b < 4; b++) begin
          if (!sum[b]) continue;
          if (!heads[b].valid) result.errors.push_back($sformatf("set committed without a valid head on branch %0d of the sum", b));
          all_sof &= heads[b].sof;
          any_sof |= heads[b].sof;
          if (heads[b].serial != (last_serial[b] + 1) % 16)
            result.errors.push_back($sformatf("set committed across a sequence gap on branch %0d", b));
        end
        if (any_sof && !all_sof) result.errors.push_back("set committed with markers on part of the sum");

        joiners = enabled & ~sum;
        if (all_sof && joiners != 0) begin
          for (int b = 0; b < 4; b++) begin
            if (!joiners[b]) continue;
            if (heads[b].valid && heads[b].sof) result.joined[b] = 1;
            else if (in_reset[b] || since_marker[b] < 200) result.passed[b] = 1;
            else result.timed_out[b] = 1;
          end
          result.held = result.timed_out != 0;
          if (result.timed_out != 0 && !sum_over_limit)
            result.errors.push_back($sformatf("marker set committed without joiners 0x%0x while no branch of the sum had passed 200 entries",
                                              result.timed_out));
          for (int b = 0; b < 4; b++) if (result.timed_out[b]) timeouts++;
        end
        result.members = sum | result.joined;
        result.zero_taps = result.joined;
      end else begin
        result.realigned = 1;
        if (enabled == 0) result.errors.push_back("set committed with no branch enabled");
        for (int b = 0; b < 4; b++)
          if (enabled[b] && !(heads[b].valid && heads[b].sof))
            result.errors.push_back($sformatf("set aligned without a marker held on enabled branch %0d", b));
        result.members = enabled;
        result.zero_taps = enabled & stale;
      end

      aligned = 1;
      in_sum = result.members;
      stale &= ~result.zero_taps;
      become_stale(~result.members, slot);
      for (int b = 0; b < 4; b++)
        if (result.members[b]) last_serial[b] = heads[b].serial;
      return result;
    endfunction

  endclass

  // SET-LEVEL MODEL

  class singida_dc_model;

    int coef_w;

    // bank images, delay lines and pending updates per lane
    bit [31:0] bank [4][80];
    int        line_i [4][11];
    int        line_q [4][11];
    update_t   updates [int];          // by slot of the set, before the final shift

    // sets by slot, and how far slot status is known
    set_t      sets [int];
    int        set_tag [int];
    bit        set_switch [int];
    bit        set_sof [int];
    int        set_old [int];
    int        known_slot;
    int        next_slot;

    // profile state
    int        current_profile;
    int        issued_in_profile [8];
    bit [3:0]  snapshot_valid [8];     // by profile, one bit a lane
    switch_latch_t latched [int];      // by switch slot
    int        fresh_slot;             // slot whose save set fresh_bits of fresh_profile at its end
    int        fresh_profile;
    bit [3:0]  fresh_bits;

    // settle rule: the last stale edge and the last slot that ended a
    // window of dropped updates
    int        last_stale_slot;
    int        last_settle_slot;

    // stale lanes from the sum model, and STATUS[15:8] by the edge of each change
    sum_model     membership;
    int           stale_read;
    status_bits_t status_history [$];

    // results waiting for the bench
    result_t    results [$];
    bank_slot_t bank_slots [$];

    int        switch_count;
    int        set_count;

    function new(int coef_width, sum_model sum);
      coef_w = coef_width;
      membership = sum;
      stale_read = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int address = 0; address < 80; address++) bank[lane][address] = '0;
        for (int entry = 0; entry < 11; entry++) begin
          line_i[lane][entry] = 0;
          line_q[lane][entry] = 0;
        end
      end
      known_slot = -1;
      next_slot = 0;
      current_profile = 0;
      for (int p = 0; p < 8; p++) begin
        issued_in_profile[p] = 0;
        snapshot_valid[p] = 0;
      end
      status_history.delete();
      latched.delete();
      fresh_slot = -1;
      fresh_profile = 0;
      fresh_bits = 0;
      last_stale_slot = -1;
      last_settle_slot = -1;
      switch_count = 0;
      set_count = 0;
    endfunction

    function int one();
      return 1 << (coef_w - 2);
    endfunction

    // rounds the tap step to nearest
    function longint half_step();
      return longint'(1) <<< (23 - coef_w);
    endfunction

    // Vote and switch at commit, in set order. A branch outside the sum
    // gives a zero sample with its frame flag low, and has no vote.
    function void push_set(set_t set);
      int count [8];
      int members;
      int vote;
      bit sof;
      for (int p = 0; p < 8; p++) count[p] = 0;
      members = 0;
      sof = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!set.members[lane]) begin
          set.lane[lane].i = 0;
          set.lane[lane].q = 0;
          set.lane[lane].sof = 0;
          set.zero_taps[lane] = 0;
          continue;
        end
        count[set.lane[lane].tag & 7]++;
        members++;
        sof &= set.lane[lane].sof;
      end
      vote = current_profile;
      for (int p = 0; p < 8; p++)
        if (2 * count[p] > members) vote = p;
      if (members == 0) sof = 0;
      set_old[set.slot] = current_profile;
      set_sof[set.slot] = sof;
      set_switch[set.slot] = sof && vote != current_profile;
      if (set_switch[set.slot]) begin
        current_profile = vote;
        switch_count++;
      end
      set_tag[set.slot] = current_profile;
      sets[set.slot] = set;
      set_count++;
    endfunction

    // Every slot up to this one is known to carry a set or not
    function void set_known(int slot);
      if (slot > known_slot) known_slot = slot;
    endfunction

    // Slot t needs slot t+1 known, because a switch in t+1 redirects the writes of t
    function void advance();
      while (next_slot + 1 <= known_slot) begin
        run_slot(next_slot);
        next_slot++;
      end
    endfunction

    // Process every remaining slot, as if later slots were bubbles
    function void flush(int last_slot);
      if (last_slot + 1 > known_slot) known_slot = last_slot + 1;
      advance();
    endfunction

    function bit has_set(int slot);
      return sets.exists(slot);
    endfunction

    function bit is_switch(int slot);
      return sets.exists(slot) && set_switch[slot];
    endfunction

    function void run_init(int slot);
      bank_slot_t record;
      for (int lane = 0; lane < 4; lane++) begin
        record.slot = slot;
        record.lane = lane;
        record.update_slot = -1;
        for (int k = 0; k < 8; k++) begin
          record.read_address[k] = -1;
          record.write_address[k] = 8 * slot + k;
          record.write_data[k] = bank_word(k == 0 ? one() : 0, 0);
          record.write_updated[k] = 0;
          bank[lane][8 * slot + k] = record.write_data[k];
        end
        bank_slots.push_back(record);
      end
    endfunction

    function void run_slot(int t);
      int     read_base;
      bit     rescale;
      int     c_i [4][8];
      int     c_q [4][8];
      int     write_base;
      bit     saving;
      bit     apply;
      int     source;
      bit [3:0] joined_lanes;
      bit       initial_taps;
      bank_slot_t record;

      if (t < 2) begin
        run_init(t);
        return;
      end

      // Latch the switch at its commit, the start of slot S-1. Every lane
      // restores only when the new profile's bits name exactly the lanes of
      // set S that were not stale, so that restored taps always come from the
      // same sum. Lanes outside that set take the same choice. Bits that a
      // save set at the commit edge itself are not latched.
      saving = is_switch(t + 1);
      if (saving) begin
        switch_latch_t latch;
        bit [3:0]      target;
        latch.old_profile = set_old[t + 1];
        latch.new_profile = set_tag[t + 1];
        latch.members = sets[t + 1].members & ~sets[t + 1].zero_taps;
        target = snapshot_valid[latch.new_profile];
        if (fresh_slot == t - 1 && fresh_profile == latch.new_profile) target &= ~fresh_bits;
        latch.restore = latch.members != 0 && target == latch.members;
        latch.shift = sets[t + 1].view.tap_shift[latch.new_profile] - sets[t + 1].view.tap_shift[latch.old_profile];
        latched[t + 1] = latch;
      end

      // read source
      rescale = 0;
      if (latched.exists(t)) begin
        if (latched[t].restore) read_base = 8'h10 + 8 * latched[t].new_profile;
        else begin
          read_base = 8'h10 + 8 * latched[t].old_profile;
          rescale = 1;
        end
      end else
        read_base = 8 * (t % 2);

      // Kept apart from the test of the key, because an expression may read
      // an absent key of an associative array, which then creates it.
      joined_lanes = 0;
      initial_taps = 0;
      if (has_set(t)) begin
        joined_lanes = sets[t].zero_taps;
        initial_taps = joined_lanes != 0 && joined_lanes == sets[t].members;
      end

      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 8; k++) begin
          c_i[lane][k] = field16(bank[lane][read_base + k][15:0]);
          c_q[lane][k] = field16(bank[lane][read_base + k][31:16]);
          if (rescale) begin
            c_i[lane][k] = shift_tap(c_i[lane][k], latched[t].shift);
            c_q[lane][k] = shift_tap(c_q[lane][k], latched[t].shift);
          end

          // A lane that enters the sum stale reads zero taps in the slot of
          // its first set. When every lane of an aligning set is stale, they
          // read the initialization taps, so that tap 0 keeps the phase.
          if (joined_lanes[lane]) begin
            c_i[lane][k] = (initial_taps && k == 0) ? one() : 0;
            c_q[lane][k] = 0;
          end
        end

      if (has_set(t)) issue(t, c_i, c_q);

      // updates of set t-3, dropped over the three slots from each switch on
      source = t - 3;
      apply = updates.exists(source) && !dropped(t);

      write_base = 8 * ((t + 1) % 2);
      if (saving) write_base = 8'h10 + 8 * latched[t + 1].old_profile;
      for (int lane = 0; lane < 4; lane++) begin
        record.slot = t;
        record.lane = lane;
        record.update_slot = apply ? source : -1;
        for (int k = 0; k < 8; k++) begin
          longint new_i;
          longint new_q;
          longint step_i;
          longint step_q;
          step_i = 0;
          step_q = 0;
          if (apply) begin
            step_i = (updates[source].g_i[lane][k] + half_step()) >>> (24 - coef_w);
            step_q = (updates[source].g_q[lane][k] + half_step()) >>> (24 - coef_w);
          end
          new_i = saturate(c_i[lane][k] + step_i, coef_w);
          new_q = saturate(c_q[lane][k] + step_q, coef_w);
          record.read_address[k] = read_base + k;
          record.write_address[k] = write_base + k;
          record.write_data[k] = bank_word(int'(new_i), int'(new_q));
          record.write_updated[k] = (step_i != 0) || (step_q != 0);
          bank[lane][write_base + k] = record.write_data[k];
        end
        bank_slots.push_back(record);
      end
      if (updates.exists(source)) updates.delete(source);

      // Clears of lanes that became stale up to the edge that starts this
      // slot, then the save at its end. The save sets bits only if no lane
      // has become stale since the end of the last window of dropped
      // updates, so that every update in the saved taps was made with the
      // lanes of the present sum. A window that ends with this slot counts
      // from the next save on.
      take_stale(t);
      if (saving) begin
        int old_profile;
        old_profile = latched[t + 1].old_profile;
        if (issued_in_profile[old_profile] > 0 && last_stale_slot <= last_settle_slot) begin
          fresh_slot = t;
          fresh_profile = old_profile;
          fresh_bits = latched[t + 1].members & ~snapshot_valid[old_profile];
          snapshot_valid[old_profile] |= latched[t + 1].members;
          status_changed(8 * (t + 1));
        end
      end
      if (dropped(t) && !dropped(t + 1)) last_settle_slot = t;
      if (latched.exists(t - 3)) latched.delete(t - 3);
    endfunction

    // A slot drops its update from a switch slot S to S+2, and a second
    // switch fewer than four slots later extends the window.
    function bit dropped(int t);
      for (int switch_at = t - 2; switch_at <= t; switch_at++)
        if (latched.exists(switch_at)) return 1;
      return 0;
    endfunction

    // A lane that becomes stale at a decision edge clears all 32 bits one
    // edge later. The sum model learns of a lane that leaves at an edge
    // without a commit only at the next commit, but no save or latch lies
    // between the two, so the bits come out the same.
    function void take_stale(int t);
      while (stale_read < membership.stale_log.size() && membership.stale_log[stale_read].slot <= t) begin
        for (int p = 0; p < 8; p++) snapshot_valid[p] = 0;
        status_changed(8 * membership.stale_log[stale_read].slot + 1);
        if (membership.stale_log[stale_read].slot > last_stale_slot) last_stale_slot = membership.stale_log[stale_read].slot;
        stale_read++;
      end
    endfunction

    function bit [7:0] status_now();
      bit [7:0] bits;
      for (int p = 0; p < 8; p++) bits[p] = snapshot_valid[p] != 0;
      return bits;
    endfunction

    function void status_changed(int edge_from);
      status_bits_t change;
      int           position;
      change.edge_from = edge_from;
      change.bits = status_now();
      position = status_history.size();
      while (position > 0 && status_history[position - 1].edge_from > edge_from) position--;
      status_history.insert(position, change);
    endfunction

    // STATUS[15:8] as a read registered at this edge returns it, from before the edge
    function bit [7:0] status_bits(int read_edge);
      bit [7:0] bits;
      bits = 0;
      foreach (status_history[n])
        if (status_history[n].edge_from < read_edge) bits = status_history[n].bits;
      return bits;
    endfunction

    function int shift_tap(int value, int shift);
      if (shift >= 0) return value >>> shift;
      return int'(saturate(longint'(value) <<< (-shift), coef_w));
    endfunction

    // Filter, combiner, slicer and the update terms of the set in slot t
    function void issue(int t, int c_i [4][8], int c_q [4][8]);
      set_t    set;
      result_t result;
      int      tag;
      longint  sum_i;
      longint  sum_q;
      longint  v_i;
      longint  v_q;
      int      levels;
      int      half;
      int      index_i;
      int      index_q;
      int      point_i;
      int      point_q;
      int      m_i;
      int      m_q;
      update_t update;

      set = sets[t];
      tag = set_tag[t];
      issued_in_profile[tag]++;

      // delay line shift, x(n) at entry 0
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 10; entry > 0; entry--) begin
          line_i[lane][entry] = line_i[lane][entry - 1];
          line_q[lane][entry] = line_q[lane][entry - 1];
        end
        line_i[lane][0] = set.lane[lane].i;
        line_q[lane][0] = set.lane[lane].q;
      end

      sum_i = 0;
      sum_q = 0;
      for (int lane = 0; lane < 4; lane++) begin
        longint acc_i;
        longint acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int k = 0; k < 8; k++) begin
          acc_i += longint'(c_i[lane][k]) * line_i[lane][k] - longint'(c_q[lane][k]) * line_q[lane][k];
          acc_q += longint'(c_i[lane][k]) * line_q[lane][k] + longint'(c_q[lane][k]) * line_i[lane][k];
        end
        sum_i += saturate(acc_i >>> (coef_w - 2), 14);
        sum_q += saturate(acc_q >>> (coef_w - 2), 14);
      end

      v_i = saturate((sum_i * set.view.gain[tag] + 512) >>> 10, 10);
      v_q = saturate((sum_q * set.view.gain[tag] + 512) >>> 10, 10);

      levels = levels_of(set.view.modulation[tag]);
      half = set.view.half[tag];
      slice_axis(int'(v_i), half, levels, index_i, point_i);
      slice_axis(int'(v_q), half, levels, index_q, point_q);

      result.slot = t;
      result.out_i = int'(v_i);
      result.out_q = int'(v_q);
      result.decision = ((index_q & 15) << 4) | (index_i & 15);
      result.tag = tag;
      result.sof = set_sof[t];
      result.switch_set = set_switch[t];
      result.old_profile = set_old[t];
      result.restored = 0;
      result.shift = 0;
      if (set_switch[t] && latched.exists(t)) begin
        result.restored = latched[t].restore;
        result.shift = latched[t].shift;
      end
      result.error_i = int'(saturate(point_i - v_i, 12));
      result.error_q = int'(saturate(point_q - v_q, 12));
      m_i = 0;
      m_q = 0;
      if (set.view.adapt) begin
        m_i = (result.error_i * set.view.step[tag]) >>> 8;
        m_q = (result.error_q * set.view.step[tag]) >>> 8;
      end
      result.scaled_i = m_i;
      result.scaled_q = m_q;
      results.push_back(result);

      // g_k = m(n) * conj(x(n-k))
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 8; k++) begin
          update.g_i[lane][k] = longint'(m_i) * line_i[lane][k] + longint'(m_q) * line_q[lane][k];
          update.g_q[lane][k] = longint'(m_q) * line_i[lane][k] - longint'(m_i) * line_q[lane][k];
        end
      updates[t] = update;
      sets.delete(t);
      set_tag.delete(t);
      set_switch.delete(t);
      set_sof.delete(t);
      set_old.delete(t);
    endfunction

  endclass

endpackage
