// Line data of one slice: two macros on one address, the write data register and a
// queue of six data-lane messages. The port takes a line write first, then a snoop
// read, then a write-back read. A read reserves its message slot when it starts, and
// the slot is filled from the macros in the next cycle.
module tub_data_store
  import tub_pkg::*;
(
  input  logic                  clk,
  input  logic                  data_clk,
  input  logic                  rst_n,

  // line from the stream register
  input  logic                  line_capture,
  input  logic [LINE_BITS-1:0]  line_data,
  input  logic                  line_pending,
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_index,

  // reads
  input  logic                  snoop_read_request,
  input  logic [ENTRY_BITS-1:0] snoop_read_entry,
  input  logic [QID_BITS-1:0]   snoop_read_qid,
  output logic                  snoop_read_accept,
  input  logic                  pull_read_request,
  input  logic [ENTRY_BITS-1:0] pull_read_entry,
  input  logic [QID_BITS-1:0]   pull_read_qid,
  input  logic                  pull_read_bogus,
  output logic                  pull_read_accept,

  // data lane
  input  logic                  grant_data,
  output logic                  request_data,
  output logic                  read_inflight,
  output logic                  data_valid,
  output logic [QID_BITS-1:0]   data_qid,
  output logic                  data_bogus,
  output logic [LINE_BITS-1:0]  data_line
);

  // The data lane's round trip from request to grant is about ten cycles in column 3,
  // which at half a line per cycle, the most that one slice writes back, needs five
  // messages. The sixth covers a grant that the row's lane gives another slice first.
  localparam int MESSAGES = 6;
  localparam int POINTER_BITS = $clog2(MESSAGES);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [LINE_BITS-1:0]  write_data_q;
  logic [HALF_BITS-1:0]  read_low;
  logic [HALF_BITS-1:0]  read_high;
  logic                  read_issue;
  logic                  read_inflight_q;
  logic                  port_enable;
  logic [ENTRY_BITS-1:0] port_address;
  logic [COUNT_BITS-1:0]   reserved_q;
  logic [POINTER_BITS-1:0] issue_pointer_q;
  logic [POINTER_BITS-1:0] capture_pointer_q;
  logic [POINTER_BITS-1:0] grant_pointer_q;

  // write data register
  always_ff @(posedge data_clk) begin
    if (line_capture) begin
      write_data_q <= line_data;
    end
  end

  // port arbitration: a line in the decision stage keeps the port even when it is dropped,
  // so that reads wait on a register rather than on the line's compare
  assign read_issue = !line_pending && ((reserved_q != COUNT_BITS'(MESSAGES)) || grant_data)
                      && (snoop_read_request || pull_read_request);
  assign snoop_read_accept = read_issue && snoop_read_request;
  assign pull_read_accept = read_issue && !snoop_read_request;
  assign port_enable = write_enable || read_issue;

  always_comb begin
    if (line_pending) begin
      port_address = write_index;
    end else if (snoop_read_request) begin
      port_address = snoop_read_entry;
    end else begin
      port_address = pull_read_entry;
    end
  end

  tub_sram u_sram_low (
    .clk        (clk),
    .enable     (port_enable),
    .write      (write_enable),
    .address    (port_address),
    .write_data (write_data_q[HALF_BITS-1:0]),
    .read_data  (read_low)
  );

  tub_sram u_sram_high (
    .clk        (clk),
    .enable     (port_enable),
    .write      (write_enable),
    .address    (port_address),
    .write_data (write_data_q[LINE_BITS-1:HALF_BITS]),
    .read_data  (read_high)
  );

  // slot pointers wrap at MESSAGES, which need not be a power of two
  logic [POINTER_BITS-1:0] issue_pointer_next;
  logic [POINTER_BITS-1:0] grant_pointer_next;

  assign issue_pointer_next = (issue_pointer_q == POINTER_BITS'(MESSAGES - 1)) ? '0 : issue_pointer_q + 1'b1;
  assign grant_pointer_next = (grant_pointer_q == POINTER_BITS'(MESSAGES - 1)) ? '0 : grant_pointer_q + 1'b1;

  // The request leaves with the read, a cycle before the data reaches its slot. A grant
  // is registered on both sides of the merge, so it cannot come back before the data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_inflight_q <= 1'b0;
      request_data <= 1'b0;
      reserved_q <= '0;
      issue_pointer_q <= '0;
      capture_pointer_q <= '0;
      grant_pointer_q <= '0;
    end else begin
      if (read_issue || read_inflight_q) begin
        read_inflight_q <= read_issue;
      end
      if (read_issue || request_data) begin
        request_data <= read_issue;
      end
      if (read_issue != grant_data) begin
        reserved_q <= read_issue ? reserved_q + 1'b1 : reserved_q - 1'b1;
      end
      if (read_issue) begin
        issue_pointer_q <= issue_pointer_next;
        capture_pointer_q <= issue_pointer_q;
      end
      if (grant_data) begin
        grant_pointer_q <= grant_pointer_next;
      end
    end
  end

  // message queue
  logic [QID_BITS-1:0]  message_qid [MESSAGES];
  logic                 message_bogus [MESSAGES];
  logic [LINE_BITS-1:0] message_line [MESSAGES];

  always_ff @(posedge clk) begin
    if (read_issue) begin
      message_qid[issue_pointer_q] <= snoop_read_request ? snoop_read_qid : pull_read_qid;
      message_bogus[issue_pointer_q] <= !snoop_read_request && pull_read_bogus;
    end
  end

  always_ff @(posedge data_clk) begin
    if (read_inflight_q) begin
      message_line[capture_pointer_q] <= {read_high, read_low};
    end
  end

  // head message, read by compare so that the unused pointer values select nothing
  always_comb begin
    data_qid = message_qid[0];
    data_bogus = message_bogus[0];
    data_line = message_line[0];
    for (int m = 1; m < MESSAGES; m++) begin
      if (grant_pointer_q == POINTER_BITS'(m)) begin
        data_qid = message_qid[m];
        data_bogus = message_bogus[m];
        data_line = message_line[m];
      end
    end
  end

  assign data_valid = (reserved_q != '0);
  assign read_inflight = read_inflight_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      grant_without_data: assert (!(grant_data && reserved_q == '0));
    end
  end

endmodule
