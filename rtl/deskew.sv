// Deskew that aligns the four branch heads on their frame markers and issues one symbol set per slot.
module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][27:0] head_entry,
  input  logic [3:0][8:0]  occupancy,
  input  logic [3:0]       in_reset,
  input  logic [3:0]       overflow_event,
  output logic [3:0]       pop,
  input  logic [2:0]       current_profile,
  input  logic [3:0]       branch_enable,
  output logic [3:0]       branch_disable,
  output logic [3:0]       in_sum,
  output logic             marker_committed,
  output logic [2:0]       committed_vote,
  output logic [2:0]       slot_cycle,
  output logic             slot_copy,
  output logic             banks_ready,
  output logic             init_slot,
  output logic             init_copy,
  output logic             set_valid,
  output logic [3:0][19:0] set_sample,
  output logic [2:0]       set_tag,
  output logic             set_sof,
  output logic [3:0]       set_join,
  output logic             set_init_taps,
  output logic [3:0]       stale,
  output logic             aligned,
  output logic [3:0]       holding,
  output logic [15:0]      mismatch_count,
  output logic [15:0]      seqgap_count,
  output logic [15:0]      timeout_count,
  output logic [3:0][15:0] overflow_count,
  output logic [3:0][15:0] reset_count,
  output logic [31:0]      set_count
);

  localparam logic [8:0] HOLD_LIMIT = 9'd200;

  // SLOT COUNTER
  // The lane copies in the equalizers and the clk_axi toggle (bit 0) equal
  // the counter from reset on and are kept apart on purpose.
  logic slot_end;

  assign slot_end = slot_cycle == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle  <= '0;
      slot_copy   <= 1'b0;
      init_slot   <= 1'b1;
      init_copy   <= 1'b0;
      banks_ready <= 1'b0;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
      if (slot_end) begin
        slot_copy <= ~slot_copy;
        init_copy <= init_slot & ~slot_copy;
        if (init_slot && slot_copy) begin
          init_slot   <= 1'b0;
          banks_ready <= 1'b1;
        end
      end
    end
  end

  // HEAD FIELDS
  logic [3:0]      head_sof;
  logic [3:0][3:0] head_sequence;
  logic [3:0][2:0] head_tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_sequence[b] = head_entry[b][27:24];
      head_sof[b]      = head_entry[b][23];
      head_tag[b]      = head_entry[b][22:20];
    end
  end

  // ENABLES
  // BRANCH_EN is copied into clk_core before use, because synthesis gates no
  // clock by an enable that starts in clk_axi. The copy lags a cycle, but a
  // write falls on a clk_axi edge, so it still takes effect at the first
  // decision edge after it. clk_axi edges end the odd slot cycles, so the
  // copy loads only at the ends of the even ones.
  // A give-up is registered apart from the copy and masks it for the one
  // cycle until the copy has the cleared bit, which keeps the decision cone
  // off the copy's D input.
  // These registers and the decision terms below feed the enables of the
  // pops, the staging and profile control, so synthesis gates them from the
  // enables written here. Behind a gate of the RTL they would launch late
  // enough to cost those enables their own gates.
  logic [3:0] branch_enabled;
  logic [3:0] given_up;
  logic [3:0] enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_enabled <= 4'hF;
    end else if (!slot_cycle[0]) begin
      branch_enabled <= branch_enable;
    end
  end

  assign enabled = branch_enabled & ~given_up;

  // BRANCH STATES
  // A branch is disabled, joining (enabled, not in the sum) or in the sum.
  // IN_SUM follows BRANCH_EN at the decision edge only, so a branch disabled
  // since then still shows in it but no longer counts as a member.
  // While not aligned there is no sum and every enabled branch searches.
  logic [3:0] sum_member;
  logic [3:0] joiner;
  logic [3:0] ready;
  logic [3:0] marker_ready;
  logic [3:0] over_limit;
  logic       align_fault;

  assign sum_member = in_sum & enabled;
  assign joiner = enabled & ~in_sum;
  assign ready = head_valid & ~in_reset & ~overflow_event;
  assign marker_ready = ready & head_sof;
  assign align_fault = |((in_reset | overflow_event) & sum_member);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      over_limit[b] = occupancy[b] > HOLD_LIMIT;
    end
  end

  // DECISION TERMS
  // The per-branch terms of the decision are loaded at the end of slot cycle
  // 6 with the state that cycle 7 will have, so in cycle 7 they hold exactly
  // that cycle's membership. Nothing reads them in other cycles. The cone
  // from the heads then meets each of them in one gate. The hold limit of
  // the sum is the one exception: it is the occupancy of slot cycle 6, as is
  // the distance of the last marker below, which loads with them.
  logic [3:0] decide_mask;       // sum members, or the enabled branches while not aligned
  logic [3:0] decide_open;       // joiners while aligned
  logic       decide_full;       // a sum member above the hold limit
  logic       decide_blink;      // a sum member with a held blink fault
  logic       aligned_next;
  logic [3:0] in_sum_next;
  logic       decide_load;

  assign aligned_next = aligned & ~align_fault;
  assign in_sum_next = in_sum & ~{4{align_fault}};
  assign decide_load = slot_cycle == 3'd6;

  // BLINK FAULTS
  // A reset or overflow of a sum member whose copy reads 0 is held to the
  // next decision edge, which drops alignment if the branch is back in the
  // sum there. Without it a disable undone within the slot would hide a
  // branch reset and let a misaligned set pass its sequence check.
  logic [3:0] blink_fault;
  logic [3:0] blink_fault_next;

  assign blink_fault_next = slot_end ? 4'b0000 : blink_fault | ((in_reset | overflow_event) & in_sum & ~enabled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blink_fault <= '0;
    end else begin
      blink_fault <= blink_fault_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_mask <= '0;
      decide_open <= '0;
      decide_full <= 1'b0;
      decide_blink <= 1'b0;
    end else if (decide_load) begin
      decide_mask <= aligned_next ? in_sum_next & branch_enable : branch_enable;
      decide_open <= {4{aligned_next}} & branch_enable & ~in_sum_next;
      decide_full <= |(over_limit & in_sum_next & branch_enable);
      decide_blink <= |(blink_fault_next & in_sum_next & branch_enable);
    end
  end

  // MARKER DISTANCE
  // Entries popped since the last popped marker, held at the limit in reset,
  // where no marker has been seen. Below the limit a joiner's marker of this
  // frame has gone by recently, so the sum does not wait for it.
  logic [3:0][7:0] pop_count;
  logic [3:0]      count_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_count <= {4{8'(HOLD_LIMIT)}};
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (in_reset[b]) begin
          pop_count[b] <= 8'(HOLD_LIMIT);
        end else if (pop[b]) begin
          if (head_sof[b]) begin
            pop_count[b] <= 8'd0;
          end else if (!count_full[b]) begin
            pop_count[b] <= pop_count[b] + 8'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      count_full[b] = pop_count[b] == 8'(HOLD_LIMIT);
    end
  end

  // The entries written since the last marker are those popped since and
  // those still in the buffer. A joiner that released a marker which the sum
  // had passed drains its backlog slowly, so the pops alone stay below the
  // limit at the next marker set although its next marker is still to come.
  // Like the hold limit of the sum, this is the state of slot cycle 6.
  logic [3:0] marker_far;        // the last marker lies at least the hold limit back

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_far <= 4'b1111;
    end else if (decide_load) begin
      for (int b = 0; b < 4; b++) begin
        marker_far[b] <= {1'b0, pop_count[b]} + occupancy[b] >= {1'b0, HOLD_LIMIT};
      end
    end
  end

  // SET CHECK
  logic [3:0][3:0] last_sequence;
  logic [3:0]      sequence_ok;
  logic            sequence_all_ok;
  logic            all_sof;
  logic            no_sof;
  logic            markers_ok;
  logic            set_ok;
  logic            heads_ready;
  logic            commit;
  logic            check_fail;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sequence_ok[b] = head_sequence[b] == last_sequence[b] + 4'd1;
    end
  end

  assign all_sof = &(head_sof | ~decide_mask);
  assign no_sof = ~|(head_sof & decide_mask);
  assign markers_ok = all_sof | no_sof;
  assign sequence_all_ok = &(sequence_ok | ~decide_mask);
  assign set_ok = markers_ok & sequence_all_ok;

  // An overflow that reaches the core in cycle 7 blocks the commit as well.
  assign heads_ready = slot_end & banks_ready & ~decide_blink & (|decide_mask) & (&(ready | ~decide_mask));

  // JOIN
  // A marker set of the sum waits for a joiner without a marker only if it
  // is out of reset and its last marker lies at least the hold limit back. Once a
  // member passes the hold limit the set goes without the joiners it waits
  // for, and they time out and are disabled. Any other joiner without a
  // marker is passed over.
  logic [3:0] join_missing;
  logic       join_wait;
  logic       marker_commit;
  logic [3:0] set_member;
  logic [3:0] join_set;

  assign join_missing = decide_open & marker_far & ~in_reset & ~marker_ready;
  assign join_wait = all_sof & (|join_missing) & ~decide_full;

  // Joiners exist only while aligned, so the wait enters the commit as a
  // term of its own, beside the heads of the members.
  assign commit = heads_ready & (aligned ? set_ok : all_sof) & ~join_wait;
  assign check_fail = heads_ready & aligned & ~set_ok;

  assign marker_commit = commit & all_sof;
  assign join_set = decide_open & {4{all_sof}} & marker_ready;
  assign set_member = decide_mask | join_set;

  // The decision edge ends slot cycle 7, which is always a clk_axi edge, so
  // the register file takes this one-cycle clear.
  assign branch_disable = {4{marker_commit}} & join_missing;

  // TAG VOTE
  // The vote counts only at a marker commit, where the voters are exactly
  // the set's members. A member's tag carries more than half of them unless
  // two others differ, or one differs and none agrees.
  logic [3:0]      voter;
  logic [3:0][3:0] vote_agree;
  logic [3:0][3:0] vote_differ;
  logic [3:0]      vote_win;
  logic [2:0]      commit_vote;

  assign voter = decide_mask | (decide_open & marker_ready);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        vote_agree[b][c] = (c != b) && voter[c] && (head_tag[c] == head_tag[b]);
        vote_differ[b][c] = (c != b) && voter[c] && (head_tag[c] != head_tag[b]);
      end
      vote_win[b] = voter[b] && !((vote_differ[b] & (vote_differ[b] - 4'd1)) != 4'd0)
                  && !((vote_differ[b] != 4'd0) && (vote_agree[b] == 4'd0));
    end
  end

  always_comb begin
    commit_vote = current_profile;
    for (int b = 3; b >= 0; b--) begin
      if (vote_win[b]) begin
        commit_vote = head_tag[b];
      end
    end
  end

  // Profile control takes the switch one cycle after the decision edge, from
  // these registers, so the vote and the switch stay off its D inputs. They
  // and the give-up above are set at the decision edge and cleared one edge
  // later, so they load at those two edges alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      given_up         <= '0;
      marker_committed <= 1'b0;
      committed_vote   <= '0;
    end else if (slot_end || (slot_cycle == 3'd0)) begin
      given_up         <= branch_disable;
      marker_committed <= marker_commit;
      committed_vote   <= commit_vote;
    end
  end

  // POPS
  // A searching branch discards every head that is not a marker at once, and
  // a held marker goes when its buffer passes the hold limit. A disabled
  // branch discards every head once it has left the sum. A branch of the sum
  // is popped by commits only, so a disable undone within the slot loses
  // nothing.
  logic [3:0] commit_pop;
  logic [3:0] discard;
  logic [3:0] release_marker;

  assign commit_pop = {4{commit}} & set_member;
  assign discard = head_valid & ~in_sum & (~enabled | ~head_sof | over_limit);
  assign release_marker = head_valid & head_sof & over_limit & joiner;
  assign pop = commit_pop | discard;

  assign holding = joiner & head_valid & head_sof;

  // STALE TAPS
  // A lane left out of a committed set, or taken out of the sum by its
  // enable, has frozen taps. It reads zero taps in the slot of the next set
  // that contains it, at a join or at alignment. A fault or failed check at
  // the decision edge wins over a disable there, so that lane is not stale.
  // An aligning set made only of stale lanes has no lane to give the phase,
  // so its lanes read the initialization taps instead.
  logic [3:0] zero_set;
  logic       stale_clk;
  logic       blink_drop;
  logic       fault_drop;
  logic       init_set;

  assign zero_set = join_set | (set_member & stale);
  assign blink_drop = slot_end & decide_blink;
  assign fault_drop = align_fault | check_fail | blink_drop;
  assign init_set = ~aligned & ~(|(decide_mask & ~stale));

  clock_gate u_stale_gate (
    .clk        (clk),
    .enable     (slot_end),
    .test_enable(test_enable),
    .gated_clk  (stale_clk)
  );

  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else if (commit) begin
      stale <= ~set_member;
    end else if (!fault_drop) begin
      stale <= stale | (in_sum & ~enabled);
    end
  end

  // STAGING AND ISSUE
  logic             staged_valid;
  logic [3:0][19:0] staged_sample;
  logic [2:0]       staged_tag;
  logic             staged_sof;
  logic [3:0]       staged_join;
  logic             staged_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid     <= 1'b0;
      set_sample    <= '0;
      set_tag       <= '0;
      set_sof       <= 1'b0;
      staged_valid  <= 1'b0;
      staged_sample <= '0;
      staged_tag    <= '0;
      staged_sof    <= 1'b0;
      staged_join   <= '0;
      staged_init   <= 1'b0;
      set_join      <= '0;
      set_init_taps <= 1'b0;
      last_sequence <= '0;
    end else if (slot_end) begin
      set_valid  <= staged_valid;
      set_sof    <= staged_valid & staged_sof;
      set_join   <= {4{staged_valid}} & staged_join;
      set_init_taps <= staged_valid & staged_init;
      if (staged_valid) begin
        set_sample <= staged_sample;
        set_tag    <= staged_tag;
      end
      staged_valid <= commit;
      if (commit) begin
        for (int b = 0; b < 4; b++) begin
          staged_sample[b] <= set_member[b] ? head_entry[b][19:0] : 20'd0;
        end
        staged_tag    <= all_sof ? commit_vote : current_profile;
        staged_sof    <= all_sof;
        staged_join   <= zero_set;
        staged_init   <= init_set;
        last_sequence <= head_sequence;
      end
    end
  end

  // ALIGNMENT
  // Only a fault of a sum member drops alignment, and so does a sum left
  // empty at the decision edge.
  logic sum_empty;

  assign sum_empty = slot_end & aligned & ~(|sum_member);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (align_fault) begin
      aligned <= 1'b0;
    end else if (commit) begin
      aligned <= 1'b1;
    end else if (check_fail || sum_empty || blink_drop) begin
      aligned <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sum <= '0;
    end else if (align_fault) begin
      in_sum <= '0;
    end else if (commit) begin
      in_sum <= set_member;
    end else if (check_fail || blink_drop) begin
      in_sum <= '0;
    end else if (slot_end) begin
      in_sum <= sum_member;
    end
  end

  // EVENT COUNTERS
  // Check results are registered first and counted one cycle later, so the
  // counter adders stay off the paths through the heads and occupancies.
  // The in_reset history starts at ones because every reader is in reset when
  // the core reset ends, and that is not a branch reset. A give-up is counted
  // from its own register, once for a joiner that also releases its marker.
  logic        mismatch_seen;
  logic        seqgap_seen;
  logic [3:0]  timeout_seen;
  logic        set_issued;
  logic [2:0]  timeout_number;
  logic [16:0] timeout_sum;
  logic [3:0]  reset_last;

  logic [3:0]  timeout_branch;

  assign timeout_branch = timeout_seen | given_up;
  assign timeout_number = 3'(timeout_branch[0]) + 3'(timeout_branch[1]) + 3'(timeout_branch[2]) + 3'(timeout_branch[3]);
  assign timeout_sum = {1'b0, timeout_count} + {14'd0, timeout_number};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_seen  <= 1'b0;
      seqgap_seen    <= 1'b0;
      timeout_seen   <= '0;
      set_issued     <= 1'b0;
      reset_last     <= 4'b1111;
    end else begin
      mismatch_seen <= check_fail & ~markers_ok;
      seqgap_seen   <= check_fail & ~sequence_all_ok;
      timeout_seen  <= release_marker & ~commit_pop;
      set_issued    <= slot_end & staged_valid;
      reset_last    <= in_reset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (|timeout_branch) begin
      timeout_count <= timeout_sum[16] ? 16'hFFFF : timeout_sum[15:0];
    end
  end

  event_counter u_mismatch_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .event_seen (mismatch_seen),
    .count      (mismatch_count)
  );

  event_counter u_seqgap_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .event_seen (seqgap_seen),
    .count      (seqgap_count)
  );

  for (genvar b = 0; b < 4; b++) begin : g_branch_counters
    event_counter u_overflow_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .event_seen (overflow_event[b]),
      .count      (overflow_count[b])
    );

    event_counter u_reset_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .event_seen (in_reset[b] && !reset_last[b]),
      .count      (reset_count[b])
    );
  end

  event_counter #(
    .WIDTH   (32),
    .SATURATE(1'b0)
  ) u_set_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .event_seen (set_issued),
    .count      (set_count)
  );

  // ASSERTIONS
  pop_needs_head: assert property (
    @(posedge clk)
    (pop & ~head_valid) == 4'b0000
  );

  commit_at_slot_end: assert property (
    @(posedge clk)
    commit |-> slot_end && banks_ready && (set_member != 4'b0000)
  );

  committed_heads_ready: assert property (
    @(posedge clk)
    commit |-> (set_member & ~head_valid) == 4'b0000 && (set_member & in_reset) == 4'b0000
  );

  committed_markers_together: assert property (
    @(posedge clk)
    commit |-> (set_member & head_sof) == 4'b0000 || (set_member & ~head_sof) == 4'b0000
  );

  committed_sequence: assert property (
    @(posedge clk)
    commit && aligned |-> (sum_member & ~sequence_ok) == 4'b0000
  );

  first_set_on_markers: assert property (
    @(posedge clk)
    commit && !aligned |-> (enabled & ~(head_valid & head_sof)) == 4'b0000 && set_member == enabled
  );

  join_on_markers: assert property (
    @(posedge clk)
    commit && (join_set != 4'b0000) |-> all_sof && (join_set & ~(head_valid & head_sof)) == 4'b0000
  );

  disabled_not_committed: assert property (
    @(posedge clk)
    commit |-> (set_member & ~enabled) == 4'b0000
  );

  disabled_leaves_sum: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_end |=> (in_sum & ~$past(enabled)) == 4'b0000
  );

  sum_only_while_aligned: assert property (
    @(posedge clk)
    aligned ? in_sum != 4'b0000 : in_sum == 4'b0000
  );

  disable_needs_commit: assert property (
    @(posedge clk)
    branch_disable != 4'b0000 |-> commit && aligned && (branch_disable & ~joiner) == 4'b0000
  );

  no_wait_for_near: assert property (
    @(posedge clk)
    heads_ready && aligned && set_ok && !commit |-> (joiner & ~in_reset & marker_far & ~marker_ready) != 4'b0000
  );

  near_passed_over: assert property (
    @(posedge clk)
    (branch_disable & (in_reset | ~marker_far)) == 4'b0000
  );

  count_held_in_reset: assert property (
    @(posedge clk) disable iff (!rst_n)
    in_reset != 4'b0000 |=> ($past(in_reset) & ~count_full) == 4'b0000
  );

  given_up_after_decision: assert property (
    @(posedge clk)
    given_up != 4'b0000 |-> slot_cycle == 3'd0
  );

  decide_terms_exact: assert property (
    @(posedge clk)
    slot_end |-> decide_mask == (aligned ? sum_member : enabled) && decide_open == ({4{aligned}} & joiner)
  );

  sum_popped_by_commit: assert property (
    @(posedge clk)
    (pop & in_sum) != 4'b0000 |-> commit && (pop & in_sum & ~set_member) == 4'b0000
  );

  stale_outside_sum: assert property (
    @(posedge clk)
    (stale & in_sum) == 4'b0000
  );

  stale_zeroed_at_entry: assert property (
    @(posedge clk) disable iff (!rst_n)
    commit && (set_member & stale) != 4'b0000 |=> (staged_join & $past(set_member & stale)) == $past(set_member & stale)
  );

  joined_in_sum: assert property (
    @(posedge clk) disable iff (!rst_n)
    commit |=> staged_valid && (staged_join & ~in_sum) == 4'b0000
  );

  for (genvar b = 0; b < 4; b++) begin : g_sample_checks
    other_sample_zero: assert property (
      @(posedge clk) disable iff (!rst_n)
      commit && !set_member[b] |=> staged_sample[b] == 20'd0
    );
  end

  // With every copy at 1 and the sum empty or full, the sum stays empty or
  // full and no lane becomes stale, so BRANCH_EN held at 0xF leaves every
  // lane fresh.
  full_sum_kept: assert property (
    @(posedge clk) disable iff (!rst_n)
    enabled == 4'b1111 && (in_sum == 4'b0000 || in_sum == 4'b1111) |=> in_sum == 4'b0000 || in_sum == 4'b1111
  );

  full_sum_fresh: assert property (
    @(posedge clk) disable iff (!rst_n)
    enabled == 4'b1111 && (in_sum == 4'b0000 || in_sum == 4'b1111) |=> (stale & ~$past(stale)) == 4'b0000
  );

  fault_wins_over_disable: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_end && fault_drop |=> stale == $past(stale)
  );

  blink_term_exact: assert property (
    @(posedge clk)
    slot_end |-> decide_blink == |(blink_fault & sum_member)
  );

  blink_drops_alignment: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_end && (blink_fault & sum_member) != 4'b0000 |=> !$past(commit) && !aligned && in_sum == 4'b0000
  );

  init_only_when_all_stale: assert property (
    @(posedge clk) disable iff (!rst_n)
    commit |=> staged_init == ($past(!aligned) && ($past(set_member & ~stale) == 4'b0000))
  );

  issue_held_for_slot: assert property (
    @(posedge clk)
    $changed({set_valid, set_sample, set_tag, set_sof, set_join}) |-> slot_cycle == 3'd0
  );

endmodule
