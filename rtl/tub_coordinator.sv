// Transaction coordinator
//
// The slices' vote levels are registered here, and each tag is decided once:
// commit when all eight slices vote ready and nobody asks for an abort in that
// cycle, abort on any abort request. The decision register drives one transport
// register that all eight slices read, so they apply the outcome in the same
// cycle. The completion of a tag waits until the slices have applied the outcome
// and cleared their votes, and until the last line of the transaction has been
// accepted, and is then offered to the fabric.
module tub_coordinator
  import tub_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // votes from the slices
  input  logic [SLICES-1:0][TAGS-1:0]    vote_ready,
  input  logic [SLICES-1:0][TAGS-1:0]    vote_abort_snoop,
  input  logic [SLICES-1:0][TAGS-1:0]    vote_abort_conflict,

  // line notices from the distributor
  input  logic                           taken_valid,
  input  logic [TAG_BITS-1:0]            taken_tag,
  input  logic                           notice_valid,
  input  logic [TAG_BITS-1:0]            notice_tag,
  input  logic                           notice_last,
  input  logic                           notice_capacity,

  // outcome to the slices
  output logic [TAGS-1:0]                outcome_commit,
  output logic [TAGS-1:0]                outcome_abort,

  // completions taken, for the event counters
  output logic                           commit_event,
  output logic                           abort_event,

  // completions
  output logic                           fab_cpl_valid,
  input  logic                           fab_cpl_ready,
  output logic [TAG_BITS-1:0]            fab_cpl_tag,
  output logic [1:0]                     fab_cpl_status,

  // open transactions
  output logic [TAGS-1:0]                open_tags
);

  // A completion reaches the port six cycles after the decision at the
  // earliest: transport and slice input registers, the table update, the
  // slice's vote register and this block's input register must all have seen
  // the outcome, so that no ready vote of the old use counts for the next.
  localparam int SETTLE_STAGES = 4;

  // input registers
  logic [SLICES-1:0][TAGS-1:0] ready_seen;
  logic [SLICES-1:0][TAGS-1:0] snoop_seen;
  logic [SLICES-1:0][TAGS-1:0] conflict_seen;
  logic                        taken_seen;
  logic [TAG_BITS-1:0]         taken_seen_tag;
  logic                        notice_seen;
  logic [TAG_BITS-1:0]         notice_seen_tag;
  logic                        notice_seen_last;
  logic                        notice_seen_capacity;

  // A slice's votes are loaded only when they change, and each slice's 48
  // vote flops have a clock gate that opens on that change.
  logic [SLICES-1:0] vote_change;
  logic [SLICES-1:0] vote_clk;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      vote_change[s] = vote_ready[s] != ready_seen[s]
                       || vote_abort_snoop[s] != snoop_seen[s]
                       || vote_abort_conflict[s] != conflict_seen[s];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_vote
    tub_clock_gate u_vote_gate (
      .clk         (clk),
      .enable      (vote_change[s] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (vote_clk[s])
    );

    always_ff @(posedge vote_clk[s]) begin
      if (!rst_n) begin
        ready_seen[s] <= '0;
        snoop_seen[s] <= '0;
        conflict_seen[s] <= '0;
      end else if (vote_change[s]) begin
        ready_seen[s] <= vote_ready[s];
        snoop_seen[s] <= vote_abort_snoop[s];
        conflict_seen[s] <= vote_abort_conflict[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
      taken_seen_tag <= '0;
      notice_seen <= 1'b0;
      notice_seen_tag <= '0;
      notice_seen_last <= 1'b0;
      notice_seen_capacity <= 1'b0;
    end else begin
      taken_seen <= taken_valid;
      taken_seen_tag <= taken_tag;
      notice_seen <= notice_valid;
      notice_seen_tag <= notice_tag;
      notice_seen_last <= notice_last;
      notice_seen_capacity <= notice_capacity;
    end
  end

  // notice decode
  logic [TAGS-1:0] notice_select;
  logic [TAGS-1:0] first_request;
  logic [TAGS-1:0] last_request;
  logic [TAGS-1:0] capacity_request;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      notice_select[t] = notice_seen && notice_seen_tag == TAG_BITS'(t);
      first_request[t] = taken_seen && taken_seen_tag == TAG_BITS'(t);
    end
  end

  assign last_request = notice_select & {TAGS{notice_seen_last}};
  assign capacity_request = notice_select & {TAGS{notice_seen_capacity}};

  // per-tag state
  logic [TAGS-1:0]       decided;
  logic [TAGS-1:0][1:0]  status;
  logic [TAGS-1:0]       last_accepted;
  logic [TAGS-1:0]       settled;
  logic [SETTLE_STAGES-1:0][TAGS-1:0] settle_delay;

  // vote reduction
  logic [TAGS-1:0] all_ready;
  logic [TAGS-1:0] any_snoop;
  logic [TAGS-1:0] any_conflict;
  logic [TAGS-1:0] any_abort;
  logic [TAGS-1:0] commit_now;
  logic [TAGS-1:0] abort_now;

  always_comb begin
    all_ready = '1;
    any_snoop = '0;
    any_conflict = '0;
    for (int s = 0; s < SLICES; s++) begin
      all_ready = all_ready & ready_seen[s];
      any_snoop = any_snoop | snoop_seen[s];
      any_conflict = any_conflict | conflict_seen[s];
    end
  end

  assign any_abort = any_snoop | any_conflict | capacity_request;
  assign commit_now = ~decided & all_ready & ~any_abort;
  assign abort_now = ~decided & any_abort;

  // decision register
  logic [TAGS-1:0] decided_commit;
  logic [TAGS-1:0] decided_abort;

  // Clock of the decision, completion and tag-state registers. It opens on a
  // superset of their load conditions, all from registers: a commit needs a
  // ready vote of slice 0, an abort a snoop or conflict vote or a line notice,
  // a first or last line a notice, a completion a decided tag or an offer, and
  // the decision and event registers load zeros once their sources are zero.
  logic state_clk;
  logic offer_valid;
  logic state_enable;

  assign state_enable = (|ready_seen[0]) | (|any_snoop) | (|any_conflict) | taken_seen | notice_seen
                        | (|decided) | (|decided_commit) | (|decided_abort) | (|settle_delay[SETTLE_STAGES-1])
                        | offer_valid | commit_event | abort_event | ~rst_n;

  tub_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      decided_commit <= '0;
      decided_abort <= '0;
    end else begin
      decided_commit <= commit_now;
      decided_abort <= abort_now;
    end
  end

  // transport register to all eight slices, open while a decision or an
  // outcome is set
  logic outcome_clk;

  tub_clock_gate u_outcome_gate (
    .clk         (clk),
    .enable      ((|decided_commit) | (|decided_abort) | (|outcome_commit) | (|outcome_abort) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    if (!rst_n) begin
      outcome_commit <= '0;
      outcome_abort <= '0;
    end else begin
      outcome_commit <= decided_commit;
      outcome_abort <= decided_abort;
    end
  end

  // completion hold
  logic settle_active;

  assign settle_active = (|decided_commit) | (|decided_abort) | (|settle_delay);

  logic settle_clk;

  tub_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle_active | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (!rst_n) begin
      settle_delay <= '0;
    end else if (settle_active) begin
      settle_delay[0] <= decided_commit | decided_abort;
      for (int k = 1; k < SETTLE_STAGES; k++) begin
        settle_delay[k] <= settle_delay[k-1];
      end
    end
  end

  // completion choice
  logic                  offer_load;
  logic [TAGS-1:0]       offered;
  logic [TAGS-1:0]       accepted;
  logic [TAGS-1:0]       eligible;
  logic [TAGS-1:0]       eligible_above;
  logic                  choice_found;
  logic [TAG_BITS-1:0]   choice;
  logic [TAG_BITS-1:0]   choice_last;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      offered[t] = offer_valid && fab_cpl_tag == TAG_BITS'(t);
    end
  end

  assign accepted = offered & {TAGS{fab_cpl_ready}};
  assign eligible = decided & settled & last_accepted & ~offered;
  assign offer_load = ~offer_valid | fab_cpl_ready;

  // Round robin from the tag after the last one offered
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      eligible_above[t] = eligible[t] && TAG_BITS'(t) > choice_last;
    end
    choice_found = |eligible;
    choice = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (eligible[t]) begin
        choice = TAG_BITS'(t);
      end
    end
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (eligible_above[t]) begin
        choice = TAG_BITS'(t);
      end
    end
  end

  // completion register
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      fab_cpl_tag <= '0;
      fab_cpl_status <= '0;
      choice_last <= '0;
    end else if (offer_load) begin
      offer_valid <= choice_found;
      if (choice_found) begin
        fab_cpl_tag <= choice;
        fab_cpl_status <= status[choice];
        choice_last <= choice;
      end
    end
  end

  // The reset input falls without waiting for a clock edge, so the offer is
  // withdrawn with the port reset.
  assign fab_cpl_valid = offer_valid & rst_n;

  // completions taken
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      commit_event <= 1'b0;
      abort_event <= 1'b0;
    end else begin
      commit_event <= offer_valid & fab_cpl_ready & (fab_cpl_status == STATUS_COMMITTED);
      abort_event <= offer_valid & fab_cpl_ready & (fab_cpl_status != STATUS_COMMITTED);
    end
  end

  // tag state
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      decided <= '0;
      status <= '0;
      last_accepted <= '0;
      settled <= '0;
      open_tags <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (commit_now[t]) begin
          decided[t] <= 1'b1;
          status[t] <= STATUS_COMMITTED;
        end else if (abort_now[t]) begin
          decided[t] <= 1'b1;
          if (any_snoop[t]) begin
            status[t] <= STATUS_SNOOP_ABORT;
          end else if (any_conflict[t]) begin
            status[t] <= STATUS_CONFLICT_ABORT;
          end else begin
            status[t] <= STATUS_CAPACITY_ABORT;
          end
        end else if (accepted[t]) begin
          decided[t] <= 1'b0;
        end

        if (accepted[t]) begin
          last_accepted[t] <= 1'b0;
          settled[t] <= 1'b0;
          open_tags[t] <= 1'b0;
        end else begin
          if (last_request[t]) begin
            last_accepted[t] <= 1'b1;
          end
          if (settle_delay[SETTLE_STAGES-1][t]) begin
            settled[t] <= 1'b1;
          end
          if (first_request[t]) begin
            open_tags[t] <= 1'b1;
          end
        end
      end
    end
  end

  // The fabric reuses a tag only after its completion has been accepted.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((notice_select & offered) == '0)
        else $error("line notice for a tag whose completion is being offered");
    end
  end

endmodule
