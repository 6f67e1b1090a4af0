// One slice of the buffer: the write-set table, the line data, the ownership,
// snoop and commit units, and the stream and egress hops of its row. Every input
// but rst_n is registered at the slice boundary, and every output leaves from a
// register; rst_n goes straight to the units' resets and the gates' enables.
// The clock root selects the shift clock in test mode and feeds the gates of the
// control logic, the table entries, the hops, the data path, the snoop responder
// and the boundary registers of the host responses, grants and outcomes; the
// SRAMs, the data store's read control and the control gate's hold count run on
// the ungated root.
module tub_slice
  import tub_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2:0]                slice_id,

  // stream, west to east
  input  logic                      stream_in_valid,
  input  logic                      stream_in_close,
  input  logic [TAG_BITS-1:0]       stream_in_tag,
  input  logic [LINE_ADDR_BITS-1:0] stream_in_addr,
  input  logic [LINE_BITS-1:0]      stream_in_data,
  output logic                      stream_out_valid,
  output logic                      stream_out_close,
  output logic [TAG_BITS-1:0]       stream_out_tag,
  output logic [LINE_ADDR_BITS-1:0] stream_out_addr,
  output logic [LINE_BITS-1:0]      stream_out_data,

  // egress, west to east
  input  logic                      egress_in_own_valid,
  input  logic [LINE_ADDR_BITS-1:0] egress_in_own_addr,
  input  logic [QID_BITS-1:0]       egress_in_own_cqid,
  input  logic                      egress_in_evict_valid,
  input  logic [LINE_ADDR_BITS-1:0] egress_in_evict_addr,
  input  logic [QID_BITS-1:0]       egress_in_evict_cqid,
  input  logic                      egress_in_data_valid,
  input  logic [QID_BITS-1:0]       egress_in_data_qid,
  input  logic                      egress_in_data_bogus,
  input  logic [LINE_BITS-1:0]      egress_in_data_data,
  input  logic                      egress_in_rsp_valid,
  input  logic [2:0]                egress_in_rsp_opcode,
  input  logic [QID_BITS-1:0]       egress_in_rsp_uqid,
  output logic                      egress_out_own_valid,
  output logic [LINE_ADDR_BITS-1:0] egress_out_own_addr,
  output logic [QID_BITS-1:0]       egress_out_own_cqid,
  output logic                      egress_out_evict_valid,
  output logic [LINE_ADDR_BITS-1:0] egress_out_evict_addr,
  output logic [QID_BITS-1:0]       egress_out_evict_cqid,
  output logic                      egress_out_data_valid,
  output logic [QID_BITS-1:0]       egress_out_data_qid,
  output logic                      egress_out_data_bogus,
  output logic [LINE_BITS-1:0]      egress_out_data_data,
  output logic                      egress_out_rsp_valid,
  output logic [2:0]                egress_out_rsp_opcode,
  output logic [QID_BITS-1:0]       egress_out_rsp_uqid,

  // host snoops and responses
  input  logic                      host_snp_valid,
  input  logic [LINE_ADDR_BITS-1:0] host_snp_addr,
  input  logic [QID_BITS-1:0]       host_snp_uqid,
  input  logic [1:0]                host_rsp_valid,
  input  logic [5:0]                host_rsp_opcode,
  input  logic [2*QID_BITS-1:0]     host_rsp_cqid,
  input  logic [2*QID_BITS-1:0]     host_rsp_uqid,

  // coordinator
  output logic [TAGS-1:0]           vote_ready,
  output logic [TAGS-1:0]           vote_abort_snoop,
  output logic [TAGS-1:0]           vote_abort_conflict,
  input  logic [TAGS-1:0]           outcome_commit,
  input  logic [TAGS-1:0]           outcome_abort,

  // distributor credits
  output logic [CREDIT_BITS-1:0]    credit_count,
  output logic                      credit_pending,

  // link merge
  output logic                      request_own,
  output logic                      request_evict,
  output logic                      request_data,
  output logic                      request_rsp,
  input  logic                      grant_own,
  input  logic                      grant_evict,
  input  logic                      grant_data,
  input  logic                      grant_rsp,

  // test
  input  logic                      scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  // clock root and gates
  logic root_clk;
  logic control_clk;
  logic table_clk;
  logic stream_clk;
  logic egress_clk;
  logic egress_data_clk;
  logic data_clk;
  logic shift_select;
  logic control_enable;
  logic table_enable;
  logic stream_enable;
  logic egress_enable;
  logic egress_data_enable;
  logic data_enable;
  logic snoop_clk;
  logic boundary_clk;
  logic snoop_enable;
  logic boundary_enable;

  assign shift_select = test_mode && scan_en;

  tub_clock_mux u_clock_mux (
    .clk_a    (clk),
    .clk_b    (scan_clk),
    .select_b (shift_select),
    .clk_out  (root_clk)
  );

  tub_clock_gate u_control_gate (
    .clk         (root_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  tub_clock_gate u_table_gate (
    .clk         (root_clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  tub_clock_gate u_stream_gate (
    .clk         (root_clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  tub_clock_gate u_egress_gate (
    .clk         (root_clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  tub_clock_gate u_egress_data_gate (
    .clk         (root_clk),
    .enable      (egress_data_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_data_clk)
  );

  tub_clock_gate u_data_gate (
    .clk         (root_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  tub_clock_gate u_snoop_gate (
    .clk         (root_clk),
    .enable      (snoop_enable),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  tub_clock_gate u_boundary_gate (
    .clk         (root_clk),
    .enable      (boundary_enable),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  // scan chains are stitched later in the flow
  assign scan_out = '0;

  // boundary registers of the control inputs
  logic [2:0]                slice_id_q;
  logic [1:0]                response_valid_q;
  logic [1:0][2:0]           response_opcode_q;
  logic [1:0][QID_BITS-1:0]  response_cqid_q;
  logic [1:0][QID_BITS-1:0]  response_uqid_q;
  logic                      grant_own_q;
  logic                      grant_evict_q;
  logic                      grant_data_q;
  logic                      grant_rsp_q;

  // The slice number is a constant, loaded while the reset holds the gate open.
  always_ff @(posedge boundary_clk) begin
    slice_id_q <= slice_id;
  end

  always_ff @(posedge boundary_clk) begin
    if (!rst_n) begin
      response_valid_q <= '0;
    end else if ((|host_rsp_valid) || (|response_valid_q)) begin
      response_valid_q <= host_rsp_valid;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : response_register
    always_ff @(posedge boundary_clk) begin
      if (host_rsp_valid[s]) begin
        response_opcode_q[s] <= host_rsp_opcode[s*3 +: 3];
        response_cqid_q[s] <= host_rsp_cqid[s*QID_BITS +: QID_BITS];
        response_uqid_q[s] <= host_rsp_uqid[s*QID_BITS +: QID_BITS];
      end
    end
  end

  always_ff @(posedge boundary_clk) begin
    if (!rst_n) begin
      grant_own_q <= 1'b0;
      grant_evict_q <= 1'b0;
      grant_data_q <= 1'b0;
      grant_rsp_q <= 1'b0;
    end else if (grant_own || grant_evict || grant_data || grant_rsp
                 || grant_own_q || grant_evict_q || grant_data_q || grant_rsp_q) begin
      grant_own_q <= grant_own;
      grant_evict_q <= grant_evict;
      grant_data_q <= grant_data;
      grant_rsp_q <= grant_rsp;
    end
  end

  // stream hop
  tub_stream_hop u_stream_hop (
    .clk              (stream_clk),
    .rst_n            (rst_n),
    .stream_in_valid  (stream_in_valid),
    .stream_in_close  (stream_in_close),
    .stream_in_tag    (stream_in_tag),
    .stream_in_addr   (stream_in_addr),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_close (stream_out_close),
    .stream_out_tag   (stream_out_tag),
    .stream_out_addr  (stream_out_addr),
    .stream_out_data  (stream_out_data)
  );

  logic line_lookup;

  assign line_lookup = stream_out_valid && (stream_out_addr[2:0] == slice_id_q);

  // table
  logic [TAGS-1:0]                        tag_dropping;
  logic                                   line_pending;
  logic                                   close_valid;
  logic [TAG_BITS-1:0]                    close_tag;
  logic                                   line_conflict;
  logic                                   line_credit;
  logic                                   write_enable;
  logic [ENTRY_BITS-1:0]                  write_index;
  logic                                   snoop_lookup;
  logic [KEY_BITS-1:0]                    snoop_key;
  logic [TABLE_ENTRIES-1:0]               snoop_hit;
  logic [TAGS-1:0]                        outcome_commit_q;
  logic [TAGS-1:0]                        outcome_abort_q;
  logic [TABLE_ENTRIES-1:0]               go_e;
  logic [TABLE_ENTRIES-1:0]               own_pick;
  logic [TABLE_ENTRIES-1:0]               evict_pick;
  logic [TABLE_ENTRIES-1:0]               snoop_mark;
  logic [TABLE_ENTRIES-1:0]               snoop_busy;
  logic [TABLE_ENTRIES-1:0]               snoop_free;
  logic [TABLE_ENTRIES-1:0]               writeback_free;
  logic [TABLE_ENTRIES-1:0]               release_mark;
  logic [TABLE_ENTRIES-1:0]               entry_free;
  logic [TABLE_ENTRIES-1:0]               entry_pending;
  logic [TABLE_ENTRIES-1:0]               entry_owned;
  logic [TABLE_ENTRIES-1:0]               entry_committed;
  logic [TABLE_ENTRIES-1:0]               entry_evicting;
  logic [TABLE_ENTRIES-1:0]               entry_snooped;
  logic [TABLE_ENTRIES-1:0]               entry_need_own;
  logic [TABLE_ENTRIES-1:0]               entry_commit_now;
  logic [TABLE_ENTRIES-1:0]               entry_abort_now;
  logic [TABLE_ENTRIES-1:0]               entry_freed;
  logic [TABLE_ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [TABLE_ENTRIES-1:0][KEY_BITS-1:0] entry_key;
  logic [TAGS-1:0]                        pending_by_tag;
  logic                                   holds_closing_entry;

  tub_write_set_table u_table (
    .clk                 (control_clk),
    .table_clk           (table_clk),
    .snoop_clk           (snoop_clk),
    .rst_n               (rst_n),
    .line_lookup         (line_lookup),
    .slot_close          (stream_out_close),
    .slot_tag            (stream_out_tag),
    .line_key            (stream_out_addr[LINE_ADDR_BITS-1:3]),
    .tag_dropping        (tag_dropping),
    .line_pending        (line_pending),
    .close_valid         (close_valid),
    .close_tag           (close_tag),
    .line_conflict       (line_conflict),
    .line_credit         (line_credit),
    .write_enable        (write_enable),
    .write_index         (write_index),
    .snoop_lookup        (snoop_lookup),
    .snoop_key           (snoop_key),
    .snoop_hit           (snoop_hit),
    .outcome_commit      (outcome_commit_q),
    .outcome_abort       (outcome_abort_q),
    .go_e                (go_e),
    .own_pick            (own_pick),
    .evict_pick          (evict_pick),
    .snoop_mark          (snoop_mark),
    .release_mark        (release_mark),
    .free_request        (snoop_free | writeback_free),
    .entry_free          (entry_free),
    .entry_pending       (entry_pending),
    .entry_owned         (entry_owned),
    .entry_committed     (entry_committed),
    .entry_evicting      (entry_evicting),
    .entry_snooped       (entry_snooped),
    .entry_need_own      (entry_need_own),
    .entry_commit_now    (entry_commit_now),
    .entry_abort_now     (entry_abort_now),
    .entry_freed         (entry_freed),
    .entry_tag           (entry_tag),
    .entry_key           (entry_key),
    .pending_by_tag      (pending_by_tag),
    .holds_closing_entry (holds_closing_entry)
  );

  // snoop responder
  logic [TAGS-1:0]        tag_voted;
  logic [TAGS-1:0]        snoop_abort_request;
  logic                   snoop_read_request;
  logic                   snoop_read_waiting;
  logic [TABLE_ENTRIES-1:0] snoop_read_entries;
  logic                   withdraw;
  logic [ENTRY_BITS-1:0]  withdraw_entry;
  logic [TABLE_ENTRIES-1:0] evict_waiting;
  logic [ENTRY_BITS-1:0]  snoop_read_entry;
  logic [QID_BITS-1:0]    snoop_read_qid;
  logic                   snoop_read_accept;
  logic                   rsp_valid;
  logic [2:0]             rsp_opcode;
  logic [QID_BITS-1:0]    rsp_uqid;

  logic snoop_busy_any;

  tub_snoop_responder u_snoop_responder (
    .clk              (snoop_clk),
    .rst_n            (rst_n),
    .host_snp_valid   (host_snp_valid),
    .host_snp_addr    (host_snp_addr),
    .host_snp_uqid    (host_snp_uqid),
    .snoop_lookup     (snoop_lookup),
    .snoop_key        (snoop_key),
    .snoop_hit        (snoop_hit),
    .entry_free       (entry_free),
    .entry_owned      (entry_owned),
    .entry_committed  (entry_committed),
    .entry_evicting   (entry_evicting),
    .entry_snooped    (entry_snooped),
    .entry_commit_now (entry_commit_now),
    .entry_abort_now  (entry_abort_now),
    .entry_tag        (entry_tag),
    .evict_waiting    (evict_waiting),
    .tag_voted        (tag_voted),
    .outcome_commit   (outcome_commit_q),
    .outcome_abort    (outcome_abort_q),
    .abort_request    (snoop_abort_request),
    .snoop_mark       (snoop_mark),
    .snoop_busy       (snoop_busy),
    .snoop_free       (snoop_free),
    .withdraw         (withdraw),
    .withdraw_entry   (withdraw_entry),
    .read_request     (snoop_read_request),
    .read_waiting     (snoop_read_waiting),
    .reading_entries  (snoop_read_entries),
    .read_entry       (snoop_read_entry),
    .read_qid         (snoop_read_qid),
    .read_accept      (snoop_read_accept),
    .grant_rsp        (grant_rsp_q),
    .request_rsp      (request_rsp),
    .rsp_valid        (rsp_valid),
    .rsp_opcode       (rsp_opcode),
    .rsp_uqid         (rsp_uqid),
    .busy             (snoop_busy_any)
  );

  // key read port, shared by the two pickers
  logic                      key_port_claim;
  logic                      key_port_yield;
  logic                      own_key_read;
  logic [ENTRY_BITS-1:0]     own_key_index;
  logic [ENTRY_BITS-1:0]     evict_key_index;
  logic [KEY_BITS-1:0]       key_read_data;

  assign key_read_data = entry_key[own_key_read ? own_key_index : evict_key_index];

  // ownership engine
  logic                      own_valid;
  logic [LINE_ADDR_BITS-1:0] own_addr;
  logic [QID_BITS-1:0]       own_cqid;

  tub_ownership_engine u_ownership_engine (
    .clk             (control_clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id_q),
    .response_valid  (response_valid_q),
    .response_opcode (response_opcode_q),
    .response_cqid   (response_cqid_q),
    .go_e            (go_e),
    .entry_pending   (entry_pending),
    .entry_need_own  (entry_need_own),
    .own_pick        (own_pick),
    .key_port_claim  (key_port_claim),
    .key_port_yield  (key_port_yield),
    .key_read_valid  (own_key_read),
    .key_read_index  (own_key_index),
    .key_read_data   (key_read_data),
    .grant_own       (grant_own_q),
    .request_own     (request_own),
    .own_valid       (own_valid),
    .own_addr        (own_addr),
    .own_cqid        (own_cqid)
  );

  // commit sequencer
  logic                      pull_read_request;
  logic [ENTRY_BITS-1:0]     pull_read_entry;
  logic [QID_BITS-1:0]       pull_read_qid;
  logic                      pull_read_bogus;
  logic                      pull_read_accept;
  logic                      evict_valid;
  logic                      evict_withdrawn;
  logic [LINE_ADDR_BITS-1:0] evict_addr;
  logic [QID_BITS-1:0]       evict_cqid;

  tub_commit_sequencer u_commit_sequencer (
    .clk                 (control_clk),
    .outcome_clk         (boundary_clk),
    .rst_n               (rst_n),
    .slice_id            (slice_id_q),
    .outcome_commit_in   (outcome_commit),
    .outcome_abort_in    (outcome_abort),
    .outcome_commit      (outcome_commit_q),
    .outcome_abort       (outcome_abort_q),
    .close_valid         (close_valid),
    .close_tag           (close_tag),
    .line_pending        (line_pending),
    .line_conflict       (line_conflict),
    .line_credit         (line_credit),
    .line_tag            (close_tag),
    .pending_by_tag      (pending_by_tag),
    .snoop_abort_request (snoop_abort_request),
    .tag_dropping        (tag_dropping),
    .tag_voted           (tag_voted),
    .vote_ready          (vote_ready),
    .vote_abort_snoop    (vote_abort_snoop),
    .vote_abort_conflict (vote_abort_conflict),
    .entry_freed         (entry_freed),
    .holds_closing_entry (holds_closing_entry),
    .credit_count        (credit_count),
    .credit_pending      (credit_pending),
    .entry_committed     (entry_committed),
    .entry_evicting      (entry_evicting),
    .entry_snooped       (entry_snooped),
    .snoop_busy          (snoop_busy),
    .withdraw            (withdraw),
    .withdraw_entry      (withdraw_entry),
    .evict_waiting       (evict_waiting),
    .key_port_claim      (key_port_claim),
    .key_port_yield      (key_port_yield),
    .key_read_index      (evict_key_index),
    .key_read_data       (key_read_data),
    .evict_pick          (evict_pick),
    .writeback_free      (writeback_free),
    .release_mark        (release_mark),
    .response_valid      (response_valid_q),
    .response_opcode     (response_opcode_q),
    .response_cqid       (response_cqid_q),
    .response_uqid       (response_uqid_q),
    .snoop_read_waiting  (snoop_read_waiting),
    .snoop_read_entries  (snoop_read_entries),
    .read_request        (pull_read_request),
    .read_entry          (pull_read_entry),
    .read_qid            (pull_read_qid),
    .read_bogus          (pull_read_bogus),
    .read_accept         (pull_read_accept),
    .grant_evict         (grant_evict_q),
    .request_evict       (request_evict),
    .evict_valid         (evict_valid),
    .evict_withdrawn     (evict_withdrawn),
    .evict_addr          (evict_addr),
    .evict_cqid          (evict_cqid)
  );

  // A write-back read waits while a snoop reads a line, so that it never frees an
  // entry ahead of the snoop's read. Once a snoop read has gone ahead of it, it
  // goes first at the next read, unless a snoop still reads its own entry. Only a
  // snoop read that issues sets the turn, so the two kinds alternate.
  logic pull_turn_q;
  logic pull_first;

  assign pull_first = pull_turn_q && pull_read_request && !snoop_read_entries[pull_read_entry];

  always_ff @(posedge control_clk) begin
    if (!rst_n || pull_read_accept) begin
      pull_turn_q <= 1'b0;
    end else if (pull_read_request && snoop_read_accept) begin
      pull_turn_q <= 1'b1;
    end
  end

  // data store
  logic                 data_valid;
  logic [QID_BITS-1:0]  data_qid;
  logic                 data_bogus;
  logic [LINE_BITS-1:0] data_line;
  logic                 read_inflight;

  tub_data_store u_data_store (
    .clk                (root_clk),
    .data_clk           (data_clk),
    .rst_n              (rst_n),
    .line_capture       (line_lookup),
    .line_data          (stream_out_data),
    .line_pending       (line_pending),
    .write_enable       (write_enable),
    .write_index        (write_index),
    .snoop_read_request (snoop_read_request && !pull_first),
    .snoop_read_entry   (snoop_read_entry),
    .snoop_read_qid     (snoop_read_qid),
    .snoop_read_accept  (snoop_read_accept),
    .pull_read_request  (pull_read_request && (!snoop_read_waiting || pull_first)),
    .pull_read_entry    (pull_read_entry),
    .pull_read_qid      (pull_read_qid),
    .pull_read_bogus    (pull_read_bogus),
    .pull_read_accept   (pull_read_accept),
    .grant_data         (grant_data_q),
    .request_data       (request_data),
    .read_inflight      (read_inflight),
    .data_valid         (data_valid),
    .data_qid           (data_qid),
    .data_bogus         (data_bogus),
    .data_line          (data_line)
  );

  // egress hop
  tub_egress_hop u_egress_hop (
    .clk                    (egress_clk),
    .data_clk               (egress_data_clk),
    .rst_n                  (rst_n),
    .egress_in_own_valid    (egress_in_own_valid),
    .egress_in_own_addr     (egress_in_own_addr),
    .egress_in_own_cqid     (egress_in_own_cqid),
    .egress_in_evict_valid  (egress_in_evict_valid),
    .egress_in_evict_addr   (egress_in_evict_addr),
    .egress_in_evict_cqid   (egress_in_evict_cqid),
    .egress_in_data_valid   (egress_in_data_valid),
    .egress_in_data_qid     (egress_in_data_qid),
    .egress_in_data_bogus   (egress_in_data_bogus),
    .egress_in_data_data    (egress_in_data_data),
    .egress_in_rsp_valid    (egress_in_rsp_valid),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid),
    .grant_own              (grant_own_q),
    .own_addr               (own_addr),
    .own_cqid               (own_cqid),
    .grant_evict            (grant_evict_q && !evict_withdrawn),
    .evict_addr             (evict_addr),
    .evict_cqid             (evict_cqid),
    .grant_data             (grant_data_q),
    .data_qid               (data_qid),
    .data_bogus             (data_bogus),
    .data_line              (data_line),
    .grant_rsp              (grant_rsp_q),
    .rsp_opcode             (rsp_opcode),
    .rsp_uqid               (rsp_uqid),
    .egress_out_own_valid   (egress_out_own_valid),
    .egress_out_own_addr    (egress_out_own_addr),
    .egress_out_own_cqid    (egress_out_own_cqid),
    .egress_out_evict_valid (egress_out_evict_valid),
    .egress_out_evict_addr  (egress_out_evict_addr),
    .egress_out_evict_cqid  (egress_out_evict_cqid),
    .egress_out_data_valid  (egress_out_data_valid),
    .egress_out_data_qid    (egress_out_data_qid),
    .egress_out_data_bogus  (egress_out_data_bogus),
    .egress_out_data_data   (egress_out_data_data),
    .egress_out_rsp_valid   (egress_out_rsp_valid),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid)
  );

  // gate enables: a table write follows a line in the decision stage, each hop runs
  // while one of its slots or grants is present, and the data path runs on a line capture or a read.
  // The stream and egress gates also run in reset, because their valid bits are reset synchronously.
  // The egress data lane holds only payload, so it runs only when a line is loaded into it.
  assign table_enable = line_pending;
  assign stream_enable = !rst_n || stream_in_valid || stream_in_close || stream_out_valid || stream_out_close;
  assign egress_enable = !rst_n
                         || egress_in_own_valid || egress_in_evict_valid || egress_in_data_valid || egress_in_rsp_valid
                         || egress_out_own_valid || egress_out_evict_valid || egress_out_data_valid
                         || egress_out_rsp_valid || grant_own_q || grant_evict_q || grant_data_q || grant_rsp_q;
  assign egress_data_enable = egress_in_data_valid || grant_data_q;
  assign data_enable = line_lookup || read_inflight;

  // The snoop responder and the table's snoop hit register change only on a new
  // snoop, a response grant, or while the responder is busy (its own registers
  // say so); the boundary registers of the host responses, grants and outcomes
  // only on a new input or while one is held. Both run in reset.
  assign snoop_enable = !rst_n || host_snp_valid || grant_rsp_q || snoop_busy_any;
  assign boundary_enable = !rst_n || (|host_rsp_valid) || grant_own || grant_evict || grant_data || grant_rsp
                           || (|outcome_commit) || (|outcome_abort) || (|response_valid_q) || grant_own_q
                           || grant_evict_q || grant_data_q || grant_rsp_q || (|outcome_commit_q)
                           || (|outcome_abort_q);

  // control gate: the table state, the ownership engine and the commit sequencer
  // sleep while the table is empty and no line, closing, host response, grant or
  // outcome is in flight. The snoop responder stays on the root clock, since a
  // snoop that finds no entry changes nothing else. The gate stays open for
  // CONTROL_HOLD cycles after the last cause, so that the freed entries, credit
  // sums and votes settle first.
  localparam int CONTROL_HOLD = 8;

  logic       control_cause;
  logic [3:0] control_hold_q;

  assign control_cause = !rst_n || stream_out_valid || stream_out_close || (|response_valid_q)
                         || grant_own_q || grant_evict_q || grant_data_q
                         || (|outcome_commit_q) || (|outcome_abort_q) || (|(~entry_free));

  always_ff @(posedge root_clk) begin
    if (control_cause) begin
      control_hold_q <= 4'(CONTROL_HOLD);
    end else if (control_hold_q != '0) begin
      control_hold_q <= control_hold_q - 4'd1;
    end
  end

  assign control_enable = control_cause || (control_hold_q != '0);

  // messages are queued before they are granted
  always_ff @(posedge root_clk) begin
    if (rst_n) begin
      grant_own_empty: assert (!(grant_own_q && !own_valid));
      grant_evict_empty: assert (!(grant_evict_q && !evict_valid));
      grant_data_empty: assert (!(grant_data_q && !data_valid));
      grant_rsp_empty: assert (!(grant_rsp_q && !rsp_valid));
    end
  end

endmodule
