// Commit sequencer of one slice. It keeps the closed, aborted and voted bits of
// every tag, drives the vote and abort-request levels, and registers the outcome
// that the table applies. Committed entries are picked in turn, one per cycle, for their
// DirtyEvict, and the host's GO_WritePull answers wait in a queue for the line
// read, while a GO_WritePull_Drop frees its entry at once unless a snoop still
// needs the line. Freed entries and returned lines are counted back as credits.
module tub_commit_sequencer
  import tub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   outcome_clk,
  input  logic                                   rst_n,
  input  logic [2:0]                             slice_id,

  // outcome from the coordinator
  input  logic [TAGS-1:0]                        outcome_commit_in,
  input  logic [TAGS-1:0]                        outcome_abort_in,
  output logic [TAGS-1:0]                        outcome_commit,
  output logic [TAGS-1:0]                        outcome_abort,

  // line decision and closing
  input  logic                                   close_valid,
  input  logic [TAG_BITS-1:0]                    close_tag,
  input  logic                                   line_pending,
  input  logic                                   line_conflict,
  input  logic                                   line_credit,
  input  logic [TAG_BITS-1:0]                    line_tag,
  input  logic [TAGS-1:0]                        pending_by_tag,
  input  logic [TAGS-1:0]                        snoop_abort_request,
  output logic [TAGS-1:0]                        tag_dropping,
  output logic [TAGS-1:0]                        tag_voted,

  // votes
  output logic [TAGS-1:0]                        vote_ready,
  output logic [TAGS-1:0]                        vote_abort_snoop,
  output logic [TAGS-1:0]                        vote_abort_conflict,

  // credits
  input  logic [TABLE_ENTRIES-1:0]               entry_freed,
  input  logic                                   holds_closing_entry,
  output logic [CREDIT_BITS-1:0]                 credit_count,
  output logic                                   credit_pending,

  // write-back
  input  logic [TABLE_ENTRIES-1:0]               entry_committed,
  input  logic [TABLE_ENTRIES-1:0]               entry_evicting,
  input  logic [TABLE_ENTRIES-1:0]               entry_snooped,
  input  logic [TABLE_ENTRIES-1:0]               snoop_busy,
  input  logic                                   withdraw,
  input  logic [ENTRY_BITS-1:0]                  withdraw_entry,
  output logic [TABLE_ENTRIES-1:0]               evict_waiting,
  input  logic                                   key_port_claim,
  output logic                                   key_port_yield,
  output logic [ENTRY_BITS-1:0]                  key_read_index,
  input  logic [KEY_BITS-1:0]                    key_read_data,
  output logic [TABLE_ENTRIES-1:0]               evict_pick,
  output logic [TABLE_ENTRIES-1:0]               writeback_free,
  output logic [TABLE_ENTRIES-1:0]               release_mark,

  // host responses, registered
  input  logic [1:0]                             response_valid,
  input  logic [1:0][2:0]                        response_opcode,
  input  logic [1:0][QID_BITS-1:0]               response_cqid,
  input  logic [1:0][QID_BITS-1:0]               response_uqid,

  // line read for write-back
  input  logic                                   snoop_read_waiting,
  input  logic [TABLE_ENTRIES-1:0]               snoop_read_entries,
  output logic                                   read_request,
  output logic [ENTRY_BITS-1:0]                  read_entry,
  output logic [QID_BITS-1:0]                    read_qid,
  output logic                                   read_bogus,
  input  logic                                   read_accept,

  // eviction lane
  input  logic                                   grant_evict,
  output logic                                   request_evict,
  output logic                                   evict_valid,
  output logic                                   evict_withdrawn,
  output logic [LINE_ADDR_BITS-1:0]              evict_addr,
  output logic [QID_BITS-1:0]                    evict_cqid
);

  // DirtyEvicts outstanding per slice, enough for half a line per cycle through the
  // host's write-pull round trip; the write-pull queue holds one answer for each
  localparam int EVICT_LIMIT = 16;
  localparam int PULL_POINTER_BITS = $clog2(EVICT_LIMIT);
  localparam int PULL_COUNT_BITS = PULL_POINTER_BITS + 1;
  localparam int STAGING_DEPTH = 8;
  localparam int STAGING_POINTER_BITS = $clog2(STAGING_DEPTH);
  localparam int STAGING_COUNT_BITS = STAGING_POINTER_BITS + 1;
  localparam int PULL_BITS = ENTRY_BITS + QID_BITS + 2;

  // outcome register
  always_ff @(posedge outcome_clk) begin
    if (!rst_n) begin
      outcome_commit <= '0;
      outcome_abort <= '0;
    end else if ((|outcome_commit_in) || (|outcome_abort_in) || (|outcome_commit) || (|outcome_abort)) begin
      outcome_commit <= outcome_commit_in;
      outcome_abort <= outcome_abort_in;
    end
  end

  // per-tag state
  logic [TAGS-1:0] closed_q;
  logic [TAGS-1:0] aborted_q;
  logic [TAGS-1:0] voted_q;
  logic [TAGS-1:0] closed_next;
  logic [TAGS-1:0] aborted_next;
  logic [TAGS-1:0] close_now;
  logic [TAGS-1:0] line_now;
  logic [TAGS-1:0] conflict_now;
  logic [TAGS-1:0] outcome_any;
  logic [TAGS-1:0] abort_snoop_next;
  logic [TAGS-1:0] abort_conflict_next;
  logic [TAGS-1:0] ready_next;
  logic [TAGS-1:0] voted_next;

  for (genvar t = 0; t < TAGS; t++) begin : tag_event
    assign close_now[t] = close_valid && (close_tag == TAG_BITS'(t));
    assign line_now[t] = line_pending && (line_tag == TAG_BITS'(t));
    assign conflict_now[t] = line_conflict && (line_tag == TAG_BITS'(t));
  end

  assign outcome_any = outcome_commit | outcome_abort;
  assign tag_dropping = aborted_q | outcome_abort;
  assign tag_voted = voted_q | vote_ready;

  // a closing in the same cycle as the abort counts as seen, so no lines follow
  assign aborted_next = (aborted_q & ~close_now) | (outcome_abort & ~closed_q & ~close_now);
  assign closed_next = (closed_q | (close_now & ~aborted_q)) & ~outcome_any;
  assign voted_next = (voted_q | vote_ready) & ~outcome_any;
  assign abort_snoop_next = (vote_abort_snoop | snoop_abort_request) & ~outcome_any;
  assign abort_conflict_next = (vote_abort_conflict | conflict_now) & ~outcome_any;
  // a line of the tag in the decision stage may become Pending, so it holds the vote back
  assign ready_next = closed_next & ~pending_by_tag & ~line_now & ~abort_snoop_next & ~abort_conflict_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_q <= '0;
      aborted_q <= '0;
      voted_q <= '0;
      vote_ready <= '0;
      vote_abort_snoop <= '0;
      vote_abort_conflict <= '0;
    end else begin
      if (closed_next != closed_q) begin
        closed_q <= closed_next;
      end
      if (aborted_next != aborted_q) begin
        aborted_q <= aborted_next;
      end
      if (voted_next != voted_q) begin
        voted_q <= voted_next;
      end
      if (ready_next != vote_ready) begin
        vote_ready <= ready_next;
      end
      if (abort_snoop_next != vote_abort_snoop) begin
        vote_abort_snoop <= abort_snoop_next;
      end
      if (abort_conflict_next != vote_abort_conflict) begin
        vote_abort_conflict <= abort_conflict_next;
      end
    end
  end

  // credits: entries freed in the last cycle and returned lines, added up in three stages
  logic                     line_credit_q;
  logic                     line_credit_sum_q;
  logic [3:0]               group_sum [8];
  logic [3:0]               group_sum_q [8];
  logic [5:0]               half_sum_q [2];
  logic [CREDIT_BITS-1:0]   credit_total;
  logic                     groups_any;
  logic                     halves_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit_q <= 1'b0;
    end else if (line_credit || line_credit_q) begin
      line_credit_q <= line_credit;
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_sum[g] = '0;
      for (int b = 0; b < 8; b++) begin
        if (g * 8 + b < TABLE_ENTRIES) begin
          group_sum[g] = group_sum[g] + {3'd0, entry_freed[(g * 8 + b) % TABLE_ENTRIES]};
        end
      end
    end
  end

  assign groups_any = line_credit_sum_q || (group_sum_q[0] != '0) || (group_sum_q[1] != '0) || (group_sum_q[2] != '0)
                      || (group_sum_q[3] != '0) || (group_sum_q[4] != '0) || (group_sum_q[5] != '0)
                      || (group_sum_q[6] != '0) || (group_sum_q[7] != '0);
  assign halves_any = (half_sum_q[0] != '0) || (half_sum_q[1] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        group_sum_q[g] <= '0;
      end
      line_credit_sum_q <= 1'b0;
    end else if ((|entry_freed) || line_credit_q || groups_any) begin
      for (int g = 0; g < 8; g++) begin
        group_sum_q[g] <= group_sum[g];
      end
      line_credit_sum_q <= line_credit_q;
    end
  end

  // the returned line rides in the first half sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_sum_q[0] <= '0;
      half_sum_q[1] <= '0;
    end else if (groups_any || halves_any) begin
      half_sum_q[0] <= ({2'd0, group_sum_q[0]} + {2'd0, group_sum_q[1]})
                       + ({2'd0, group_sum_q[2]} + {2'd0, group_sum_q[3]})
                       + {5'd0, line_credit_sum_q};
      half_sum_q[1] <= ({2'd0, group_sum_q[4]} + {2'd0, group_sum_q[5]})
                       + ({2'd0, group_sum_q[6]} + {2'd0, group_sum_q[7]});
    end
  end

  assign credit_total = {1'b0, half_sum_q[0]} + {1'b0, half_sum_q[1]};

  // Line writes take the line store's port ahead of reads, and repeated lines take
  // no entry, so a stream of them could hold a read back for as long as it lasts.
  // After PORT_WAIT cycles of line writes in a row with a read waiting, the slice
  // keeps its credits back and reports them pending, so the distributor stops
  // sending it lines without a capacity abort. Two free port cycles let a snoop
  // read and a write-back read through before the credits go back.
  localparam int PORT_WAIT = 32;
  localparam int PORT_WAIT_BITS = $clog2(PORT_WAIT);

  logic                      read_waiting;
  logic [PORT_WAIT_BITS-1:0] port_wait_q;
  logic                      port_starved_q;
  logic                      port_free_q;
  logic [CREDIT_BITS-1:0]    credit_held_q;
  logic [CREDIT_BITS-1:0]    credit_next;
  logic [CREDIT_BITS-1:0]    credit_held_next;
  logic                      credit_pending_next;

  assign read_waiting = snoop_read_waiting || read_request;

  always_ff @(posedge clk) begin
    if (!rst_n || !read_waiting) begin
      port_wait_q <= '0;
      port_starved_q <= 1'b0;
      port_free_q <= 1'b0;
    end else if (!port_starved_q) begin
      if (!line_pending) begin
        port_wait_q <= '0;
      end else if (port_wait_q == PORT_WAIT_BITS'(PORT_WAIT - 1)) begin
        port_wait_q <= '0;
        port_starved_q <= 1'b1;
      end else begin
        port_wait_q <= port_wait_q + 1'b1;
      end
    end else if (!line_pending) begin
      port_free_q <= !port_free_q;
      if (port_free_q) begin
        port_starved_q <= 1'b0;
      end
    end
  end

  assign credit_next = port_starved_q ? '0 : credit_total + credit_held_q;
  assign credit_held_next = port_starved_q ? credit_held_q + credit_total : '0;
  assign credit_pending_next = holds_closing_entry || port_starved_q || (credit_held_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_held_q <= '0;
      credit_pending <= 1'b0;
    end else begin
      if (credit_next != credit_count) begin
        credit_count <= credit_next;
      end
      if (credit_held_next != credit_held_q) begin
        credit_held_q <= credit_held_next;
      end
      if (credit_pending_next != credit_pending) begin
        credit_pending <= credit_pending_next;
      end
    end
  end

  // host responses for this slice
  logic [1:0]                  response_here;
  logic [1:0][ENTRY_BITS-1:0]  response_entry;
  logic [1:0]                  pull_answer;
  logic [1:0]                  drop_now;
  logic [1:0]                  pull_push;
  logic [1:0][PULL_BITS-1:0]   pull_data;
  logic [TABLE_ENTRIES-1:0]    snooped_now;

  // a snoop in its decision cycle marks every Evicting entry that it hits
  assign snooped_now = entry_snooped | snoop_busy;

  // A drop frees its entry at once unless a snoop on that entry is in its decision cycle
  // or waits for its line read. Such a drop goes through the write-pull queue behind the
  // snoop's read, so that it never frees the entry before the read of a snoop that
  // forwarded the line.
  for (genvar s = 0; s < 2; s++) begin : response_slot
    logic pull;
    logic drop;

    assign response_entry[s] = response_cqid[s][ENTRY_BITS-1:0];
    assign response_here[s] = response_valid[s] && (response_cqid[s][QID_BITS-1:ENTRY_BITS] == {3'b000, slice_id})
                              && (int'(response_entry[s]) < TABLE_ENTRIES);
    assign pull = (response_opcode[s] == GO_WRITE_PULL);
    assign drop = (response_opcode[s] == GO_WRITE_PULL_DROP);
    assign pull_answer[s] = response_here[s] && (pull || drop);
    assign drop_now[s] = response_here[s] && drop && !snoop_busy[response_entry[s]]
                         && !snoop_read_entries[response_entry[s]];
    assign pull_push[s] = pull_answer[s] && !drop_now[s];
    assign pull_data[s] = {pull, snooped_now[response_entry[s]], response_uqid[s], response_entry[s]};

    always_ff @(posedge clk) begin
      if (rst_n) begin
        pull_without_eviction: assert (!(pull_answer[s] && !entry_evicting[response_entry[s]]));
      end
    end
  end

  // write-pull queue: {send, bogus, uqid, entry}, two pushes a cycle
  logic [PULL_BITS-1:0]  pull_slot [EVICT_LIMIT];
  logic [PULL_POINTER_BITS-1:0] pull_write_q;
  logic [PULL_POINTER_BITS-1:0] pull_read_q;
  logic [PULL_COUNT_BITS-1:0]   pull_count_q;
  logic [PULL_BITS-1:0]  pull_head;
  logic                  pull_head_valid;
  logic                  pull_head_send;
  logic                  pull_pop;
  logic                  pull_discard;

  always_ff @(posedge clk) begin
    if (pull_push[0]) begin
      pull_slot[pull_write_q] <= pull_data[0];
    end
    if (pull_push[1]) begin
      pull_slot[pull_write_q + PULL_POINTER_BITS'(pull_push[0])] <= pull_data[1];
    end
  end

  assign pull_head = pull_slot[pull_read_q];
  assign pull_head_valid = (pull_count_q != '0);
  assign pull_head_send = pull_head[PULL_BITS-1];
  assign pull_discard = pull_head_valid && !pull_head_send && !snoop_read_waiting;
  assign pull_pop = read_accept || pull_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_write_q <= '0;
      pull_read_q <= '0;
      pull_count_q <= '0;
    end else if ((|pull_push) || pull_pop) begin
      pull_write_q <= pull_write_q + PULL_POINTER_BITS'(pull_push[0]) + PULL_POINTER_BITS'(pull_push[1]);
      pull_read_q <= pull_read_q + PULL_POINTER_BITS'(pull_pop);
      pull_count_q <= pull_count_q + PULL_COUNT_BITS'(pull_push[0]) + PULL_COUNT_BITS'(pull_push[1])
                      - PULL_COUNT_BITS'(pull_pop);
    end
  end

  assign read_request = pull_head_valid && pull_head_send;
  assign read_entry = pull_head[ENTRY_BITS-1:0];
  assign read_qid = pull_head[ENTRY_BITS +: QID_BITS];
  assign read_bogus = pull_head[PULL_BITS-2];

  // Once the host has answered a DirtyEvict, a later snoop must not forward the line
  // again, so the entry is marked as if snooped.
  always_comb begin
    release_mark = '0;
    for (int s = 0; s < 2; s++) begin
      if (pull_answer[s]) begin
        release_mark[response_entry[s]] = 1'b1;
      end
    end
  end

  // entry freed as the queue lets it go, or by a drop at once
  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : writeback_entry
    assign writeback_free[i] = (pull_pop && (read_entry == ENTRY_BITS'(i)))
                               || (drop_now[0] && (response_entry[0] == ENTRY_BITS'(i)))
                               || (drop_now[1] && (response_entry[1] == ENTRY_BITS'(i)));
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pull_queue_overflow: assert ((pull_count_q + PULL_COUNT_BITS'(pull_push[0]) + PULL_COUNT_BITS'(pull_push[1]))
                                   <= PULL_COUNT_BITS'(EVICT_LIMIT));
    end
  end

  // eviction picker
  logic [PULL_COUNT_BITS-1:0] evict_outstanding_q;
  logic [TABLE_ENTRIES-1:0] evict_candidates;
  logic                     evict_found;
  logic [5:0]               evict_index;
  logic [TABLE_ENTRIES-1:0] evict_onehot;
  logic                     evict_take;
  logic                     pick_valid_q;
  logic [ENTRY_BITS-1:0]    pick_index_q;
  logic [STAGING_COUNT_BITS-1:0] staging_count;
  logic                     evict_change;
  logic [2:0]               evict_done;
  logic [KEY_BITS+ENTRY_BITS-1:0] staging_head;

  assign evict_candidates = entry_committed & ~entry_snooped & ~snoop_busy;

  tub_rotate_pick #(.WIDTH(TABLE_ENTRIES)) u_evict_search (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (evict_candidates),
    .take    (evict_take),
    .found   (evict_found),
    .index   (evict_index),
    .onehot  (evict_onehot)
  );

  // The ownership picker has the key read port first, but yields it for one
  // cycle after it has refused an eviction pick, so neither waits for long.
  logic evict_ready;

  assign evict_ready = evict_found && (evict_outstanding_q != PULL_COUNT_BITS'(EVICT_LIMIT))
                       && ((staging_count + STAGING_COUNT_BITS'(pick_valid_q)) < STAGING_COUNT_BITS'(STAGING_DEPTH));
  assign evict_take = evict_ready && !key_port_claim;

  assign evict_pick = evict_take ? evict_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_index_q <= '0;
      key_port_yield <= 1'b0;
    end else begin
      key_port_yield <= evict_ready && key_port_claim;
      if (evict_take || pick_valid_q) begin
        pick_valid_q <= evict_take;
      end
      if (evict_take) begin
        pick_index_q <= evict_index;
      end
    end
  end

  // Evicting entries leave when the write-pull queue lets them go, on a drop freed at once,
  // or with a withdrawn DirtyEvict, up to four in one cycle.
  assign evict_done = 3'(pull_pop) + 3'(drop_now[0]) + 3'(drop_now[1]) + 3'(grant_evict && evict_withdrawn);
  assign evict_change = evict_take || (evict_done != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_outstanding_q <= '0;
    end else if (evict_change) begin
      evict_outstanding_q <= evict_outstanding_q + PULL_COUNT_BITS'(evict_take) - PULL_COUNT_BITS'(evict_done);
    end
  end

  // Staged DirtyEvicts. A snoop that takes the line before its DirtyEvict has left
  // withdraws it, and the slice then leaves its granted slot empty.
  logic [KEY_BITS-1:0]      staged_key [STAGING_DEPTH];
  logic [ENTRY_BITS-1:0]    staged_entry [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] staged_valid_q;
  logic [STAGING_DEPTH-1:0] staged_withdrawn_q;
  logic [STAGING_POINTER_BITS-1:0] stage_write_q;
  logic [STAGING_POINTER_BITS-1:0] stage_read_q;
  logic                     pick_withdrawn;

  assign pick_withdrawn = withdraw && (withdraw_entry == pick_index_q);

  always_ff @(posedge clk) begin
    if (pick_valid_q) begin
      staged_key[stage_write_q] <= key_read_data;
      staged_entry[stage_write_q] <= pick_index_q;
    end
  end

  for (genvar q = 0; q < STAGING_DEPTH; q++) begin : stage
    logic push_here;
    logic pop_here;

    assign push_here = pick_valid_q && (stage_write_q == STAGING_POINTER_BITS'(q));
    assign pop_here = grant_evict && (stage_read_q == STAGING_POINTER_BITS'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid_q[q] <= 1'b0;
        staged_withdrawn_q[q] <= 1'b0;
      end else if (push_here) begin
        staged_valid_q[q] <= 1'b1;
        staged_withdrawn_q[q] <= pick_withdrawn;
      end else if (pop_here) begin
        staged_valid_q[q] <= 1'b0;
      end else if (staged_valid_q[q] && withdraw && (staged_entry[q] == withdraw_entry)) begin
        staged_withdrawn_q[q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_q <= '0;
      stage_read_q <= '0;
      staging_count <= '0;
    end else begin
      if (pick_valid_q) begin
        stage_write_q <= stage_write_q + 1'b1;
      end
      if (grant_evict) begin
        stage_read_q <= stage_read_q + 1'b1;
      end
      if (pick_valid_q != grant_evict) begin
        staging_count <= pick_valid_q ? staging_count + 1'b1 : staging_count - 1'b1;
      end
    end
  end

  // A DirtyEvict granted in this cycle enters the egress register now, so it counts as sent.
  always_comb begin
    evict_waiting = '0;
    for (int q = 0; q < STAGING_DEPTH; q++) begin
      if (staged_valid_q[q] && !(grant_evict && stage_read_q == STAGING_POINTER_BITS'(q))) begin
        evict_waiting[staged_entry[q]] = 1'b1;
      end
    end
    if (pick_valid_q) begin
      evict_waiting[pick_index_q] = 1'b1;
    end
  end

  assign evict_valid = staged_valid_q[stage_read_q];
  assign evict_withdrawn = staged_withdrawn_q[stage_read_q];
  assign staging_head = {staged_key[stage_read_q], staged_entry[stage_read_q]};
  assign key_read_index = pick_index_q;

  assign evict_addr = {staging_head[KEY_BITS+ENTRY_BITS-1:ENTRY_BITS], slice_id};
  assign evict_cqid = {3'b000, slice_id, staging_head[ENTRY_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_evict <= 1'b0;
    end else if (pick_valid_q || request_evict) begin
      request_evict <= pick_valid_q;
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      commit_with_line_of_tag: assert (!(line_pending && outcome_commit[line_tag]));
      commit_with_closing: assert ((close_now & outcome_commit) == '0);
    end
  end

endmodule
