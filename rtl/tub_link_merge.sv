// Link merge
//
// Messages from the link are registered at the east edge and pass one more
// register on their way to all eight slices. Going out, the slices announce
// each queued message with a request pulse; the merge counts them per slice and
// lane and grants one slice per row and lane each cycle, a slice with a backlog
// or a message that has waited 31 cycles ahead of the others and round robin
// among equals. A grant
// reaches a slice in column c after c extra stages, so that every message shows
// up at the east end of its row's egress chain exactly five cycles after its
// grant register, whatever its column. A grant is given only with a link credit
// in hand, taken at the grant, so a message goes straight from the egress chain
// into the link's output registers and no queue is needed.
module tub_link_merge
  import tub_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // link H2D request (snoop)
  input  logic                          lnk_h2d_req_valid,
  input  logic [LINE_ADDR_BITS-1:0]     lnk_h2d_req_addr,
  input  logic [QID_BITS-1:0]           lnk_h2d_req_uqid,
  output logic                          lnk_h2d_req_credit_return,

  // link H2D response, two slots
  input  logic [1:0]                    lnk_h2d_rsp_valid,
  input  logic [5:0]                    lnk_h2d_rsp_opcode,
  input  logic [2*QID_BITS-1:0]         lnk_h2d_rsp_cqid,
  input  logic [2*QID_BITS-1:0]         lnk_h2d_rsp_uqid,

  // link D2H request, two slots
  output logic [1:0]                    lnk_d2h_req_valid,
  output logic [5:0]                    lnk_d2h_req_opcode,
  output logic [2*LINE_ADDR_BITS-1:0]   lnk_d2h_req_addr,
  output logic [2*QID_BITS-1:0]         lnk_d2h_req_cqid,
  input  logic [1:0]                    lnk_d2h_req_credit,

  // link D2H response
  output logic                          lnk_d2h_rsp_valid,
  output logic [2:0]                    lnk_d2h_rsp_opcode,
  output logic [QID_BITS-1:0]           lnk_d2h_rsp_uqid,
  input  logic                          lnk_d2h_rsp_credit,

  // link D2H data
  output logic                          lnk_d2h_data_valid,
  output logic [QID_BITS-1:0]           lnk_d2h_data_qid,
  output logic                          lnk_d2h_data_bogus,
  output logic [LINE_BITS-1:0]          lnk_d2h_data_data,
  input  logic                          lnk_d2h_data_credit,

  // snoops and responses to all slices
  // four copies, [c] for the two slices of column c; a snoop's valid goes only to its slice
  output logic [SLICES-1:0]                 host_snp_valid,
  output logic [3:0][LINE_ADDR_BITS-1:0]    host_snp_addr,
  output logic [3:0][QID_BITS-1:0]          host_snp_uqid,
  output logic [3:0][1:0]                   host_rsp_valid,
  output logic [3:0][5:0]                   host_rsp_opcode,
  output logic [3:0][2*QID_BITS-1:0]        host_rsp_cqid,
  output logic [3:0][2*QID_BITS-1:0]        host_rsp_uqid,

  // east end of the egress chains, index 0 south, 1 north
  input  logic [1:0]                        egress_own_valid,
  input  logic [1:0][LINE_ADDR_BITS-1:0]    egress_own_addr,
  input  logic [1:0][QID_BITS-1:0]          egress_own_cqid,
  input  logic [1:0]                        egress_evict_valid,
  input  logic [1:0][LINE_ADDR_BITS-1:0]    egress_evict_addr,
  input  logic [1:0][QID_BITS-1:0]          egress_evict_cqid,
  input  logic [1:0]                        egress_data_valid,
  input  logic [1:0][QID_BITS-1:0]          egress_data_qid,
  input  logic [1:0]                        egress_data_bogus,
  input  logic [1:0][LINE_BITS-1:0]         egress_data_data,
  input  logic [1:0]                        egress_rsp_valid,
  input  logic [1:0][2:0]                   egress_rsp_opcode,
  input  logic [1:0][QID_BITS-1:0]          egress_rsp_uqid,

  // requests and grants of the slices
  input  logic [SLICES-1:0]             request_own,
  input  logic [SLICES-1:0]             request_evict,
  input  logic [SLICES-1:0]             request_data,
  input  logic [SLICES-1:0]             request_rsp,
  output logic [SLICES-1:0]             grant_own,
  output logic [SLICES-1:0]             grant_evict,
  output logic [SLICES-1:0]             grant_data,
  output logic [SLICES-1:0]             grant_rsp,

  // events
  output logic                          snoop_event,
  output logic                          writeback_event
);

  localparam int LANES = 4;
  localparam int LANE_OWN = 0;
  localparam int LANE_EVICT = 1;
  localparam int LANE_DATA = 2;
  localparam int LANE_RSP = 3;
  localparam int COLUMNS = 4;
  localparam int COUNT_BITS = 7;
  localparam int LINK_CREDIT_BITS = 6;

  // link to slices

  // link input registers
  logic                      snoop_in_valid;
  logic [LINE_ADDR_BITS-1:0] snoop_in_addr;
  logic [QID_BITS-1:0]       snoop_in_uqid;
  logic [1:0]                response_in_valid;
  logic [5:0]                response_in_opcode;
  logic [2*QID_BITS-1:0]     response_in_cqid;
  logic [2*QID_BITS-1:0]     response_in_uqid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_in_valid <= 1'b0;
      response_in_valid <= '0;
    end else begin
      snoop_in_valid <= lnk_h2d_req_valid;
      response_in_valid <= lnk_h2d_rsp_valid;
    end
  end

  // The payload registers load only with their valid, so their clocks are
  // gated on the valids straight from the ports.
  logic snoop_in_clk;
  logic response_in_clk;

  tub_clock_gate u_snoop_in_gate (
    .clk         (clk),
    .enable      (lnk_h2d_req_valid),
    .test_enable (test_enable),
    .gated_clk   (snoop_in_clk)
  );

  tub_clock_gate u_response_in_gate (
    .clk         (clk),
    .enable      (|lnk_h2d_rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (response_in_clk)
  );

  always_ff @(posedge snoop_in_clk) begin
    if (lnk_h2d_req_valid) begin
      snoop_in_addr <= lnk_h2d_req_addr;
      snoop_in_uqid <= lnk_h2d_req_uqid;
    end
  end

  always_ff @(posedge response_in_clk) begin
    if (|lnk_h2d_rsp_valid) begin
      response_in_opcode <= lnk_h2d_rsp_opcode;
      response_in_cqid <= lnk_h2d_rsp_cqid;
      response_in_uqid <= lnk_h2d_rsp_uqid;
    end
  end

  // Host register, one stage between the east edge and the slices, in four equal
  // copies: one for the two slices of each column, so that each copy lies at its
  // column and no wire from it to a slice crosses more than one column.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_host
    logic [1:0]                snp_valid_q;
    logic                      snp_column;
    logic [LINE_ADDR_BITS-1:0] snp_addr_q;
    logic [QID_BITS-1:0]       snp_uqid_q;
    logic [1:0]                rsp_valid_q;
    logic [5:0]                rsp_opcode_q;
    logic [2*QID_BITS-1:0]     rsp_cqid_q;
    logic [2*QID_BITS-1:0]     rsp_uqid_q;

    // Only the slice that the address selects can hold the line, so the other
    // slices never see the snoop and keep their snoop clocks closed.
    assign snp_column = snoop_in_valid && (snoop_in_addr[1:0] == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snp_valid_q <= '0;
        rsp_valid_q <= '0;
      end else begin
        snp_valid_q[0] <= snp_column && !snoop_in_addr[2];
        snp_valid_q[1] <= snp_column && snoop_in_addr[2];
        rsp_valid_q <= response_in_valid;
      end
    end

    logic snp_clk;
    logic rsp_clk;

    tub_clock_gate u_snp_gate (
      .clk         (clk),
      .enable      (snp_column),
      .test_enable (test_enable),
      .gated_clk   (snp_clk)
    );

    tub_clock_gate u_rsp_gate (
      .clk         (clk),
      .enable      (|response_in_valid),
      .test_enable (test_enable),
      .gated_clk   (rsp_clk)
    );

    always_ff @(posedge snp_clk) begin
      if (snp_column) begin
        snp_addr_q <= snoop_in_addr;
        snp_uqid_q <= snoop_in_uqid;
      end
    end

    always_ff @(posedge rsp_clk) begin
      if (|response_in_valid) begin
        rsp_opcode_q <= response_in_opcode;
        rsp_cqid_q <= response_in_cqid;
        rsp_uqid_q <= response_in_uqid;
      end
    end

    assign host_snp_valid[c] = snp_valid_q[0];
    assign host_snp_valid[c + COLUMNS] = snp_valid_q[1];
    assign host_snp_addr[c] = snp_addr_q;
    assign host_snp_uqid[c] = snp_uqid_q;
    assign host_rsp_valid[c] = rsp_valid_q;
    assign host_rsp_opcode[c] = rsp_opcode_q;
    assign host_rsp_cqid[c] = rsp_cqid_q;
    assign host_rsp_uqid[c] = rsp_uqid_q;
  end

  assign snoop_event = snoop_in_valid;

  // requests and grants

  // request input registers, in the lane blocks below
  logic [LANES-1:0][SLICES-1:0] request_in;
  logic [LANES-1:0][SLICES-1:0] request_seen;

  assign request_in[LANE_OWN] = request_own;
  assign request_in[LANE_EVICT] = request_evict;
  assign request_in[LANE_DATA] = request_data;
  assign request_in[LANE_RSP] = request_rsp;

  // Link credits are counted straight from the ports, without an input
  // register, because every cycle in the credit loop costs link credits at
  // full rate.
  logic [1:0] request_credit_in;
  logic       response_credit_in;
  logic       data_credit_in;

  assign request_credit_in = lnk_d2h_req_credit;
  assign response_credit_in = lnk_d2h_rsp_credit;
  assign data_credit_in = lnk_d2h_data_credit;

  // queued messages per lane and slice
  logic [LANES-1:0][SLICES-1:0][COUNT_BITS-1:0] queued;
  logic [LANES-1:0][SLICES-1:0]                 waiting;

  // A slice whose count, with the message in the request register, reaches
  // URGENT_COUNT goes ahead of the other slices of its row, and its row ahead of
  // the other row. Its staging places come back only with its grants, so plain
  // round robin starves a slice that takes a third of the stream or more.
  // The request register is counted at once to take a cycle out of that loop.
  // A slice that has waited URGENT_AGE cycles since its last grant is urgent as
  // well, so that a lone message is not held behind the backlog of the others
  // for as long as the link's credits come slower than they ask.
  localparam int URGENT_COUNT = 2;
  localparam int URGENT_AGE = 31;
  localparam int AGE_BITS = $clog2(URGENT_AGE + 1);

  logic [LANES-1:0][SLICES-1:0] urgent;
  logic [LANES-1:0][SLICES-1:0] candidate;
  logic [LANES-1:0][1:0]        row_urgent;
  logic [LANES-1:0][SLICES-1:0][AGE_BITS-1:0] age;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        waiting[l][s] = (queued[l][s] != '0) || request_seen[l][s];
        urgent[l][s] = (queued[l][s] >= COUNT_BITS'(URGENT_COUNT))
                       || (request_seen[l][s] && queued[l][s] == COUNT_BITS'(URGENT_COUNT - 1))
                       || (age[l][s] == AGE_BITS'(URGENT_AGE));
      end
      for (int r = 0; r < 2; r++) begin
        row_urgent[l][r] = |urgent[l][r*COLUMNS +: COLUMNS];
        if (row_urgent[l][r]) begin
          candidate[l][r*COLUMNS +: COLUMNS] = urgent[l][r*COLUMNS +: COLUMNS];
        end else begin
          candidate[l][r*COLUMNS +: COLUMNS] = waiting[l][r*COLUMNS +: COLUMNS];
        end
      end
    end
  end

  // round robin within each row, over the urgent slices if there are any
  logic [LANES-1:0][1:0][1:0] column_last;
  logic [LANES-1:0][1:0][1:0] column_pick;
  logic [LANES-1:0][1:0]      row_wants;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        row_wants[l][r] = |waiting[l][r*COLUMNS +: COLUMNS];
        column_pick[l][r] = '0;
        for (int k = COLUMNS; k >= 1; k--) begin
          if (candidate[l][r*COLUMNS + int'(2'(column_last[l][r] + 2'(k)))]) begin
            column_pick[l][r] = 2'(column_last[l][r] + 2'(k));
          end
        end
      end
    end
  end

  // link credits
  logic [LINK_CREDIT_BITS-1:0] request_credits;
  logic [LINK_CREDIT_BITS-1:0] response_credits;
  logic [LINK_CREDIT_BITS-1:0] data_credits;
  logic [1:0]                  request_allowed;

  always_comb begin
    if (request_credits >= LINK_CREDIT_BITS'(2)) begin
      request_allowed = 2'd2;
    end else if (request_credits == LINK_CREDIT_BITS'(1)) begin
      request_allowed = 2'd1;
    end else begin
      request_allowed = 2'd0;
    end
  end

  // Request slots: up to two of own south, own north, evict south and evict
  // north, urgent ones first, round robin over the four.
  logic [3:0] request_wants;
  logic [3:0] request_urgent;
  logic [3:0] request_pick;
  logic [1:0] request_pointer;
  logic [1:0] request_pointer_next;
  logic [1:0] request_granted;

  assign request_wants = {row_wants[LANE_EVICT][1], row_wants[LANE_EVICT][0],
                          row_wants[LANE_OWN][1], row_wants[LANE_OWN][0]};
  assign request_urgent = {row_urgent[LANE_EVICT][1], row_urgent[LANE_EVICT][0],
                           row_urgent[LANE_OWN][1], row_urgent[LANE_OWN][0]};

  always_comb begin
    request_pick = '0;
    request_granted = '0;
    request_pointer_next = request_pointer;
    for (int k = 0; k < 4; k++) begin
      if (request_urgent[2'(request_pointer + 2'(k))] && request_granted < request_allowed) begin
        request_pick[2'(request_pointer + 2'(k))] = 1'b1;
        request_granted = request_granted + 2'd1;
        request_pointer_next = 2'(request_pointer + 2'(k) + 2'd1);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (request_wants[2'(request_pointer + 2'(k))] && !request_pick[2'(request_pointer + 2'(k))]
          && request_granted < request_allowed) begin
        request_pick[2'(request_pointer + 2'(k))] = 1'b1;
        request_granted = request_granted + 2'd1;
        request_pointer_next = 2'(request_pointer + 2'(k) + 2'd1);
      end
    end
  end

  // data and response slots: one row per cycle, an urgent data row first,
  // otherwise alternating
  logic       data_pointer;
  logic [1:0] data_pick;
  logic       response_pointer;
  logic [1:0] response_pick;

  logic data_other_first;

  assign data_other_first = row_urgent[LANE_DATA][~data_pointer]
                            || (!row_urgent[LANE_DATA][data_pointer] && row_wants[LANE_DATA][~data_pointer]);

  always_comb begin
    data_pick = '0;
    if (data_credits != '0) begin
      if (data_other_first) begin
        data_pick[~data_pointer] = 1'b1;
      end else if (row_wants[LANE_DATA][data_pointer]) begin
        data_pick[data_pointer] = 1'b1;
      end
    end
  end

  always_comb begin
    response_pick = '0;
    if (response_credits != '0) begin
      if (row_wants[LANE_RSP][~response_pointer]) begin
        response_pick[~response_pointer] = 1'b1;
      end else if (row_wants[LANE_RSP][response_pointer]) begin
        response_pick[response_pointer] = 1'b1;
      end
    end
  end

  // grants of this cycle
  logic [LANES-1:0][1:0]        row_granted;
  logic [LANES-1:0][SLICES-1:0] grant_now;

  assign row_granted[LANE_OWN] = request_pick[1:0];
  assign row_granted[LANE_EVICT] = request_pick[3:2];
  assign row_granted[LANE_DATA] = data_pick;
  assign row_granted[LANE_RSP] = response_pick;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        grant_now[l][s] = row_granted[l][s / COLUMNS] && column_pick[l][s / COLUMNS] == 2'(s % COLUMNS);
      end
    end
  end

  // Clock of the arbiter state. It changes only while a message waits, since a
  // grant needs a waiting message.
  logic count_clk;

  tub_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((|request_seen) | (|waiting) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // arbiter state
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      column_last <= '0;
      request_pointer <= '0;
      data_pointer <= 1'b0;
      response_pointer <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int r = 0; r < 2; r++) begin
          if (row_granted[l][r]) begin
            column_last[l][r] <= column_pick[l][r];
          end
        end
      end
      request_pointer <= request_pointer_next;
      if (|data_pick) begin
        data_pointer <= data_pick[1];
      end
      if (|response_pick) begin
        response_pointer <= response_pick[1];
      end
    end
  end

  // Lane registers: request inputs, message counts, waiting ages and grants.
  // Each lane has its own gate, open while a request comes in, a message
  // waits or a grant is still in the register.
  logic [SLICES-1:0][LANES-1:0] grant_register;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                            lane_clk;
    logic [SLICES-1:0]               lane_granted;
    logic [SLICES-1:0][COUNT_BITS-1:0] lane_queued;
    logic [SLICES-1:0][AGE_BITS-1:0] lane_age;
    logic [SLICES-1:0]               lane_seen;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign grant_register[s][l] = lane_granted[s];
    end

    tub_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((|request_in[l]) | (|waiting[l]) | (|lane_granted) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_seen <= '0;
        lane_queued <= '0;
        lane_age <= '0;
        lane_granted <= '0;
      end else begin
        lane_seen <= request_in[l];
        lane_granted <= grant_now[l];
        for (int s = 0; s < SLICES; s++) begin
          if (request_seen[l][s] != grant_now[l][s]) begin
            lane_queued[s] <= grant_now[l][s] ? lane_queued[s] - 1'b1 : lane_queued[s] + 1'b1;
          end
          if (!waiting[l][s] || grant_now[l][s]) begin
            lane_age[s] <= '0;
          end else if (lane_age[s] != AGE_BITS'(URGENT_AGE)) begin
            lane_age[s] <= lane_age[s] + 1'b1;
          end
        end
      end
    end

    assign request_seen[l] = lane_seen;
    assign queued[l] = lane_queued;
    assign age[l] = lane_age;
  end

  // Expected arrivals: every grant shows up at the east end six cycles after it
  // is decided. A slice leaves its granted slot empty when it has withdrawn
  // the message (a DirtyEvict whose line a snoop took), and the merge then
  // takes back the credit that it reserved at the grant.
  localparam int ARRIVAL_STAGES = 6;

  logic [LANES-1:0][1:0] arrival_expected;
  logic [LANES-1:0][1:0] arrival_seen;
  logic [LANES-1:0][1:0] withdrawn;

  for (genvar l = 0; l < LANES; l++) begin : g_arrival
    tub_delay_line #(
      .STAGES (ARRIVAL_STAGES),
      .WIDTH  (2)
    ) u_arrival_delay (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .data_in     (row_granted[l]),
      .data_out    (arrival_expected[l])
    );
  end

  assign arrival_seen[LANE_OWN] = egress_own_valid;
  assign arrival_seen[LANE_EVICT] = egress_evict_valid;
  assign arrival_seen[LANE_DATA] = egress_data_valid;
  assign arrival_seen[LANE_RSP] = egress_rsp_valid;
  assign withdrawn = arrival_expected & ~arrival_seen;

  // credit counts
  logic [LINK_CREDIT_BITS-1:0] request_credit_sum;
  logic [LINK_CREDIT_BITS-1:0] request_withdrawn;

  assign request_credit_sum = LINK_CREDIT_BITS'(request_credit_in[0]) + LINK_CREDIT_BITS'(request_credit_in[1]);
  assign request_withdrawn = LINK_CREDIT_BITS'(withdrawn[LANE_OWN][0]) + LINK_CREDIT_BITS'(withdrawn[LANE_OWN][1])
                             + LINK_CREDIT_BITS'(withdrawn[LANE_EVICT][0]) + LINK_CREDIT_BITS'(withdrawn[LANE_EVICT][1]);

  // The counts change only on a returned credit, a withdrawn slot or a grant,
  // and a grant needs a waiting message.
  logic credit_clk;

  tub_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      ((|request_credit_in) | response_credit_in | data_credit_in | (|withdrawn) | (|waiting) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      request_credits <= '0;
      response_credits <= '0;
      data_credits <= '0;
    end else begin
      request_credits <= request_credits + request_credit_sum + request_withdrawn - LINK_CREDIT_BITS'(request_granted);
      response_credits <= response_credits + LINK_CREDIT_BITS'(response_credit_in) + LINK_CREDIT_BITS'(|withdrawn[LANE_RSP])
                          - LINK_CREDIT_BITS'(|response_pick);
      data_credits <= data_credits + LINK_CREDIT_BITS'(data_credit_in) + LINK_CREDIT_BITS'(|withdrawn[LANE_DATA])
                      - LINK_CREDIT_BITS'(|data_pick);
    end
  end

  // Grant delay: the slice in column c is 3 - c hops from the east edge, so
  // its grant waits c cycles to give every column the same arrival time.
  logic [SLICES-1:0][LANES-1:0] grant_delayed;

  for (genvar s = 0; s < SLICES; s++) begin : g_grant_delay
    if (s % COLUMNS == 0) begin : g_direct
      assign grant_delayed[s] = grant_register[s];
    end else begin : g_delayed
      tub_delay_line #(
        .STAGES (s % COLUMNS),
        .WIDTH  (LANES)
      ) u_grant_delay (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .data_in     (grant_register[s]),
        .data_out    (grant_delayed[s])
      );
    end
    assign grant_own[s] = grant_delayed[s][LANE_OWN];
    assign grant_evict[s] = grant_delayed[s][LANE_EVICT];
    assign grant_data[s] = grant_delayed[s][LANE_DATA];
    assign grant_rsp[s] = grant_delayed[s][LANE_RSP];
  end

  // egress to the link

  // output valids
  // The reset input falls without waiting for a clock edge, so every valid and
  // the snoop credit return drop with the port reset.
  logic [1:0] request_out_valid;
  logic       data_out_valid;
  logic       response_out_valid;

  assign lnk_d2h_req_valid = request_out_valid & {2{rst_n}};
  assign lnk_d2h_data_valid = data_out_valid & rst_n;
  assign lnk_d2h_rsp_valid = response_out_valid & rst_n;
  assign lnk_h2d_req_credit_return = response_out_valid & rst_n;

  // request slots, filled in the order own south, own north, evict south,
  // evict north
  logic [3:0]                     arrival_valid;
  logic [3:0][LINE_ADDR_BITS-1:0] arrival_addr;
  logic [3:0][QID_BITS-1:0]       arrival_cqid;
  logic [3:0][2:0]                arrival_opcode;
  logic [1:0]                     slot_valid;
  logic [1:0][1:0]                slot_source;

  assign arrival_valid = {egress_evict_valid[1], egress_evict_valid[0],
                          egress_own_valid[1], egress_own_valid[0]};
  assign arrival_addr = {egress_evict_addr[1], egress_evict_addr[0],
                         egress_own_addr[1], egress_own_addr[0]};
  assign arrival_cqid = {egress_evict_cqid[1], egress_evict_cqid[0],
                         egress_own_cqid[1], egress_own_cqid[0]};
  assign arrival_opcode = {DIRTY_EVICT, DIRTY_EVICT, RD_OWN_NO_DATA, RD_OWN_NO_DATA};

  // Grants are limited to two per cycle, so at most two messages arrive: slot 0
  // takes the first, slot 1 the last.
  always_comb begin
    slot_source[0] = '0;
    for (int k = 3; k >= 0; k--) begin
      if (arrival_valid[k]) begin
        slot_source[0] = 2'(k);
      end
    end
    slot_source[1] = '0;
    for (int k = 0; k < 4; k++) begin
      if (arrival_valid[k]) begin
        slot_source[1] = 2'(k);
      end
    end
    slot_valid[0] = |arrival_valid;
    slot_valid[1] = |arrival_valid && slot_source[1] != slot_source[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_out_valid <= '0;
      lnk_d2h_req_opcode <= '0;
    end else begin
      request_out_valid <= slot_valid;
      for (int k = 0; k < 2; k++) begin
        if (slot_valid[k]) begin
          lnk_d2h_req_opcode[k*3 +: 3] <= arrival_opcode[slot_source[k]];
        end
      end
    end
  end

  logic request_clk;

  tub_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (|arrival_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (slot_valid[k]) begin
        lnk_d2h_req_addr[k*LINE_ADDR_BITS +: LINE_ADDR_BITS] <= arrival_addr[slot_source[k]];
        lnk_d2h_req_cqid[k*QID_BITS +: QID_BITS] <= arrival_cqid[slot_source[k]];
      end
    end
  end

  // data, on its own gated clock
  logic data_clk;

  tub_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|egress_data_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out_valid <= 1'b0;
    end else begin
      data_out_valid <= |egress_data_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (egress_data_valid[1]) begin
      lnk_d2h_data_qid <= egress_data_qid[1];
      lnk_d2h_data_bogus <= egress_data_bogus[1];
      lnk_d2h_data_data <= egress_data_data[1];
    end else if (egress_data_valid[0]) begin
      lnk_d2h_data_qid <= egress_data_qid[0];
      lnk_d2h_data_bogus <= egress_data_bogus[0];
      lnk_d2h_data_data <= egress_data_data[0];
    end
  end

  assign writeback_event = data_out_valid;

  // snoop responses, each returning one snoop credit as it leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_out_valid <= 1'b0;
      lnk_d2h_rsp_opcode <= '0;
    end else begin
      response_out_valid <= |egress_rsp_valid;
      if (egress_rsp_valid[1]) begin
        lnk_d2h_rsp_opcode <= egress_rsp_opcode[1];
      end else if (egress_rsp_valid[0]) begin
        lnk_d2h_rsp_opcode <= egress_rsp_opcode[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_rsp_valid[1]) begin
      lnk_d2h_rsp_uqid <= egress_rsp_uqid[1];
    end else if (egress_rsp_valid[0]) begin
      lnk_d2h_rsp_uqid <= egress_rsp_uqid[0];
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((arrival_seen & ~arrival_expected) == '0)
        else $error("egress message arrived in a slot that was not granted");
      assert ($countones(arrival_valid) <= 2)
        else $error("more than two D2H requests arrived in one cycle");
      assert (!(&egress_data_valid))
        else $error("data arrived from both rows in one cycle");
      assert (!(&egress_rsp_valid))
        else $error("snoop responses arrived from both rows in one cycle");
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < SLICES; s++) begin
          assert (!(request_seen[l][s] && queued[l][s] == '1))
            else $error("message count of slice %0d lane %0d overflows", s, l);
        end
      end
      assert (request_credits <= LINK_CREDIT_BITS'(LINK_CREDIT_MAX))
        else $error("D2H request credits above the limit");
      assert (response_credits <= LINK_CREDIT_BITS'(LINK_CREDIT_MAX))
        else $error("D2H response credits above the limit");
      assert (data_credits <= LINK_CREDIT_BITS'(LINK_CREDIT_MAX))
        else $error("D2H data credits above the limit");
    end
  end

endmodule
