// Sonorant-TUB top level
//
// Eight slices sit in two rows of four: slices 0 to 3 form the south row and
// 4 to 7 the north row, west to east. The distributor feeds the stream into
// the west end of both rows, the egress chains end at the link merge on the
// east edge, and the coordinator in the center channel collects the votes and
// returns the outcome to all slices at once.
module tub
  import tub_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  // fabric requests
  input  logic                          fab_req_valid,
  output logic                          fab_req_ready,
  input  logic [ADDR_BITS-1:0]          fab_req_addr,
  input  logic [LINE_BITS-1:0]          fab_req_data,
  input  logic [TAG_BITS-1:0]           fab_req_tag,
  input  logic                          fab_req_last,

  // fabric completions
  output logic                          fab_cpl_valid,
  input  logic                          fab_cpl_ready,
  output logic [TAG_BITS-1:0]           fab_cpl_tag,
  output logic [1:0]                    fab_cpl_status,

  // link H2D request (snoop)
  input  logic                          lnk_h2d_req_valid,
  // all three snoops invalidate, so the opcode is not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                    lnk_h2d_req_opcode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LINE_ADDR_BITS-1:0]     lnk_h2d_req_addr,
  input  logic [QID_BITS-1:0]           lnk_h2d_req_uqid,
  output logic                          lnk_h2d_req_credit_return,

  // link H2D response
  input  logic [1:0]                    lnk_h2d_rsp_valid,
  input  logic [5:0]                    lnk_h2d_rsp_opcode,
  input  logic [2*QID_BITS-1:0]         lnk_h2d_rsp_cqid,
  input  logic [2*QID_BITS-1:0]         lnk_h2d_rsp_uqid,

  // link D2H request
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

  // APB
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // test
  input  logic                          tclk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  // the top's own chains (64 to 67) are connected when the flow stitches them
  // verilator lint_off UNUSEDSIGNAL
  input  logic [67:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [67:0]                   scan_out,
  output logic [1:0]                    tclk_phase
);

  // test clocks
  logic [3:0] tclk_group;
  logic       shift_select;

  tub_test_clock u_test_clock (
    .tclk       (tclk),
    .test_mode  (test_mode),
    .tclk_group (tclk_group),
    .tclk_phase (tclk_phase)
  );

  assign shift_select = test_mode & scan_en;

  // clocks of the top's own registers
  logic core_clock;
  logic apb_clock;

  tub_clock_mux u_core_clock_mux (
    .clk_a    (clk),
    .clk_b    (tclk_group[0]),
    .select_b (shift_select),
    .clk_out  (core_clock)
  );

  tub_clock_mux u_apb_clock_mux (
    .clk_a    (pclk),
    .clk_b    (tclk_group[0]),
    .select_b (shift_select),
    .clk_out  (apb_clock)
  );

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  tub_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  tub_reset_sync u_apb_reset_sync (
    .clk         (apb_clock),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // top scan chains, tied low until stitching
  assign scan_out[67:64] = '0;

  // slice stream
  logic [SLICES-1:0]                      stream_in_valid;
  logic [SLICES-1:0]                      stream_in_close;
  logic [SLICES-1:0][TAG_BITS-1:0]        stream_in_tag;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  stream_in_addr;
  logic [SLICES-1:0][LINE_BITS-1:0]       stream_in_data;
  // The stream leaving the east end of each row (slices 3 and 7) is not read.
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0]                      stream_out_valid;
  logic [SLICES-1:0]                      stream_out_close;
  logic [SLICES-1:0][TAG_BITS-1:0]        stream_out_tag;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  stream_out_addr;
  logic [SLICES-1:0][LINE_BITS-1:0]       stream_out_data;
  // verilator lint_on UNUSEDSIGNAL

  // slice egress
  logic [SLICES-1:0]                      egress_in_own_valid;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  egress_in_own_addr;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_in_own_cqid;
  logic [SLICES-1:0]                      egress_in_evict_valid;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  egress_in_evict_addr;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_in_evict_cqid;
  logic [SLICES-1:0]                      egress_in_data_valid;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_in_data_qid;
  logic [SLICES-1:0]                      egress_in_data_bogus;
  logic [SLICES-1:0][LINE_BITS-1:0]       egress_in_data_data;
  logic [SLICES-1:0]                      egress_in_rsp_valid;
  logic [SLICES-1:0][2:0]                 egress_in_rsp_opcode;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_in_rsp_uqid;
  logic [SLICES-1:0]                      egress_out_own_valid;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  egress_out_own_addr;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_out_own_cqid;
  logic [SLICES-1:0]                      egress_out_evict_valid;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  egress_out_evict_addr;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_out_evict_cqid;
  logic [SLICES-1:0]                      egress_out_data_valid;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_out_data_qid;
  logic [SLICES-1:0]                      egress_out_data_bogus;
  logic [SLICES-1:0][LINE_BITS-1:0]       egress_out_data_data;
  logic [SLICES-1:0]                      egress_out_rsp_valid;
  logic [SLICES-1:0][2:0]                 egress_out_rsp_opcode;
  logic [SLICES-1:0][QID_BITS-1:0]        egress_out_rsp_uqid;

  // host messages, one copy for the two slices of each column
  logic [SLICES-1:0]                      host_snp_valid;
  logic [3:0][LINE_ADDR_BITS-1:0]         host_snp_addr;
  logic [3:0][QID_BITS-1:0]               host_snp_uqid;
  logic [3:0][1:0]                        host_rsp_valid;
  logic [3:0][5:0]                        host_rsp_opcode;
  logic [3:0][2*QID_BITS-1:0]             host_rsp_cqid;
  logic [3:0][2*QID_BITS-1:0]             host_rsp_uqid;

  // votes and outcomes
  logic [SLICES-1:0][TAGS-1:0]            vote_ready;
  logic [SLICES-1:0][TAGS-1:0]            vote_abort_snoop;
  logic [SLICES-1:0][TAGS-1:0]            vote_abort_conflict;
  logic [TAGS-1:0]                        outcome_commit;
  logic [TAGS-1:0]                        outcome_abort;

  // credits, requests and grants
  logic [SLICES-1:0][CREDIT_BITS-1:0]     credit_count;
  logic [SLICES-1:0]                      credit_pending;
  logic [SLICES-1:0]                      request_own;
  logic [SLICES-1:0]                      request_evict;
  logic [SLICES-1:0]                      request_data;
  logic [SLICES-1:0]                      request_rsp;
  logic [SLICES-1:0]                      grant_own;
  logic [SLICES-1:0]                      grant_evict;
  logic [SLICES-1:0]                      grant_data;
  logic [SLICES-1:0]                      grant_rsp;

  // distributor
  logic                      stream_south_valid;
  logic                      stream_north_valid;
  logic                      stream_close;
  logic [TAG_BITS-1:0]       stream_tag;
  logic [LINE_ADDR_BITS-1:0] stream_addr;
  logic [LINE_BITS-1:0]      stream_data;
  logic                      fabric_enable;
  logic                      taken_valid;
  logic [TAG_BITS-1:0]       taken_tag;
  logic                      notice_valid;
  logic [TAG_BITS-1:0]       notice_tag;
  logic                      notice_last;
  logic                      notice_capacity;
  logic                      line_event;

  tub_distributor u_distributor (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_addr       (fab_req_addr),
    .fab_req_data       (fab_req_data),
    .fab_req_tag        (fab_req_tag),
    .fab_req_last       (fab_req_last),
    .fabric_enable      (fabric_enable),
    .stream_south_valid (stream_south_valid),
    .stream_north_valid (stream_north_valid),
    .stream_close       (stream_close),
    .stream_tag         (stream_tag),
    .stream_addr        (stream_addr),
    .stream_data        (stream_data),
    .credit_count       (credit_count),
    .credit_pending     (credit_pending),
    .taken_valid        (taken_valid),
    .taken_tag          (taken_tag),
    .notice_valid       (notice_valid),
    .notice_tag         (notice_tag),
    .notice_last        (notice_last),
    .notice_capacity    (notice_capacity),
    .line_event         (line_event)
  );

  // coordinator
  logic            commit_event;
  logic            abort_event;
  logic [TAGS-1:0] open_tags;

  tub_coordinator u_coordinator (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .vote_ready          (vote_ready),
    .vote_abort_snoop    (vote_abort_snoop),
    .vote_abort_conflict (vote_abort_conflict),
    .taken_valid         (taken_valid),
    .taken_tag           (taken_tag),
    .notice_valid        (notice_valid),
    .notice_tag          (notice_tag),
    .notice_last         (notice_last),
    .notice_capacity     (notice_capacity),
    .outcome_commit      (outcome_commit),
    .outcome_abort       (outcome_abort),
    .commit_event        (commit_event),
    .abort_event         (abort_event),
    .fab_cpl_valid       (fab_cpl_valid),
    .fab_cpl_ready       (fab_cpl_ready),
    .fab_cpl_tag         (fab_cpl_tag),
    .fab_cpl_status      (fab_cpl_status),
    .open_tags           (open_tags)
  );

  // link merge
  logic snoop_event;
  logic writeback_event;

  tub_link_merge u_link_merge (
    .clk                       (core_clock),
    .rst_n                     (core_reset_n),
    .test_enable               (scan_en),
    .lnk_h2d_req_valid         (lnk_h2d_req_valid),
    .lnk_h2d_req_addr          (lnk_h2d_req_addr),
    .lnk_h2d_req_uqid          (lnk_h2d_req_uqid),
    .lnk_h2d_req_credit_return (lnk_h2d_req_credit_return),
    .lnk_h2d_rsp_valid         (lnk_h2d_rsp_valid),
    .lnk_h2d_rsp_opcode        (lnk_h2d_rsp_opcode),
    .lnk_h2d_rsp_cqid          (lnk_h2d_rsp_cqid),
    .lnk_h2d_rsp_uqid          (lnk_h2d_rsp_uqid),
    .lnk_d2h_req_valid         (lnk_d2h_req_valid),
    .lnk_d2h_req_opcode        (lnk_d2h_req_opcode),
    .lnk_d2h_req_addr          (lnk_d2h_req_addr),
    .lnk_d2h_req_cqid          (lnk_d2h_req_cqid),
    .lnk_d2h_req_credit        (lnk_d2h_req_credit),
    .lnk_d2h_rsp_valid         (lnk_d2h_rsp_valid),
    .lnk_d2h_rsp_opcode        (lnk_d2h_rsp_opcode),
    .lnk_d2h_rsp_uqid          (lnk_d2h_rsp_uqid),
    .lnk_d2h_rsp_credit        (lnk_d2h_rsp_credit),
    .lnk_d2h_data_valid        (lnk_d2h_data_valid),
    .lnk_d2h_data_qid          (lnk_d2h_data_qid),
    .lnk_d2h_data_bogus        (lnk_d2h_data_bogus),
    .lnk_d2h_data_data         (lnk_d2h_data_data),
    .lnk_d2h_data_credit       (lnk_d2h_data_credit),
    .host_snp_valid            (host_snp_valid),
    .host_snp_addr             (host_snp_addr),
    .host_snp_uqid             (host_snp_uqid),
    .host_rsp_valid            (host_rsp_valid),
    .host_rsp_opcode           (host_rsp_opcode),
    .host_rsp_cqid             (host_rsp_cqid),
    .host_rsp_uqid             (host_rsp_uqid),
    .egress_own_valid          ({egress_out_own_valid[7], egress_out_own_valid[3]}),
    .egress_own_addr           ({egress_out_own_addr[7], egress_out_own_addr[3]}),
    .egress_own_cqid           ({egress_out_own_cqid[7], egress_out_own_cqid[3]}),
    .egress_evict_valid        ({egress_out_evict_valid[7], egress_out_evict_valid[3]}),
    .egress_evict_addr         ({egress_out_evict_addr[7], egress_out_evict_addr[3]}),
    .egress_evict_cqid         ({egress_out_evict_cqid[7], egress_out_evict_cqid[3]}),
    .egress_data_valid         ({egress_out_data_valid[7], egress_out_data_valid[3]}),
    .egress_data_qid           ({egress_out_data_qid[7], egress_out_data_qid[3]}),
    .egress_data_bogus         ({egress_out_data_bogus[7], egress_out_data_bogus[3]}),
    .egress_data_data          ({egress_out_data_data[7], egress_out_data_data[3]}),
    .egress_rsp_valid          ({egress_out_rsp_valid[7], egress_out_rsp_valid[3]}),
    .egress_rsp_opcode         ({egress_out_rsp_opcode[7], egress_out_rsp_opcode[3]}),
    .egress_rsp_uqid           ({egress_out_rsp_uqid[7], egress_out_rsp_uqid[3]}),
    .request_own               (request_own),
    .request_evict             (request_evict),
    .request_data              (request_data),
    .request_rsp               (request_rsp),
    .grant_own                 (grant_own),
    .grant_evict               (grant_evict),
    .grant_data                (grant_data),
    .grant_rsp                 (grant_rsp),
    .snoop_event               (snoop_event),
    .writeback_event           (writeback_event)
  );

  // registers
  tub_registers u_registers (
    .pclk            (apb_clock),
    .presetn         (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .fabric_enable   (fabric_enable),
    .open_tags       (open_tags),
    .line_event      (line_event),
    .commit_event    (commit_event),
    .abort_event     (abort_event),
    .snoop_event     (snoop_event),
    .writeback_event (writeback_event)
  );

  // row entries and egress starts
  for (genvar k = 0; k < SLICES; k++) begin : g_chain
    if (k % 4 == 0) begin : g_west
      assign stream_in_valid[k] = (k == 0) ? stream_south_valid : stream_north_valid;
      assign stream_in_close[k] = stream_close;
      assign stream_in_tag[k] = stream_tag;
      assign stream_in_addr[k] = stream_addr;
      assign stream_in_data[k] = stream_data;
      assign egress_in_own_valid[k] = 1'b0;
      assign egress_in_own_addr[k] = '0;
      assign egress_in_own_cqid[k] = '0;
      assign egress_in_evict_valid[k] = 1'b0;
      assign egress_in_evict_addr[k] = '0;
      assign egress_in_evict_cqid[k] = '0;
      assign egress_in_data_valid[k] = 1'b0;
      assign egress_in_data_qid[k] = '0;
      assign egress_in_data_bogus[k] = 1'b0;
      assign egress_in_data_data[k] = '0;
      assign egress_in_rsp_valid[k] = 1'b0;
      assign egress_in_rsp_opcode[k] = '0;
      assign egress_in_rsp_uqid[k] = '0;
    end else begin : g_east
      assign stream_in_valid[k] = stream_out_valid[k-1];
      assign stream_in_close[k] = stream_out_close[k-1];
      assign stream_in_tag[k] = stream_out_tag[k-1];
      assign stream_in_addr[k] = stream_out_addr[k-1];
      assign stream_in_data[k] = stream_out_data[k-1];
      assign egress_in_own_valid[k] = egress_out_own_valid[k-1];
      assign egress_in_own_addr[k] = egress_out_own_addr[k-1];
      assign egress_in_own_cqid[k] = egress_out_own_cqid[k-1];
      assign egress_in_evict_valid[k] = egress_out_evict_valid[k-1];
      assign egress_in_evict_addr[k] = egress_out_evict_addr[k-1];
      assign egress_in_evict_cqid[k] = egress_out_evict_cqid[k-1];
      assign egress_in_data_valid[k] = egress_out_data_valid[k-1];
      assign egress_in_data_qid[k] = egress_out_data_qid[k-1];
      assign egress_in_data_bogus[k] = egress_out_data_bogus[k-1];
      assign egress_in_data_data[k] = egress_out_data_data[k-1];
      assign egress_in_rsp_valid[k] = egress_out_rsp_valid[k-1];
      assign egress_in_rsp_opcode[k] = egress_out_rsp_opcode[k-1];
      assign egress_in_rsp_uqid[k] = egress_out_rsp_uqid[k-1];
    end
  end

  // slices
  // Shift groups: group 0 holds the top and slices 0 and 6, group 1 slices 1
  // and 7, group 2 slices 2 and 4, group 3 slices 3 and 5, so that neighbours
  // never shift together.
  tub_slice u_slice0 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd0),
    .stream_in_valid        (stream_in_valid[0]),
    .stream_in_close        (stream_in_close[0]),
    .stream_in_tag          (stream_in_tag[0]),
    .stream_in_addr         (stream_in_addr[0]),
    .stream_in_data         (stream_in_data[0]),
    .stream_out_valid       (stream_out_valid[0]),
    .stream_out_close       (stream_out_close[0]),
    .stream_out_tag         (stream_out_tag[0]),
    .stream_out_addr        (stream_out_addr[0]),
    .stream_out_data        (stream_out_data[0]),
    .egress_in_own_valid    (egress_in_own_valid[0]),
    .egress_in_own_addr     (egress_in_own_addr[0]),
    .egress_in_own_cqid     (egress_in_own_cqid[0]),
    .egress_in_evict_valid  (egress_in_evict_valid[0]),
    .egress_in_evict_addr   (egress_in_evict_addr[0]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[0]),
    .egress_in_data_valid   (egress_in_data_valid[0]),
    .egress_in_data_qid     (egress_in_data_qid[0]),
    .egress_in_data_bogus   (egress_in_data_bogus[0]),
    .egress_in_data_data    (egress_in_data_data[0]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[0]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[0]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[0]),
    .egress_out_own_valid   (egress_out_own_valid[0]),
    .egress_out_own_addr    (egress_out_own_addr[0]),
    .egress_out_own_cqid    (egress_out_own_cqid[0]),
    .egress_out_evict_valid (egress_out_evict_valid[0]),
    .egress_out_evict_addr  (egress_out_evict_addr[0]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[0]),
    .egress_out_data_valid  (egress_out_data_valid[0]),
    .egress_out_data_qid    (egress_out_data_qid[0]),
    .egress_out_data_bogus  (egress_out_data_bogus[0]),
    .egress_out_data_data   (egress_out_data_data[0]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[0]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[0]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[0]),
    .host_snp_valid         (host_snp_valid[0]),
    .host_snp_addr          (host_snp_addr[0]),
    .host_snp_uqid          (host_snp_uqid[0]),
    .host_rsp_valid         (host_rsp_valid[0]),
    .host_rsp_opcode        (host_rsp_opcode[0]),
    .host_rsp_cqid          (host_rsp_cqid[0]),
    .host_rsp_uqid          (host_rsp_uqid[0]),
    .vote_ready             (vote_ready[0]),
    .vote_abort_snoop       (vote_abort_snoop[0]),
    .vote_abort_conflict    (vote_abort_conflict[0]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[0]),
    .credit_pending         (credit_pending[0]),
    .request_own            (request_own[0]),
    .request_evict          (request_evict[0]),
    .request_data           (request_data[0]),
    .request_rsp            (request_rsp[0]),
    .grant_own              (grant_own[0]),
    .grant_evict            (grant_evict[0]),
    .grant_data             (grant_data[0]),
    .grant_rsp              (grant_rsp[0]),
    .scan_clk               (tclk_group[0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:0]),
    .scan_out               (scan_out[7:0])
  );

  tub_slice u_slice1 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd1),
    .stream_in_valid        (stream_in_valid[1]),
    .stream_in_close        (stream_in_close[1]),
    .stream_in_tag          (stream_in_tag[1]),
    .stream_in_addr         (stream_in_addr[1]),
    .stream_in_data         (stream_in_data[1]),
    .stream_out_valid       (stream_out_valid[1]),
    .stream_out_close       (stream_out_close[1]),
    .stream_out_tag         (stream_out_tag[1]),
    .stream_out_addr        (stream_out_addr[1]),
    .stream_out_data        (stream_out_data[1]),
    .egress_in_own_valid    (egress_in_own_valid[1]),
    .egress_in_own_addr     (egress_in_own_addr[1]),
    .egress_in_own_cqid     (egress_in_own_cqid[1]),
    .egress_in_evict_valid  (egress_in_evict_valid[1]),
    .egress_in_evict_addr   (egress_in_evict_addr[1]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[1]),
    .egress_in_data_valid   (egress_in_data_valid[1]),
    .egress_in_data_qid     (egress_in_data_qid[1]),
    .egress_in_data_bogus   (egress_in_data_bogus[1]),
    .egress_in_data_data    (egress_in_data_data[1]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[1]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[1]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[1]),
    .egress_out_own_valid   (egress_out_own_valid[1]),
    .egress_out_own_addr    (egress_out_own_addr[1]),
    .egress_out_own_cqid    (egress_out_own_cqid[1]),
    .egress_out_evict_valid (egress_out_evict_valid[1]),
    .egress_out_evict_addr  (egress_out_evict_addr[1]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[1]),
    .egress_out_data_valid  (egress_out_data_valid[1]),
    .egress_out_data_qid    (egress_out_data_qid[1]),
    .egress_out_data_bogus  (egress_out_data_bogus[1]),
    .egress_out_data_data   (egress_out_data_data[1]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[1]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[1]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[1]),
    .host_snp_valid         (host_snp_valid[1]),
    .host_snp_addr          (host_snp_addr[1]),
    .host_snp_uqid          (host_snp_uqid[1]),
    .host_rsp_valid         (host_rsp_valid[1]),
    .host_rsp_opcode        (host_rsp_opcode[1]),
    .host_rsp_cqid          (host_rsp_cqid[1]),
    .host_rsp_uqid          (host_rsp_uqid[1]),
    .vote_ready             (vote_ready[1]),
    .vote_abort_snoop       (vote_abort_snoop[1]),
    .vote_abort_conflict    (vote_abort_conflict[1]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[1]),
    .credit_pending         (credit_pending[1]),
    .request_own            (request_own[1]),
    .request_evict          (request_evict[1]),
    .request_data           (request_data[1]),
    .request_rsp            (request_rsp[1]),
    .grant_own              (grant_own[1]),
    .grant_evict            (grant_evict[1]),
    .grant_data             (grant_data[1]),
    .grant_rsp              (grant_rsp[1]),
    .scan_clk               (tclk_group[1]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:8]),
    .scan_out               (scan_out[15:8])
  );

  tub_slice u_slice2 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd2),
    .stream_in_valid        (stream_in_valid[2]),
    .stream_in_close        (stream_in_close[2]),
    .stream_in_tag          (stream_in_tag[2]),
    .stream_in_addr         (stream_in_addr[2]),
    .stream_in_data         (stream_in_data[2]),
    .stream_out_valid       (stream_out_valid[2]),
    .stream_out_close       (stream_out_close[2]),
    .stream_out_tag         (stream_out_tag[2]),
    .stream_out_addr        (stream_out_addr[2]),
    .stream_out_data        (stream_out_data[2]),
    .egress_in_own_valid    (egress_in_own_valid[2]),
    .egress_in_own_addr     (egress_in_own_addr[2]),
    .egress_in_own_cqid     (egress_in_own_cqid[2]),
    .egress_in_evict_valid  (egress_in_evict_valid[2]),
    .egress_in_evict_addr   (egress_in_evict_addr[2]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[2]),
    .egress_in_data_valid   (egress_in_data_valid[2]),
    .egress_in_data_qid     (egress_in_data_qid[2]),
    .egress_in_data_bogus   (egress_in_data_bogus[2]),
    .egress_in_data_data    (egress_in_data_data[2]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[2]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[2]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[2]),
    .egress_out_own_valid   (egress_out_own_valid[2]),
    .egress_out_own_addr    (egress_out_own_addr[2]),
    .egress_out_own_cqid    (egress_out_own_cqid[2]),
    .egress_out_evict_valid (egress_out_evict_valid[2]),
    .egress_out_evict_addr  (egress_out_evict_addr[2]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[2]),
    .egress_out_data_valid  (egress_out_data_valid[2]),
    .egress_out_data_qid    (egress_out_data_qid[2]),
    .egress_out_data_bogus  (egress_out_data_bogus[2]),
    .egress_out_data_data   (egress_out_data_data[2]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[2]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[2]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[2]),
    .host_snp_valid         (host_snp_valid[2]),
    .host_snp_addr          (host_snp_addr[2]),
    .host_snp_uqid          (host_snp_uqid[2]),
    .host_rsp_valid         (host_rsp_valid[2]),
    .host_rsp_opcode        (host_rsp_opcode[2]),
    .host_rsp_cqid          (host_rsp_cqid[2]),
    .host_rsp_uqid          (host_rsp_uqid[2]),
    .vote_ready             (vote_ready[2]),
    .vote_abort_snoop       (vote_abort_snoop[2]),
    .vote_abort_conflict    (vote_abort_conflict[2]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[2]),
    .credit_pending         (credit_pending[2]),
    .request_own            (request_own[2]),
    .request_evict          (request_evict[2]),
    .request_data           (request_data[2]),
    .request_rsp            (request_rsp[2]),
    .grant_own              (grant_own[2]),
    .grant_evict            (grant_evict[2]),
    .grant_data             (grant_data[2]),
    .grant_rsp              (grant_rsp[2]),
    .scan_clk               (tclk_group[2]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[23:16]),
    .scan_out               (scan_out[23:16])
  );

  tub_slice u_slice3 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd3),
    .stream_in_valid        (stream_in_valid[3]),
    .stream_in_close        (stream_in_close[3]),
    .stream_in_tag          (stream_in_tag[3]),
    .stream_in_addr         (stream_in_addr[3]),
    .stream_in_data         (stream_in_data[3]),
    .stream_out_valid       (stream_out_valid[3]),
    .stream_out_close       (stream_out_close[3]),
    .stream_out_tag         (stream_out_tag[3]),
    .stream_out_addr        (stream_out_addr[3]),
    .stream_out_data        (stream_out_data[3]),
    .egress_in_own_valid    (egress_in_own_valid[3]),
    .egress_in_own_addr     (egress_in_own_addr[3]),
    .egress_in_own_cqid     (egress_in_own_cqid[3]),
    .egress_in_evict_valid  (egress_in_evict_valid[3]),
    .egress_in_evict_addr   (egress_in_evict_addr[3]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[3]),
    .egress_in_data_valid   (egress_in_data_valid[3]),
    .egress_in_data_qid     (egress_in_data_qid[3]),
    .egress_in_data_bogus   (egress_in_data_bogus[3]),
    .egress_in_data_data    (egress_in_data_data[3]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[3]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[3]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[3]),
    .egress_out_own_valid   (egress_out_own_valid[3]),
    .egress_out_own_addr    (egress_out_own_addr[3]),
    .egress_out_own_cqid    (egress_out_own_cqid[3]),
    .egress_out_evict_valid (egress_out_evict_valid[3]),
    .egress_out_evict_addr  (egress_out_evict_addr[3]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[3]),
    .egress_out_data_valid  (egress_out_data_valid[3]),
    .egress_out_data_qid    (egress_out_data_qid[3]),
    .egress_out_data_bogus  (egress_out_data_bogus[3]),
    .egress_out_data_data   (egress_out_data_data[3]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[3]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[3]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[3]),
    .host_snp_valid         (host_snp_valid[3]),
    .host_snp_addr          (host_snp_addr[3]),
    .host_snp_uqid          (host_snp_uqid[3]),
    .host_rsp_valid         (host_rsp_valid[3]),
    .host_rsp_opcode        (host_rsp_opcode[3]),
    .host_rsp_cqid          (host_rsp_cqid[3]),
    .host_rsp_uqid          (host_rsp_uqid[3]),
    .vote_ready             (vote_ready[3]),
    .vote_abort_snoop       (vote_abort_snoop[3]),
    .vote_abort_conflict    (vote_abort_conflict[3]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[3]),
    .credit_pending         (credit_pending[3]),
    .request_own            (request_own[3]),
    .request_evict          (request_evict[3]),
    .request_data           (request_data[3]),
    .request_rsp            (request_rsp[3]),
    .grant_own              (grant_own[3]),
    .grant_evict            (grant_evict[3]),
    .grant_data             (grant_data[3]),
    .grant_rsp              (grant_rsp[3]),
    .scan_clk               (tclk_group[3]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[31:24]),
    .scan_out               (scan_out[31:24])
  );

  tub_slice u_slice4 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd4),
    .stream_in_valid        (stream_in_valid[4]),
    .stream_in_close        (stream_in_close[4]),
    .stream_in_tag          (stream_in_tag[4]),
    .stream_in_addr         (stream_in_addr[4]),
    .stream_in_data         (stream_in_data[4]),
    .stream_out_valid       (stream_out_valid[4]),
    .stream_out_close       (stream_out_close[4]),
    .stream_out_tag         (stream_out_tag[4]),
    .stream_out_addr        (stream_out_addr[4]),
    .stream_out_data        (stream_out_data[4]),
    .egress_in_own_valid    (egress_in_own_valid[4]),
    .egress_in_own_addr     (egress_in_own_addr[4]),
    .egress_in_own_cqid     (egress_in_own_cqid[4]),
    .egress_in_evict_valid  (egress_in_evict_valid[4]),
    .egress_in_evict_addr   (egress_in_evict_addr[4]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[4]),
    .egress_in_data_valid   (egress_in_data_valid[4]),
    .egress_in_data_qid     (egress_in_data_qid[4]),
    .egress_in_data_bogus   (egress_in_data_bogus[4]),
    .egress_in_data_data    (egress_in_data_data[4]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[4]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[4]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[4]),
    .egress_out_own_valid   (egress_out_own_valid[4]),
    .egress_out_own_addr    (egress_out_own_addr[4]),
    .egress_out_own_cqid    (egress_out_own_cqid[4]),
    .egress_out_evict_valid (egress_out_evict_valid[4]),
    .egress_out_evict_addr  (egress_out_evict_addr[4]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[4]),
    .egress_out_data_valid  (egress_out_data_valid[4]),
    .egress_out_data_qid    (egress_out_data_qid[4]),
    .egress_out_data_bogus  (egress_out_data_bogus[4]),
    .egress_out_data_data   (egress_out_data_data[4]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[4]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[4]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[4]),
    .host_snp_valid         (host_snp_valid[4]),
    .host_snp_addr          (host_snp_addr[0]),
    .host_snp_uqid          (host_snp_uqid[0]),
    .host_rsp_valid         (host_rsp_valid[0]),
    .host_rsp_opcode        (host_rsp_opcode[0]),
    .host_rsp_cqid          (host_rsp_cqid[0]),
    .host_rsp_uqid          (host_rsp_uqid[0]),
    .vote_ready             (vote_ready[4]),
    .vote_abort_snoop       (vote_abort_snoop[4]),
    .vote_abort_conflict    (vote_abort_conflict[4]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[4]),
    .credit_pending         (credit_pending[4]),
    .request_own            (request_own[4]),
    .request_evict          (request_evict[4]),
    .request_data           (request_data[4]),
    .request_rsp            (request_rsp[4]),
    .grant_own              (grant_own[4]),
    .grant_evict            (grant_evict[4]),
    .grant_data             (grant_data[4]),
    .grant_rsp              (grant_rsp[4]),
    .scan_clk               (tclk_group[2]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[39:32]),
    .scan_out               (scan_out[39:32])
  );

  tub_slice u_slice5 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd5),
    .stream_in_valid        (stream_in_valid[5]),
    .stream_in_close        (stream_in_close[5]),
    .stream_in_tag          (stream_in_tag[5]),
    .stream_in_addr         (stream_in_addr[5]),
    .stream_in_data         (stream_in_data[5]),
    .stream_out_valid       (stream_out_valid[5]),
    .stream_out_close       (stream_out_close[5]),
    .stream_out_tag         (stream_out_tag[5]),
    .stream_out_addr        (stream_out_addr[5]),
    .stream_out_data        (stream_out_data[5]),
    .egress_in_own_valid    (egress_in_own_valid[5]),
    .egress_in_own_addr     (egress_in_own_addr[5]),
    .egress_in_own_cqid     (egress_in_own_cqid[5]),
    .egress_in_evict_valid  (egress_in_evict_valid[5]),
    .egress_in_evict_addr   (egress_in_evict_addr[5]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[5]),
    .egress_in_data_valid   (egress_in_data_valid[5]),
    .egress_in_data_qid     (egress_in_data_qid[5]),
    .egress_in_data_bogus   (egress_in_data_bogus[5]),
    .egress_in_data_data    (egress_in_data_data[5]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[5]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[5]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[5]),
    .egress_out_own_valid   (egress_out_own_valid[5]),
    .egress_out_own_addr    (egress_out_own_addr[5]),
    .egress_out_own_cqid    (egress_out_own_cqid[5]),
    .egress_out_evict_valid (egress_out_evict_valid[5]),
    .egress_out_evict_addr  (egress_out_evict_addr[5]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[5]),
    .egress_out_data_valid  (egress_out_data_valid[5]),
    .egress_out_data_qid    (egress_out_data_qid[5]),
    .egress_out_data_bogus  (egress_out_data_bogus[5]),
    .egress_out_data_data   (egress_out_data_data[5]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[5]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[5]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[5]),
    .host_snp_valid         (host_snp_valid[5]),
    .host_snp_addr          (host_snp_addr[1]),
    .host_snp_uqid          (host_snp_uqid[1]),
    .host_rsp_valid         (host_rsp_valid[1]),
    .host_rsp_opcode        (host_rsp_opcode[1]),
    .host_rsp_cqid          (host_rsp_cqid[1]),
    .host_rsp_uqid          (host_rsp_uqid[1]),
    .vote_ready             (vote_ready[5]),
    .vote_abort_snoop       (vote_abort_snoop[5]),
    .vote_abort_conflict    (vote_abort_conflict[5]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[5]),
    .credit_pending         (credit_pending[5]),
    .request_own            (request_own[5]),
    .request_evict          (request_evict[5]),
    .request_data           (request_data[5]),
    .request_rsp            (request_rsp[5]),
    .grant_own              (grant_own[5]),
    .grant_evict            (grant_evict[5]),
    .grant_data             (grant_data[5]),
    .grant_rsp              (grant_rsp[5]),
    .scan_clk               (tclk_group[3]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[47:40]),
    .scan_out               (scan_out[47:40])
  );

  tub_slice u_slice6 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd6),
    .stream_in_valid        (stream_in_valid[6]),
    .stream_in_close        (stream_in_close[6]),
    .stream_in_tag          (stream_in_tag[6]),
    .stream_in_addr         (stream_in_addr[6]),
    .stream_in_data         (stream_in_data[6]),
    .stream_out_valid       (stream_out_valid[6]),
    .stream_out_close       (stream_out_close[6]),
    .stream_out_tag         (stream_out_tag[6]),
    .stream_out_addr        (stream_out_addr[6]),
    .stream_out_data        (stream_out_data[6]),
    .egress_in_own_valid    (egress_in_own_valid[6]),
    .egress_in_own_addr     (egress_in_own_addr[6]),
    .egress_in_own_cqid     (egress_in_own_cqid[6]),
    .egress_in_evict_valid  (egress_in_evict_valid[6]),
    .egress_in_evict_addr   (egress_in_evict_addr[6]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[6]),
    .egress_in_data_valid   (egress_in_data_valid[6]),
    .egress_in_data_qid     (egress_in_data_qid[6]),
    .egress_in_data_bogus   (egress_in_data_bogus[6]),
    .egress_in_data_data    (egress_in_data_data[6]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[6]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[6]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[6]),
    .egress_out_own_valid   (egress_out_own_valid[6]),
    .egress_out_own_addr    (egress_out_own_addr[6]),
    .egress_out_own_cqid    (egress_out_own_cqid[6]),
    .egress_out_evict_valid (egress_out_evict_valid[6]),
    .egress_out_evict_addr  (egress_out_evict_addr[6]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[6]),
    .egress_out_data_valid  (egress_out_data_valid[6]),
    .egress_out_data_qid    (egress_out_data_qid[6]),
    .egress_out_data_bogus  (egress_out_data_bogus[6]),
    .egress_out_data_data   (egress_out_data_data[6]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[6]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[6]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[6]),
    .host_snp_valid         (host_snp_valid[6]),
    .host_snp_addr          (host_snp_addr[2]),
    .host_snp_uqid          (host_snp_uqid[2]),
    .host_rsp_valid         (host_rsp_valid[2]),
    .host_rsp_opcode        (host_rsp_opcode[2]),
    .host_rsp_cqid          (host_rsp_cqid[2]),
    .host_rsp_uqid          (host_rsp_uqid[2]),
    .vote_ready             (vote_ready[6]),
    .vote_abort_snoop       (vote_abort_snoop[6]),
    .vote_abort_conflict    (vote_abort_conflict[6]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[6]),
    .credit_pending         (credit_pending[6]),
    .request_own            (request_own[6]),
    .request_evict          (request_evict[6]),
    .request_data           (request_data[6]),
    .request_rsp            (request_rsp[6]),
    .grant_own              (grant_own[6]),
    .grant_evict            (grant_evict[6]),
    .grant_data             (grant_data[6]),
    .grant_rsp              (grant_rsp[6]),
    .scan_clk               (tclk_group[0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[55:48]),
    .scan_out               (scan_out[55:48])
  );

  tub_slice u_slice7 (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .slice_id               (3'd7),
    .stream_in_valid        (stream_in_valid[7]),
    .stream_in_close        (stream_in_close[7]),
    .stream_in_tag          (stream_in_tag[7]),
    .stream_in_addr         (stream_in_addr[7]),
    .stream_in_data         (stream_in_data[7]),
    .stream_out_valid       (stream_out_valid[7]),
    .stream_out_close       (stream_out_close[7]),
    .stream_out_tag         (stream_out_tag[7]),
    .stream_out_addr        (stream_out_addr[7]),
    .stream_out_data        (stream_out_data[7]),
    .egress_in_own_valid    (egress_in_own_valid[7]),
    .egress_in_own_addr     (egress_in_own_addr[7]),
    .egress_in_own_cqid     (egress_in_own_cqid[7]),
    .egress_in_evict_valid  (egress_in_evict_valid[7]),
    .egress_in_evict_addr   (egress_in_evict_addr[7]),
    .egress_in_evict_cqid   (egress_in_evict_cqid[7]),
    .egress_in_data_valid   (egress_in_data_valid[7]),
    .egress_in_data_qid     (egress_in_data_qid[7]),
    .egress_in_data_bogus   (egress_in_data_bogus[7]),
    .egress_in_data_data    (egress_in_data_data[7]),
    .egress_in_rsp_valid    (egress_in_rsp_valid[7]),
    .egress_in_rsp_opcode   (egress_in_rsp_opcode[7]),
    .egress_in_rsp_uqid     (egress_in_rsp_uqid[7]),
    .egress_out_own_valid   (egress_out_own_valid[7]),
    .egress_out_own_addr    (egress_out_own_addr[7]),
    .egress_out_own_cqid    (egress_out_own_cqid[7]),
    .egress_out_evict_valid (egress_out_evict_valid[7]),
    .egress_out_evict_addr  (egress_out_evict_addr[7]),
    .egress_out_evict_cqid  (egress_out_evict_cqid[7]),
    .egress_out_data_valid  (egress_out_data_valid[7]),
    .egress_out_data_qid    (egress_out_data_qid[7]),
    .egress_out_data_bogus  (egress_out_data_bogus[7]),
    .egress_out_data_data   (egress_out_data_data[7]),
    .egress_out_rsp_valid   (egress_out_rsp_valid[7]),
    .egress_out_rsp_opcode  (egress_out_rsp_opcode[7]),
    .egress_out_rsp_uqid    (egress_out_rsp_uqid[7]),
    .host_snp_valid         (host_snp_valid[7]),
    .host_snp_addr          (host_snp_addr[3]),
    .host_snp_uqid          (host_snp_uqid[3]),
    .host_rsp_valid         (host_rsp_valid[3]),
    .host_rsp_opcode        (host_rsp_opcode[3]),
    .host_rsp_cqid          (host_rsp_cqid[3]),
    .host_rsp_uqid          (host_rsp_uqid[3]),
    .vote_ready             (vote_ready[7]),
    .vote_abort_snoop       (vote_abort_snoop[7]),
    .vote_abort_conflict    (vote_abort_conflict[7]),
    .outcome_commit         (outcome_commit),
    .outcome_abort          (outcome_abort),
    .credit_count           (credit_count[7]),
    .credit_pending         (credit_pending[7]),
    .request_own            (request_own[7]),
    .request_evict          (request_evict[7]),
    .request_data           (request_data[7]),
    .request_rsp            (request_rsp[7]),
    .grant_own              (grant_own[7]),
    .grant_evict            (grant_evict[7]),
    .grant_data             (grant_data[7]),
    .grant_rsp              (grant_rsp[7]),
    .scan_clk               (tclk_group[1]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[63:56]),
    .scan_out               (scan_out[63:56])
  );
endmodule
