// Ownership-request engine of one slice. Every new entry asks for a RdOwnNoData;
// a round-robin picker takes one such entry per cycle, reads its key in the next cycle into a
// short staging queue, and the messages leave that queue on grants. GO_E answers of both response slots are decoded
// here into per-entry events for the table.
module tub_ownership_engine
  import tub_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [2:0]                             slice_id,

  // host responses, registered
  input  logic [1:0]                             response_valid,
  input  logic [1:0][2:0]                        response_opcode,
  input  logic [1:0][QID_BITS-1:0]               response_cqid,
  output logic [TABLE_ENTRIES-1:0]               go_e,

  // entries waiting for their request
  input  logic [TABLE_ENTRIES-1:0]               entry_pending,
  input  logic [TABLE_ENTRIES-1:0]               entry_need_own,
  output logic [TABLE_ENTRIES-1:0]               own_pick,
  output logic                                   key_port_claim,
  input  logic                                   key_port_yield,

  // key read of the picked entry, shared with the eviction picker
  output logic                                   key_read_valid,
  output logic [ENTRY_BITS-1:0]                  key_read_index,
  input  logic [KEY_BITS-1:0]                    key_read_data,

  // ownership lane
  input  logic                                   grant_own,
  output logic                                   request_own,
  output logic                                   own_valid,
  output logic [LINE_ADDR_BITS-1:0]              own_addr,
  output logic [QID_BITS-1:0]                    own_cqid
);

  localparam int STAGING_DEPTH = 8;
  localparam int STAGING_COUNT_BITS = $clog2(STAGING_DEPTH + 1);

  // GO_E decode
  always_comb begin
    go_e = '0;
    for (int s = 0; s < 2; s++) begin
      if (response_valid[s] && response_opcode[s] == GO_E
          && response_cqid[s][QID_BITS-1:ENTRY_BITS] == {3'b000, slice_id}
          && int'(response_cqid[s][ENTRY_BITS-1:0]) < TABLE_ENTRIES) begin
        go_e[response_cqid[s][ENTRY_BITS-1:0]] = 1'b1;
      end
    end
  end

  // request picker
  logic [TABLE_ENTRIES-1:0]       own_candidates;
  logic                           own_found;
  logic [5:0]                     own_index;
  logic [TABLE_ENTRIES-1:0]       own_onehot;
  logic                           own_take;
  logic                           pick_valid_q;
  logic [ENTRY_BITS-1:0]          pick_index_q;
  logic [STAGING_COUNT_BITS-1:0]  staging_count;
  logic [KEY_BITS+ENTRY_BITS-1:0] staging_head;

  assign own_candidates = entry_pending & entry_need_own;

  tub_rotate_pick #(.WIDTH(TABLE_ENTRIES)) u_own_search (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (own_candidates),
    .take    (own_take),
    .found   (own_found),
    .index   (own_index),
    .onehot  (own_onehot)
  );

  // the key port goes to the eviction picker for a cycle after it was refused
  assign own_take = own_found && !key_port_yield
                    && ((staging_count + STAGING_COUNT_BITS'(pick_valid_q)) < STAGING_COUNT_BITS'(STAGING_DEPTH));

  assign own_pick = own_take ? own_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_index_q <= '0;
    end else begin
      if (own_take || pick_valid_q) begin
        pick_valid_q <= own_take;
      end
      if (own_take) begin
        pick_index_q <= own_index;
      end
    end
  end

  // staging queue, read by the egress on a grant
  tub_message_queue #(.WIDTH(KEY_BITS + ENTRY_BITS), .DEPTH(STAGING_DEPTH)) u_own_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pick_valid_q),
    .push_data  ({key_read_data, pick_index_q}),
    .pop        (grant_own),
    .head_valid (own_valid),
    .head_data  (staging_head),
    .count      (staging_count)
  );

  assign key_port_claim = own_take;
  assign key_read_valid = pick_valid_q;
  assign key_read_index = pick_index_q;

  assign own_addr = {staging_head[KEY_BITS+ENTRY_BITS-1:ENTRY_BITS], slice_id};
  assign own_cqid = {3'b000, slice_id, staging_head[ENTRY_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_own <= 1'b0;
    end else if (pick_valid_q || request_own) begin
      request_own <= pick_valid_q;
    end
  end

endmodule
