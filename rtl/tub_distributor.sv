// Request distributor
//
// Lines from the fabric land in a two-entry skid buffer, so that fab_req_ready
// comes straight from a register. The line at the head is checked against the
// free-entry count of its slice and the state of its tag, and is then launched
// into the stream register of its row, held while the slice reports entries
// that will free on their own or a line launched to it may still return its
// credit, or dropped as a capacity abort. The closing of a transaction rides
// with its last line and enters both rows in the same cycle.
module tub_distributor
  import tub_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // fabric requests
  input  logic                                fab_req_valid,
  output logic                                fab_req_ready,
  // byte address bits 5:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_BITS-1:0]                fab_req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LINE_BITS-1:0]                fab_req_data,
  input  logic [TAG_BITS-1:0]                 fab_req_tag,
  input  logic                                fab_req_last,

  // control
  input  logic                                fabric_enable,

  // stream into slices 0 and 4
  output logic                                stream_south_valid,
  output logic                                stream_north_valid,
  output logic                                stream_close,
  output logic [TAG_BITS-1:0]                 stream_tag,
  output logic [LINE_ADDR_BITS-1:0]           stream_addr,
  output logic [LINE_BITS-1:0]                stream_data,

  // free entries reported by the slices
  input  logic [SLICES-1:0][CREDIT_BITS-1:0]  credit_count,
  input  logic [SLICES-1:0]                   credit_pending,

  // line notices for the coordinator
  output logic                                taken_valid,
  output logic [TAG_BITS-1:0]                 taken_tag,
  output logic                                notice_valid,
  output logic [TAG_BITS-1:0]                 notice_tag,
  output logic                                notice_last,
  output logic                                notice_capacity,

  // event
  output logic                                line_event
);

  // fabric handshake
  logic ready;
  logic take;

  // The reset input falls without waiting for a clock edge, so ready drops
  // with the port reset.
  assign fab_req_ready = ready & rst_n;
  assign take = fab_req_valid & fab_req_ready;

  // skid entry
  logic                      skid_valid;
  logic [LINE_ADDR_BITS-1:0] skid_addr;
  logic [LINE_BITS-1:0]      skid_data;
  logic [TAG_BITS-1:0]       skid_tag;
  logic                      skid_last;

  // head entry
  logic                      head_valid;
  logic [LINE_ADDR_BITS-1:0] head_addr;
  logic [LINE_BITS-1:0]      head_data;
  logic [TAG_BITS-1:0]       head_tag;
  logic                      head_last;

  // decision at the head
  logic [2:0]      head_slice;
  logic            head_row;
  logic            head_first;
  logic            head_blocked;
  logic            head_launch;
  logic            head_drop;
  logic            head_resolve;
  logic            head_free;

  // per-slice credit state
  logic [SLICES-1:0][CREDIT_BITS-1:0] free_entries;
  logic [SLICES-1:0]                  has_credit;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_returned;
  logic [SLICES-1:0]                  pending_now;
  logic [SLICES-1:0]                  pending_late;
  logic [SLICES-1:0]                  pending_last;
  logic [SLICES-1:0]                  pending_hold;
  logic [SLICES-1:0][3:0]             launch_age;
  logic [SLICES-1:0]                  launch_recent;

  // per-tag state
  logic [TAGS-1:0] tag_open;
  logic            enable_sync;

  // payload clock gates
  // Each gate opens on a superset of its registers' load condition, taken from
  // registers and the fabric handshake, so that the enables arrive early.
  logic skid_clk;
  logic head_clk;
  logic stream_clk;

  tub_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  tub_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (skid_valid | take),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  tub_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  // skid buffer
  assign head_free = ~head_valid | head_resolve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~head_free;
    end else begin
      skid_valid <= take & ~head_free;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!skid_valid && take && !head_free) begin
      skid_addr <= fab_req_addr[ADDR_BITS-1:6];
      skid_data <= fab_req_data;
      skid_tag <= fab_req_tag;
      skid_last <= fab_req_last;
    end
  end

  // Ready is its own register so that it is low throughout reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (skid_valid) begin
      ready <= head_free;
    end else begin
      ready <= ~(take & ~head_free);
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | take;
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_free && skid_valid) begin
      head_addr <= skid_addr;
      head_data <= skid_data;
      head_tag <= skid_tag;
      head_last <= skid_last;
    end else if (head_free && take) begin
      head_addr <= fab_req_addr[ADDR_BITS-1:6];
      head_data <= fab_req_data;
      head_tag <= fab_req_tag;
      head_last <= fab_req_last;
    end
  end

  // credit inputs
  // credit_pending is held for two more cycles, so that a slice that frees its
  // last waiting entry is not taken for full before that credit is counted.
  // The registers run only while a credit or a pending flag is on its way.
  logic credit_clk;

  tub_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      ((|credit_count) | (|credit_pending) | (|credit_returned) | (|pending_hold) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      pending_now <= '0;
      pending_late <= '0;
      pending_last <= '0;
    end else begin
      credit_returned <= credit_count;
      pending_now <= credit_pending;
      pending_late <= pending_now;
      pending_last <= pending_late;
    end
  end

  assign pending_hold = pending_now | pending_late | pending_last;

  // control input, registered at this end of its wire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_sync <= 1'b0;
    end else begin
      enable_sync <= fabric_enable;
    end
  end

  // head decision
  assign head_slice = head_addr[2:0];
  assign head_row = head_addr[2];
  assign head_first = ~tag_open[head_tag];
  assign head_blocked = head_first & ~enable_sync;
  assign head_launch = head_valid & ~head_blocked & has_credit[head_slice];
  assign head_drop = head_valid & ~head_blocked & ~has_credit[head_slice] & ~pending_hold[head_slice]
                     & ~launch_recent[head_slice];
  assign head_resolve = head_launch | head_drop;

  // free-entry counters
  logic [SLICES-1:0] launch_to;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      launch_to[s] = head_launch && head_slice == 3'(s);
    end
  end

  // A launched line that merges, conflicts or is dropped in its slice returns its
  // credit to the counter 9 to 12 cycles after the launch, by the slice's column.
  // Until then a zero count may be short by that line, so no line of the slice
  // is dropped for capacity within 11 cycles after a launch to it.
  localparam int CREDIT_RETURN_CYCLES = 11;

  // launch ages and tag state change only with a line at the head or an age running
  logic head_state_clk;

  tub_clock_gate u_head_state_gate (
    .clk         (clk),
    .enable      (head_valid | (|launch_recent) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_state_clk)
  );

  always_ff @(posedge head_state_clk) begin
    if (!rst_n) begin
      launch_age <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (launch_to[s]) begin
          launch_age[s] <= 4'(CREDIT_RETURN_CYCLES);
        end else if (launch_recent[s]) begin
          launch_age[s] <= launch_age[s] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      launch_recent[s] = launch_age[s] != '0;
    end
  end

  // The counters change only on a launch or a returned credit.
  logic count_clk;

  tub_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((|launch_to) | (|credit_returned) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      free_entries <= {SLICES{CREDIT_BITS'(TABLE_ENTRIES)}};
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (launch_to[s] || credit_returned[s] != '0) begin
          free_entries[s] <= free_entries[s] + credit_returned[s] - CREDIT_BITS'(launch_to[s]);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_credit[s] = free_entries[s] != '0;
    end
  end

  // transaction state
  always_ff @(posedge head_state_clk) begin
    if (!rst_n) begin
      tag_open <= '0;
    end else if (head_resolve) begin
      tag_open[head_tag] <= ~head_last;
    end
  end

  // Launch and notice registers run only while a line is taken or at the head,
  // or one of their valids is still set.
  logic notice_clk;

  tub_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (take | head_valid | stream_south_valid | stream_north_valid | stream_close | taken_valid
                  | notice_valid | line_event | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (notice_clk)
  );

  // stream launch
  always_ff @(posedge notice_clk) begin
    if (!rst_n) begin
      stream_south_valid <= 1'b0;
      stream_north_valid <= 1'b0;
      stream_close <= 1'b0;
    end else begin
      stream_south_valid <= head_launch & ~head_row;
      stream_north_valid <= head_launch & head_row;
      stream_close <= head_resolve & head_last;
    end
  end

  always_ff @(posedge notice_clk) begin
    if (head_launch || (head_resolve && head_last)) begin
      stream_tag <= head_tag;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (head_launch) begin
      stream_addr <= head_addr;
      stream_data <= head_data;
    end
  end

  // notices and events
  // A slice never holds more than its table, so a count above it means a
  // credit was returned twice.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (free_entries[s] <= CREDIT_BITS'(TABLE_ENTRIES))
          else $error("slice %0d returned more credits than it holds entries", s);
      end
    end
  end

  always_ff @(posedge notice_clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_tag <= '0;
      notice_valid <= 1'b0;
      notice_tag <= '0;
      notice_last <= 1'b0;
      notice_capacity <= 1'b0;
      line_event <= 1'b0;
    end else begin
      taken_valid <= take;
      taken_tag <= fab_req_tag;
      notice_valid <= head_resolve;
      notice_tag <= head_tag;
      notice_last <= head_last;
      notice_capacity <= head_drop;
      line_event <= take;
    end
  end

endmodule
