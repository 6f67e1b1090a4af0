// Snoop responder of one slice. The registered snoop address goes to the table's
// compare, and the registered hit vector is classified in the next cycle, which also
// raises the abort request for an Owned line. Every snoop then waits in a small queue
// until its response can go: at once, after the outcome of a voted tag, or once the
// read of the line that it forwards has started. Snoops that hit one entry keep their
// arrival order: each waits for the older ones on that entry and is decided from the state
// that they leave.
module tub_snoop_responder
  import tub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // snoop from the link
  input  logic                                   host_snp_valid,
  // the link merge sends a slice only the snoops whose address selects it
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LINE_ADDR_BITS-1:0]              host_snp_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [QID_BITS-1:0]                    host_snp_uqid,

  // table lookup
  output logic                                   snoop_lookup,
  output logic [KEY_BITS-1:0]                    snoop_key,
  input  logic [TABLE_ENTRIES-1:0]               snoop_hit,
  input  logic [TABLE_ENTRIES-1:0]               entry_free,
  input  logic [TABLE_ENTRIES-1:0]               entry_owned,
  input  logic [TABLE_ENTRIES-1:0]               entry_committed,
  input  logic [TABLE_ENTRIES-1:0]               entry_evicting,
  input  logic [TABLE_ENTRIES-1:0]               entry_snooped,
  input  logic [TABLE_ENTRIES-1:0]               entry_commit_now,
  input  logic [TABLE_ENTRIES-1:0]               entry_abort_now,
  input  logic [TABLE_ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  input  logic [TABLE_ENTRIES-1:0]               evict_waiting,

  // tag status
  input  logic [TAGS-1:0]                        tag_voted,
  input  logic [TAGS-1:0]                        outcome_commit,
  input  logic [TAGS-1:0]                        outcome_abort,
  output logic [TAGS-1:0]                        abort_request,

  // entry events
  output logic [TABLE_ENTRIES-1:0]               snoop_mark,
  output logic [TABLE_ENTRIES-1:0]               snoop_busy,
  output logic [TABLE_ENTRIES-1:0]               snoop_free,
  output logic                                   withdraw,
  output logic [ENTRY_BITS-1:0]                  withdraw_entry,

  // line read for a forwarded snoop
  output logic                                   read_request,
  output logic                                   read_waiting,
  output logic [TABLE_ENTRIES-1:0]               reading_entries,
  output logic [ENTRY_BITS-1:0]                  read_entry,
  output logic [QID_BITS-1:0]                    read_qid,
  input  logic                                   read_accept,

  // response lane
  input  logic                                   grant_rsp,
  output logic                                   request_rsp,
  output logic                                   rsp_valid,
  output logic [2:0]                             rsp_opcode,
  output logic [QID_BITS-1:0]                    rsp_uqid,

  // Some register here may change in the next edge without a new snoop or a
  // response grant: the slice gates this unit's clock on it.
  output logic                                   busy
);

  localparam int QUEUE_SLOTS = SNOOP_CREDITS;

  typedef enum logic [1:0] {
    SLOT_HOLD = 2'd0,
    SLOT_RESPOND = 2'd1,
    SLOT_READ = 2'd2
  } slot_status_t;

  // snoop address register
  logic                      snoop_valid_q;
  logic [KEY_BITS-1:0]       snoop_key_q;
  logic [QID_BITS-1:0]       snoop_uqid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid_q <= 1'b0;
    end else if (host_snp_valid || snoop_valid_q) begin
      snoop_valid_q <= host_snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (host_snp_valid) begin
      snoop_key_q <= host_snp_addr[LINE_ADDR_BITS-1:3];
      snoop_uqid_q <= host_snp_uqid;
    end
  end

  assign snoop_lookup = snoop_valid_q;
  assign snoop_key = snoop_key_q;

  // hit vector stage
  logic                 hit_valid_q;
  logic [QID_BITS-1:0]  hit_uqid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
    end else if (snoop_lookup || hit_valid_q) begin
      hit_valid_q <= snoop_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_lookup) begin
      hit_uqid_q <= snoop_uqid_q;
    end
  end

  // classification
  logic [TABLE_ENTRIES-1:0] hit;
  logic [TABLE_ENTRIES-1:0] owned_hit;
  logic [TABLE_ENTRIES-1:0] forward_free_hit;
  logic [TABLE_ENTRIES-1:0] forward_keep_hit;
  logic [ENTRY_BITS-1:0]    hit_index;
  logic [TAG_BITS-1:0]      hit_tag;
  logic                     owned_live;
  logic                     owned_aborting;
  logic                     forward_free;
  logic                     forward_keep;
  logic                     hit_voted;
  logic [TABLE_ENTRIES-1:0] held_entries;

  assign hit = hit_valid_q ? (snoop_hit & ~entry_free) : '0;
  assign owned_hit = hit & entry_owned;
  // An Evicting entry whose DirtyEvict has not left yet is taken like a Committed one. A line
  // that commits now under a held snoop goes to that snoop, and this one finds it taken.
  assign forward_free_hit = hit & ((entry_committed & ~entry_snooped)
                                   | (entry_owned & entry_commit_now & ~held_entries)
                                   | (entry_evicting & evict_waiting & ~entry_snooped));
  assign forward_keep_hit = hit & entry_evicting & ~evict_waiting & ~entry_snooped;

  tub_onehot_encode #(.WIDTH(TABLE_ENTRIES)) u_hit_encode (
    .onehot (hit),
    .index  (hit_index)
  );

  for (genvar b = 0; b < TAG_BITS; b++) begin : tag_bit
    logic [TABLE_ENTRIES-1:0] select;

    for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : entry
      assign select[i] = hit[i] && entry_tag[i][b];
    end

    assign hit_tag[b] = |select;
  end

  assign owned_live = |(owned_hit & ~entry_commit_now & ~entry_abort_now);
  assign owned_aborting = |(owned_hit & entry_abort_now);
  assign forward_free = |forward_free_hit;
  assign forward_keep = |forward_keep_hit;
  assign hit_voted = tag_voted[hit_tag];

  for (genvar t = 0; t < TAGS; t++) begin : abort_tag
    assign abort_request[t] = owned_live && (hit_tag == TAG_BITS'(t));
  end

  assign snoop_busy = hit;
  assign withdraw = |(hit & entry_evicting & evict_waiting & ~entry_snooped);
  assign withdraw_entry = hit_index;

  // snoop queue
  logic [QUEUE_SLOTS-1:0] slot_valid_q;
  slot_status_t           slot_status_q [QUEUE_SLOTS];
  logic [2:0]             slot_opcode_q [QUEUE_SLOTS];
  logic [QID_BITS-1:0]    slot_uqid_q [QUEUE_SLOTS];
  logic [ENTRY_BITS-1:0]  slot_entry_q [QUEUE_SLOTS];
  logic [TAG_BITS-1:0]    slot_tag_q [QUEUE_SLOTS];
  logic                   slot_free_after_q [QUEUE_SLOTS];
  logic [QUEUE_SLOTS-1:0] slot_hit_q;
  logic [QUEUE_SLOTS-1:0] slot_after_q [QUEUE_SLOTS];
  logic [TABLE_ENTRIES-1:0] slot_entry_mask [QUEUE_SLOTS];

  logic [QUEUE_SLOTS-1:0] slot_empty;
  logic [QUEUE_SLOTS-1:0] slot_reading;
  logic [QUEUE_SLOTS-1:0] slot_responding;
  logic [QUEUE_SLOTS-1:0] slot_held_commit;
  logic [QUEUE_SLOTS-1:0] slot_held_abort;
  logic [QUEUE_SLOTS-1:0] slot_held;
  logic [QUEUE_SLOTS-1:0] slot_blocked_q;
  logic [QUEUE_SLOTS-1:0] slot_readable;
  logic [QUEUE_SLOTS-1:0] slot_follower;
  logic [QUEUE_SLOTS-1:0] insert_after;
  logic                   insert_found;
  logic                   read_found;
  logic                   respond_found;
  logic                   read_free_after;
  logic [2:0]             respond_opcode;
  logic [QID_BITS-1:0]    respond_uqid;
  logic                   respond_drain;
  logic [QUEUE_SLOTS-1:0] insert_onehot;
  logic [QUEUE_SLOTS-1:0] read_onehot;
  logic [QUEUE_SLOTS-1:0] respond_onehot;
  slot_status_t           insert_status;
  logic [2:0]             insert_opcode;

  // A slot waits while an older snoop on its entry is queued. Of several held snoops on one
  // line only the oldest takes it at a commit, and the others find it gone (RspIHitI).
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : slot_state
    assign slot_held[s] = slot_valid_q[s] && (slot_status_q[s] == SLOT_HOLD);
    assign slot_follower[s] = |(slot_after_q[s] & slot_held);
    assign slot_empty[s] = !slot_valid_q[s];
    assign slot_reading[s] = slot_valid_q[s] && (slot_status_q[s] == SLOT_READ);
    assign slot_readable[s] = slot_reading[s] && !slot_blocked_q[s];
    assign slot_responding[s] = slot_valid_q[s] && (slot_status_q[s] == SLOT_RESPOND) && !slot_blocked_q[s];
    assign slot_held_commit[s] = slot_held[s] && outcome_commit[slot_tag_q[s]];
    assign slot_held_abort[s] = slot_held[s] && outcome_abort[slot_tag_q[s]];
  end

  // entries of queued snoops
  always_comb begin
    held_entries = '0;
    reading_entries = '0;
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        slot_entry_mask[s][i] = slot_valid_q[s] && slot_hit_q[s] && (slot_entry_q[s] == ENTRY_BITS'(i));
      end
      held_entries = held_entries | (slot_held[s] ? slot_entry_mask[s] : '0);
      reading_entries = reading_entries | (slot_reading[s] ? slot_entry_mask[s] : '0);
    end
  end

  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : slot_order
    assign insert_after[s] = |(hit & slot_entry_mask[s]);
  end

  // Free slots lowest first. Reads and responses go in turn from the slot after
  // the last one served, so a steady run of snoops cannot hold one back.
  logic [QUEUE_SLOTS-1:0] read_above_q;
  logic [QUEUE_SLOTS-1:0] respond_above_q;
  logic [QUEUE_SLOTS-1:0] read_upper;
  logic [QUEUE_SLOTS-1:0] respond_upper;

  assign read_upper = slot_readable & read_above_q;
  assign respond_upper = slot_responding & respond_above_q;

  assign insert_onehot = slot_empty & ~(slot_empty - 1'b1);
  assign read_onehot = (read_upper != '0) ? (read_upper & ~(read_upper - 1'b1))
                                          : (slot_readable & ~(slot_readable - 1'b1));
  assign respond_onehot = (respond_upper != '0) ? (respond_upper & ~(respond_upper - 1'b1))
                                                : (slot_responding & ~(slot_responding - 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_above_q <= '0;
      respond_above_q <= '0;
    end else begin
      if (read_accept) begin
        read_above_q <= ~((read_onehot << 1) - QUEUE_SLOTS'(1));
      end
      if (respond_drain) begin
        respond_above_q <= ~((respond_onehot << 1) - QUEUE_SLOTS'(1));
      end
    end
  end
  assign insert_found = |slot_empty;
  assign read_found = |slot_readable;
  assign respond_found = |slot_responding;

  always_comb begin
    read_entry = '0;
    read_qid = '0;
    read_free_after = 1'b0;
    respond_opcode = '0;
    respond_uqid = '0;
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      read_entry = read_entry | (read_onehot[s] ? slot_entry_q[s] : '0);
      read_qid = read_qid | (read_onehot[s] ? slot_uqid_q[s] : '0);
      read_free_after = read_free_after | (read_onehot[s] && slot_free_after_q[s]);
      respond_opcode = respond_opcode | (respond_onehot[s] ? slot_opcode_q[s] : '0);
      respond_uqid = respond_uqid | (respond_onehot[s] ? slot_uqid_q[s] : '0);
    end
  end

  always_comb begin
    insert_status = SLOT_RESPOND;
    insert_opcode = RSP_I_HIT_I;
    if (forward_free || forward_keep) begin
      insert_status = SLOT_READ;
      insert_opcode = RSP_I_FWD_M;
    end else if (owned_live && hit_voted) begin
      insert_status = SLOT_HOLD;
      insert_opcode = RSP_I_HIT_SE;
    end else if (owned_live || owned_aborting) begin
      insert_opcode = RSP_I_HIT_SE;
    end
  end

  assign read_request = read_found;
  assign read_waiting = |slot_reading;
  assign respond_drain = respond_found && !read_accept;

  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : slot
    logic insert_here;
    logic read_here;
    logic respond_here;

    assign insert_here = hit_valid_q && insert_onehot[s];
    assign read_here = read_accept && read_onehot[s];
    assign respond_here = respond_drain && respond_onehot[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[s] <= 1'b0;
        slot_status_q[s] <= SLOT_RESPOND;
        slot_hit_q[s] <= 1'b0;
        slot_after_q[s] <= '0;
        slot_blocked_q[s] <= 1'b0;
      end else begin
        if (insert_here) begin
          slot_valid_q[s] <= 1'b1;
          slot_status_q[s] <= insert_status;
          slot_hit_q[s] <= |hit;
        end else if (read_here || respond_here) begin
          slot_valid_q[s] <= 1'b0;
        end else if (slot_held_commit[s]) begin
          slot_status_q[s] <= slot_follower[s] ? SLOT_RESPOND : SLOT_READ;
        end else if (slot_held_abort[s]) begin
          slot_status_q[s] <= SLOT_RESPOND;
        end
        // Older snoops on the same entry, and a reused slot is newer than every other. The
        // wait is registered off the SRAM address path, so it ends a cycle late.
        if (insert_here) begin
          slot_after_q[s] <= insert_after;
        end else if (hit_valid_q) begin
          slot_after_q[s] <= slot_after_q[s] & ~insert_onehot;
        end
        if (insert_here) begin
          slot_blocked_q[s] <= |insert_after;
        end else begin
          slot_blocked_q[s] <= |(slot_after_q[s] & slot_valid_q);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (insert_here) begin
        slot_opcode_q[s] <= insert_opcode;
        slot_uqid_q[s] <= hit_uqid_q;
        slot_entry_q[s] <= hit_index;
        slot_tag_q[s] <= hit_tag;
        slot_free_after_q[s] <= forward_free;
      end else if (slot_held_commit[s]) begin
        slot_opcode_q[s] <= slot_follower[s] ? RSP_I_HIT_I : RSP_I_FWD_M;
        slot_free_after_q[s] <= !slot_follower[s];
      end
    end
  end

  // entries marked, and freed after their forward read
  always_comb begin
    snoop_mark = forward_free_hit | forward_keep_hit;
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (slot_held_commit[s] && slot_entry_q[s] == ENTRY_BITS'(i)) begin
          snoop_mark[i] = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : forward_entry
    assign snoop_free[i] = read_accept && read_free_after && (read_entry == ENTRY_BITS'(i));
  end

  // response lane
  logic                            rsp_push;
  logic [2+QID_BITS:0]             rsp_push_data;
  logic [2+QID_BITS:0]             rsp_head;

  assign rsp_push = read_accept || respond_drain;
  assign rsp_push_data = read_accept ? {RSP_I_FWD_M, read_qid} : {respond_opcode, respond_uqid};

  tub_message_queue #(.WIDTH(3 + QID_BITS), .DEPTH(SNOOP_CREDITS)) u_rsp_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rsp_push),
    .push_data  (rsp_push_data),
    .pop        (grant_rsp),
    .head_valid (rsp_valid),
    .head_data  (rsp_head),
    .count      ()
  );

  // Without a new snoop or a response grant, a register here changes only while
  // a snoop is in the address or hit stage, a slot is valid or still marked
  // blocked, a response is queued or its request pulse is high: a lookup needs
  // a valid address stage, an insertion a valid hit stage, a read, response or
  // outcome a valid slot, and a pop a queued response.
  assign busy = snoop_valid_q | hit_valid_q | (|slot_valid_q) | (|slot_blocked_q) | rsp_valid | request_rsp;

  assign rsp_opcode = rsp_head[2+QID_BITS:QID_BITS];
  assign rsp_uqid = rsp_head[QID_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_rsp <= 1'b0;
    end else if (rsp_push || request_rsp) begin
      request_rsp <= rsp_push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      snoop_queue_overflow: assert (!(hit_valid_q && !insert_found));
      read_accept_without_request: assert (!(read_accept && !read_found));
    end
  end

endmodule
