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
  input  logic             switch_taken,
  output logic             commit,
  output logic             commit_sof,
  output logic [2:0]       commit_vote,
  output logic [2:0]       slot_cycle,
  output logic             slot_copy,
  output logic             banks_ready,
  output logic             init_slot,
  output logic             init_copy,
  output logic             set_valid,
  output logic [3:0][19:0] set_sample,
  output logic [2:0]       set_tag,
  output logic             set_sof,
  output logic             set_switch,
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

  // SET CHECK
  logic [3:0][3:0] last_sequence;
  logic [3:0]      sequence_ok;
  logic            all_sof;
  logic            no_sof;
  logic            markers_ok;
  logic            set_ok;
  logic            heads_ready;
  logic            check_fail;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sequence_ok[b] = head_sequence[b] == last_sequence[b] + 4'd1;
    end
  end

  assign all_sof = &head_sof;
  assign no_sof = ~|head_sof;
  assign markers_ok = all_sof | no_sof;
  assign set_ok = markers_ok & (&sequence_ok);

  // An overflow that reaches the core in cycle 7 blocks the commit as well.
  assign heads_ready = slot_end & banks_ready & (&head_valid) & ~(|in_reset) & ~(|overflow_event);

  assign commit = heads_ready & (aligned ? set_ok : all_sof);
  assign check_fail = heads_ready & aligned & ~set_ok;
  assign commit_sof = all_sof;

  // TAG VOTE
  // A tag held by three heads includes head 0 or is the tag of heads 1 to 3.
  logic tag_match01;
  logic tag_match02;
  logic tag_match03;
  logic tag_match12;
  logic tag_match13;
  logic vote_head0;
  logic vote_head1;

  assign tag_match01 = head_tag[0] == head_tag[1];
  assign tag_match02 = head_tag[0] == head_tag[2];
  assign tag_match03 = head_tag[0] == head_tag[3];
  assign tag_match12 = head_tag[1] == head_tag[2];
  assign tag_match13 = head_tag[1] == head_tag[3];

  assign vote_head0 = (tag_match01 & tag_match02) | (tag_match01 & tag_match03) | (tag_match02 & tag_match03);
  assign vote_head1 = tag_match12 & tag_match13;

  always_comb begin
    if (vote_head0) begin
      commit_vote = head_tag[0];
    end else if (vote_head1) begin
      commit_vote = head_tag[1];
    end else begin
      commit_vote = current_profile;
    end
  end

  // POPS
  // While not aligned, every head that is not a marker is discarded at once,
  // and a held marker goes when its buffer passes the hold limit.
  logic [3:0] over_limit;
  logic [3:0] discard;
  logic [3:0] timeout;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      over_limit[b] = occupancy[b] > HOLD_LIMIT;
    end
  end

  assign discard = {4{~aligned & ~commit}} & head_valid & (~head_sof | over_limit);
  assign timeout = discard & head_sof;
  assign pop = {4{commit}} | discard;

  assign holding = {4{~aligned}} & head_valid & head_sof;

  // STAGING AND ISSUE
  logic             staged_valid;
  logic [3:0][19:0] staged_sample;
  logic [2:0]       staged_tag;
  logic             staged_sof;
  logic             staged_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid     <= 1'b0;
      set_sample    <= '0;
      set_tag       <= '0;
      set_sof       <= 1'b0;
      set_switch    <= 1'b0;
      staged_valid  <= 1'b0;
      staged_sample <= '0;
      staged_tag    <= '0;
      staged_sof    <= 1'b0;
      staged_switch <= 1'b0;
      last_sequence <= '0;
    end else if (slot_end) begin
      set_valid  <= staged_valid;
      set_sof    <= staged_valid & staged_sof;
      set_switch <= staged_valid & staged_switch;
      if (staged_valid) begin
        set_sample <= staged_sample;
        set_tag    <= staged_tag;
      end
      staged_valid <= commit;
      if (commit) begin
        for (int b = 0; b < 4; b++) begin
          staged_sample[b] <= head_entry[b][19:0];
        end
        staged_tag    <= switch_taken ? commit_vote : current_profile;
        staged_sof    <= all_sof;
        staged_switch <= switch_taken;
        last_sequence <= head_sequence;
      end
    end
  end

  // ALIGNMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if ((|in_reset) || (|overflow_event)) begin
      aligned <= 1'b0;
    end else if (commit) begin
      aligned <= 1'b1;
    end else if (check_fail) begin
      aligned <= 1'b0;
    end
  end

  // EVENT COUNTERS
  // Check results are registered first and counted one cycle later, so the
  // counter adders stay off the paths through the heads and occupancies.
  // The in_reset history starts at ones because every reader is in reset when
  // the core reset ends, and that is not a branch reset.
  logic        mismatch_seen;
  logic        seqgap_seen;
  logic [3:0]  timeout_seen;
  logic        set_issued;
  logic [2:0]  timeout_number;
  logic [16:0] timeout_sum;
  logic [3:0]  reset_last;

  assign timeout_number = 3'(timeout_seen[0]) + 3'(timeout_seen[1]) + 3'(timeout_seen[2]) + 3'(timeout_seen[3]);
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
      seqgap_seen   <= check_fail & ~(&sequence_ok);
      timeout_seen  <= timeout;
      set_issued    <= slot_end & staged_valid;
      reset_last    <= in_reset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (|timeout_seen) begin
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
    commit |-> slot_end && banks_ready && (&head_valid) && !(|in_reset)
  );

  committed_markers_together: assert property (
    @(posedge clk)
    commit |-> all_sof || no_sof
  );

  committed_sequence: assert property (
    @(posedge clk)
    commit && aligned |-> &sequence_ok
  );

  first_set_on_markers: assert property (
    @(posedge clk)
    commit && !aligned |-> all_sof
  );

  issue_held_for_slot: assert property (
    @(posedge clk)
    $changed({set_valid, set_sample, set_tag, set_sof, set_switch}) |-> slot_cycle == 3'd0
  );

endmodule
