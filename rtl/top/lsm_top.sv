// Top level of Celadonite-LSM with the shared spine and the four bank
// partitions. A master request is arbitrated in the cycle it is accepted and
// goes to its bank through the request crossbar. Its checker copy follows in
// the slot reserved two cycles after the master grant, with the verdict of
// the skew line. Bank responses return through the response crossbar to the
// response register of each port.

module lsm_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        p0m_req_valid,
  output logic        p0m_req_ready,
  input  logic [11:0] p0m_req_addr,
  input  logic [63:0] p0m_req_wdata,
  input  logic [1:0]  p0m_req_wen,
  output logic        p0m_rsp_valid,
  output logic [63:0] p0m_rsp_rdata,
  output logic [1:0]  p0m_rsp_status,

  input  logic        p0c_req_valid,
  output logic        p0c_req_ready,
  input  logic [11:0] p0c_req_addr,
  input  logic [63:0] p0c_req_wdata,
  input  logic [1:0]  p0c_req_wen,
  output logic        p0c_rsp_valid,
  output logic [63:0] p0c_rsp_rdata,
  output logic [1:0]  p0c_rsp_status,

  input  logic        p1m_req_valid,
  output logic        p1m_req_ready,
  input  logic [11:0] p1m_req_addr,
  input  logic [63:0] p1m_req_wdata,
  input  logic [1:0]  p1m_req_wen,
  output logic        p1m_rsp_valid,
  output logic [63:0] p1m_rsp_rdata,
  output logic [1:0]  p1m_rsp_status,

  input  logic        p1c_req_valid,
  output logic        p1c_req_ready,
  input  logic [11:0] p1c_req_addr,
  input  logic [63:0] p1c_req_wdata,
  input  logic [1:0]  p1c_req_wen,
  output logic        p1c_rsp_valid,
  output logic [63:0] p1c_rsp_rdata,
  output logic [1:0]  p1c_rsp_status,

  output logic [1:0]  pair_fault,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The synchronized reset is also the data input of the internal reset flop
  /* verilator lint_off SYNCASYNCNET */
  logic             rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             core_rst_n;

  // Master side
  logic [1:0]       master_ready;
  logic [1:0]       master_accepted;
  logic [1:0]       buffer_full;
  logic [1:0][11:0] buffer_addr;
  logic [1:0][63:0] buffer_wdata;
  logic [1:0][1:0]  buffer_wen;
  logic [1:0]       candidate_valid;
  logic [1:0][11:0] candidate_addr;
  logic [1:0][63:0] candidate_wdata;
  logic [1:0][1:0]  candidate_wen;
  logic [1:0][1:0]  candidate_bank;
  logic [1:0][9:0]  candidate_row;
  logic [1:0]       candidate_write;

  // Arbiter
  logic [1:0][3:0]  grant;
  logic [1:0]       granted;
  logic [3:0]       reserved;
  logic [3:0]       reserved_pair;

  // Skew lines and retry controllers
  logic [1:0]       master_reissue;
  logic [1:0]       due;
  logic [1:0]       due_reissue;
  logic [1:0][11:0] due_addr;
  logic [1:0]       compare;
  logic [1:0]       equal;
  logic [1:0]       lone_master;
  logic [1:0]       lone_checker;
  logic [1:0][1:0]  verdict;
  logic [1:0]       opening;
  logic [1:0]       fault;
  logic [1:0]       fault_event;
  logic [1:0]       refusal_event;
  logic [1:0][11:0] refusal_addr;
  logic [1:0]       lone_rsp_valid;
  logic [1:0][1:0]  lone_rsp_status;

  // Checker side
  logic [1:0]       checker_accepted;
  logic [1:0]       slot_valid;
  logic [1:0]       slot_drop;
  logic [1:0][9:0]  slot_row;
  logic [1:0][63:0] slot_wdata;
  logic [1:0][1:0]  slot_wen;
  logic [1:0][1:0]  slot_verdict;
  logic [1:0]       slot_opening;

  // Responses
  logic [1:0]       master_rsp_valid;
  logic [1:0][1:0]  master_rsp_status;
  logic [1:0][63:0] master_rsp_rdata;
  logic [1:0]       checker_rsp_valid;
  logic [1:0][1:0]  checker_rsp_status;
  logic [1:0][63:0] checker_rsp_rdata;
  logic [1:0]       correction_event;

  // Register port
  logic [3:0]       retry_limit;
  logic [1:0]       clear_fault;
  logic             inject_armed;
  logic [1:0]       inject_bank;
  logic [6:0]       inject_pos0;
  logic [6:0]       inject_pos1;
  logic             inject_taken;

  // Bank links
  logic [3:0]       link_valid;
  logic [3:0]       link_copy;
  logic [3:0]       link_pair;
  logic [3:0][1:0]  link_wen;
  logic [3:0][9:0]  link_row;
  logic [3:0][63:0] link_wdata;
  logic [3:0][1:0]  link_verdict;
  logic [3:0]       link_drop;
  logic [3:0]       link_inject;
  logic [3:0][6:0]  link_inject_pos0;
  logic [3:0][6:0]  link_inject_pos1;
  logic [3:0]       bank_rsp_valid;
  logic [3:0]       bank_rsp_copy;
  logic [3:0]       bank_rsp_pair;
  logic [3:0][1:0]  bank_rsp_status;
  logic [3:0][63:0] bank_rsp_rdata;

  // Scan
  // The chains through the top flops and the partitions are stitched after
  // synthesis, and the RTL leaves the scan ports open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]  bank_scan_out;
  logic [7:0]       scan_in_unused;
  logic [14:0]      reg_wdata_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'd0;
  assign scan_in_unused = scan_in;

  // Reset
  // rst_sync_n clears only the registers that drive output ports, so that the
  // ports go quiet as soon as rst_n is asserted. Every other register of the
  // top and the partitions takes core_rst_n as a synchronous reset, so that
  // the link and the SRAM controls change only at clock edges.
  lsm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (rst_sync_n),
    .core_rst_n (core_rst_n)
  );

  // Master ports
  lsm_port_master u_port_master0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (p0m_req_valid),
    .req_ready       (p0m_req_ready),
    .req_addr        (p0m_req_addr),
    .req_wdata       (p0m_req_wdata),
    .req_wen         (p0m_req_wen),
    .rsp_valid       (p0m_rsp_valid),
    .rsp_rdata       (p0m_rsp_rdata),
    .rsp_status      (p0m_rsp_status),
    .ready           (master_ready[0]),
    .accepted        (master_accepted[0]),
    .buffer_full     (buffer_full[0]),
    .buffer_addr     (buffer_addr[0]),
    .buffer_wdata    (buffer_wdata[0]),
    .buffer_wen      (buffer_wen[0]),
    .candidate_valid (candidate_valid[0]),
    .candidate_addr  (candidate_addr[0]),
    .candidate_wdata (candidate_wdata[0]),
    .candidate_wen   (candidate_wen[0]),
    .granted         (granted[0]),
    .bank_rsp_valid  (master_rsp_valid[0]),
    .bank_rsp_status (master_rsp_status[0]),
    .bank_rsp_rdata  (master_rsp_rdata[0])
  );

  lsm_port_master u_port_master1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (p1m_req_valid),
    .req_ready       (p1m_req_ready),
    .req_addr        (p1m_req_addr),
    .req_wdata       (p1m_req_wdata),
    .req_wen         (p1m_req_wen),
    .rsp_valid       (p1m_rsp_valid),
    .rsp_rdata       (p1m_rsp_rdata),
    .rsp_status      (p1m_rsp_status),
    .ready           (master_ready[1]),
    .accepted        (master_accepted[1]),
    .buffer_full     (buffer_full[1]),
    .buffer_addr     (buffer_addr[1]),
    .buffer_wdata    (buffer_wdata[1]),
    .buffer_wen      (buffer_wen[1]),
    .candidate_valid (candidate_valid[1]),
    .candidate_addr  (candidate_addr[1]),
    .candidate_wdata (candidate_wdata[1]),
    .candidate_wen   (candidate_wen[1]),
    .granted         (granted[1]),
    .bank_rsp_valid  (master_rsp_valid[1]),
    .bank_rsp_status (master_rsp_status[1]),
    .bank_rsp_rdata  (master_rsp_rdata[1])
  );

  // Skew lines
  lsm_skew_line u_skew_line0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .master_accepted  (master_accepted[0]),
    .master_reissue   (master_reissue[0]),
    .buffer_addr      (buffer_addr[0]),
    .buffer_wdata     (buffer_wdata[0]),
    .buffer_wen       (buffer_wen[0]),
    .checker_accepted (checker_accepted[0]),
    .checker_addr     (p0c_req_addr),
    .checker_wdata    (p0c_req_wdata),
    .checker_wen      (p0c_req_wen),
    .due              (due[0]),
    .due_reissue      (due_reissue[0]),
    .due_addr         (due_addr[0]),
    .compare          (compare[0]),
    .equal            (equal[0]),
    .lone_master      (lone_master[0]),
    .lone_checker     (lone_checker[0])
  );

  lsm_skew_line u_skew_line1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .master_accepted  (master_accepted[1]),
    .master_reissue   (master_reissue[1]),
    .buffer_addr      (buffer_addr[1]),
    .buffer_wdata     (buffer_wdata[1]),
    .buffer_wen       (buffer_wen[1]),
    .checker_accepted (checker_accepted[1]),
    .checker_addr     (p1c_req_addr),
    .checker_wdata    (p1c_req_wdata),
    .checker_wen      (p1c_req_wen),
    .due              (due[1]),
    .due_reissue      (due_reissue[1]),
    .due_addr         (due_addr[1]),
    .compare          (compare[1]),
    .equal            (equal[1]),
    .lone_master      (lone_master[1]),
    .lone_checker     (lone_checker[1])
  );

  // Checker ports
  lsm_port_checker u_port_checker0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_sync_n),
    .check_rst_n        (rst_n),
    .scan_en            (scan_en),
    .req_valid          (p0c_req_valid),
    .req_ready          (p0c_req_ready),
    .req_row            (p0c_req_addr[11:2]),
    .req_wdata          (p0c_req_wdata),
    .req_wen            (p0c_req_wen),
    .rsp_valid          (p0c_rsp_valid),
    .rsp_rdata          (p0c_rsp_rdata),
    .rsp_status         (p0c_rsp_status),
    .master_ready       (master_ready[0]),
    .master_granted     (granted[0]),
    .master_buffer_full (buffer_full[0]),
    .accepted           (checker_accepted[0]),
    .due                (due[0]),
    .verdict            (verdict[0]),
    .opening            (opening[0]),
    .slot_valid         (slot_valid[0]),
    .slot_drop          (slot_drop[0]),
    .slot_row           (slot_row[0]),
    .slot_wdata         (slot_wdata[0]),
    .slot_wen           (slot_wen[0]),
    .slot_verdict       (slot_verdict[0]),
    .slot_opening       (slot_opening[0]),
    .bank_rsp_valid     (checker_rsp_valid[0]),
    .bank_rsp_status    (checker_rsp_status[0]),
    .bank_rsp_rdata     (checker_rsp_rdata[0]),
    .lone_rsp_valid     (lone_rsp_valid[0]),
    .lone_rsp_status    (lone_rsp_status[0])
  );

  lsm_port_checker u_port_checker1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_sync_n),
    .check_rst_n        (rst_n),
    .scan_en            (scan_en),
    .req_valid          (p1c_req_valid),
    .req_ready          (p1c_req_ready),
    .req_row            (p1c_req_addr[11:2]),
    .req_wdata          (p1c_req_wdata),
    .req_wen            (p1c_req_wen),
    .rsp_valid          (p1c_rsp_valid),
    .rsp_rdata          (p1c_rsp_rdata),
    .rsp_status         (p1c_rsp_status),
    .master_ready       (master_ready[1]),
    .master_granted     (granted[1]),
    .master_buffer_full (buffer_full[1]),
    .accepted           (checker_accepted[1]),
    .due                (due[1]),
    .verdict            (verdict[1]),
    .opening            (opening[1]),
    .slot_valid         (slot_valid[1]),
    .slot_drop          (slot_drop[1]),
    .slot_row           (slot_row[1]),
    .slot_wdata         (slot_wdata[1]),
    .slot_wen           (slot_wen[1]),
    .slot_verdict       (slot_verdict[1]),
    .slot_opening       (slot_opening[1]),
    .bank_rsp_valid     (checker_rsp_valid[1]),
    .bank_rsp_status    (checker_rsp_status[1]),
    .bank_rsp_rdata     (checker_rsp_rdata[1]),
    .lone_rsp_valid     (lone_rsp_valid[1]),
    .lone_rsp_status    (lone_rsp_status[1])
  );

  // Retry controllers
  lsm_retry_ctrl u_retry_ctrl0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_sync_n),
    .scan_en         (scan_en),
    .master_valid    (p0m_req_valid),
    .master_accepted (master_accepted[0]),
    .master_reissue  (master_reissue[0]),
    .due             (due[0]),
    .due_reissue     (due_reissue[0]),
    .due_addr        (due_addr[0]),
    .checker_addr    (p0c_req_addr),
    .compare         (compare[0]),
    .equal           (equal[0]),
    .lone_master     (lone_master[0]),
    .lone_checker    (lone_checker[0]),
    .verdict         (verdict[0]),
    .opening         (opening[0]),
    .slot_sent       (slot_valid[0]),
    .slot_opening    (slot_opening[0]),
    .retry_limit     (retry_limit),
    .clear_fault     (clear_fault[0]),
    .fault           (fault[0]),
    .pair_fault      (pair_fault[0]),
    .fault_event     (fault_event[0]),
    .refusal_event   (refusal_event[0]),
    .refusal_addr    (refusal_addr[0]),
    .lone_rsp_valid  (lone_rsp_valid[0]),
    .lone_rsp_status (lone_rsp_status[0])
  );

  lsm_retry_ctrl u_retry_ctrl1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_sync_n),
    .scan_en         (scan_en),
    .master_valid    (p1m_req_valid),
    .master_accepted (master_accepted[1]),
    .master_reissue  (master_reissue[1]),
    .due             (due[1]),
    .due_reissue     (due_reissue[1]),
    .due_addr        (due_addr[1]),
    .checker_addr    (p1c_req_addr),
    .compare         (compare[1]),
    .equal           (equal[1]),
    .lone_master     (lone_master[1]),
    .lone_checker    (lone_checker[1]),
    .verdict         (verdict[1]),
    .opening         (opening[1]),
    .slot_sent       (slot_valid[1]),
    .slot_opening    (slot_opening[1]),
    .retry_limit     (retry_limit),
    .clear_fault     (clear_fault[1]),
    .fault           (fault[1]),
    .pair_fault      (pair_fault[1]),
    .fault_event     (fault_event[1]),
    .refusal_event   (refusal_event[1]),
    .refusal_addr    (refusal_addr[1]),
    .lone_rsp_valid  (lone_rsp_valid[1]),
    .lone_rsp_status (lone_rsp_status[1])
  );

  // Bank partitions
  lsm_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (bank_scan_out[0]),
    .req_valid   (link_valid[0]),
    .req_copy    (link_copy[0]),
    .req_pair    (link_pair[0]),
    .req_wen     (link_wen[0]),
    .req_row     (link_row[0]),
    .req_wdata   (link_wdata[0]),
    .req_verdict (link_verdict[0]),
    .req_drop    (link_drop[0]),
    .req_inject  (link_inject[0]),
    .inject_pos0 (link_inject_pos0[0]),
    .inject_pos1 (link_inject_pos1[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_copy    (bank_rsp_copy[0]),
    .rsp_pair    (bank_rsp_pair[0]),
    .rsp_status  (bank_rsp_status[0]),
    .rsp_rdata   (bank_rsp_rdata[0])
  );

  lsm_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (bank_scan_out[1]),
    .req_valid   (link_valid[1]),
    .req_copy    (link_copy[1]),
    .req_pair    (link_pair[1]),
    .req_wen     (link_wen[1]),
    .req_row     (link_row[1]),
    .req_wdata   (link_wdata[1]),
    .req_verdict (link_verdict[1]),
    .req_drop    (link_drop[1]),
    .req_inject  (link_inject[1]),
    .inject_pos0 (link_inject_pos0[1]),
    .inject_pos1 (link_inject_pos1[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_copy    (bank_rsp_copy[1]),
    .rsp_pair    (bank_rsp_pair[1]),
    .rsp_status  (bank_rsp_status[1]),
    .rsp_rdata   (bank_rsp_rdata[1])
  );

  lsm_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (bank_scan_out[2]),
    .req_valid   (link_valid[2]),
    .req_copy    (link_copy[2]),
    .req_pair    (link_pair[2]),
    .req_wen     (link_wen[2]),
    .req_row     (link_row[2]),
    .req_wdata   (link_wdata[2]),
    .req_verdict (link_verdict[2]),
    .req_drop    (link_drop[2]),
    .req_inject  (link_inject[2]),
    .inject_pos0 (link_inject_pos0[2]),
    .inject_pos1 (link_inject_pos1[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_copy    (bank_rsp_copy[2]),
    .rsp_pair    (bank_rsp_pair[2]),
    .rsp_status  (bank_rsp_status[2]),
    .rsp_rdata   (bank_rsp_rdata[2])
  );

  lsm_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (bank_scan_out[3]),
    .req_valid   (link_valid[3]),
    .req_copy    (link_copy[3]),
    .req_pair    (link_pair[3]),
    .req_wen     (link_wen[3]),
    .req_row     (link_row[3]),
    .req_wdata   (link_wdata[3]),
    .req_verdict (link_verdict[3]),
    .req_drop    (link_drop[3]),
    .req_inject  (link_inject[3]),
    .inject_pos0 (link_inject_pos0[3]),
    .inject_pos1 (link_inject_pos1[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_copy    (bank_rsp_copy[3]),
    .rsp_pair    (bank_rsp_pair[3]),
    .rsp_status  (bank_rsp_status[3]),
    .rsp_rdata   (bank_rsp_rdata[3])
  );

  // Candidates
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      candidate_bank[pair] = candidate_addr[pair][1:0];
      candidate_row[pair] = candidate_addr[pair][11:2];
      candidate_write[pair] = |candidate_wen[pair];
    end
  end

  // Bank arbiter
  lsm_bank_arbiter u_bank_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .check_rst_n     (rst_n),
    .candidate_valid (candidate_valid),
    .candidate_bank  (candidate_bank),
    .candidate_write (candidate_write),
    .grant           (grant),
    .granted         (granted),
    .reserved        (reserved),
    .reserved_pair   (reserved_pair)
  );

  // Request crossbar
  lsm_request_xbar u_request_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grant            (grant),
    .reserved         (reserved),
    .reserved_pair    (reserved_pair),
    .candidate_row    (candidate_row),
    .candidate_wdata  (candidate_wdata),
    .candidate_wen    (candidate_wen),
    .slot_drop        (slot_drop),
    .slot_row         (slot_row),
    .slot_wdata       (slot_wdata),
    .slot_wen         (slot_wen),
    .slot_verdict     (slot_verdict),
    .inject_armed     (inject_armed),
    .inject_bank      (inject_bank),
    .inject_pos0      (inject_pos0),
    .inject_pos1      (inject_pos1),
    .inject_taken     (inject_taken),
    .link_valid       (link_valid),
    .link_copy        (link_copy),
    .link_pair        (link_pair),
    .link_wen         (link_wen),
    .link_row         (link_row),
    .link_wdata       (link_wdata),
    .link_verdict     (link_verdict),
    .link_drop        (link_drop),
    .link_inject      (link_inject),
    .link_inject_pos0 (link_inject_pos0),
    .link_inject_pos1 (link_inject_pos1)
  );

  // Response crossbar
  lsm_response_xbar u_response_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_rst_n    (rst_n),
    .bank_valid     (bank_rsp_valid),
    .bank_copy      (bank_rsp_copy),
    .bank_pair      (bank_rsp_pair),
    .bank_status    (bank_rsp_status),
    .bank_rdata     (bank_rsp_rdata),
    .master_valid   (master_rsp_valid),
    .master_status  (master_rsp_status),
    .master_rdata   (master_rsp_rdata),
    .checker_valid  (checker_rsp_valid),
    .checker_status (checker_rsp_status),
    .checker_rdata  (checker_rsp_rdata)
  );

  // Corrected master responses
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      correction_event[pair] = master_rsp_valid[pair] & (master_rsp_status[pair] == 2'd1);
    end
  end

  // Register port
  // No register stores bits 31 to 17 of a write.
  assign reg_wdata_unused = reg_wdata[31:17];

  lsm_reg_port u_reg_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_sync_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[16:0]),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .retry_limit      (retry_limit),
    .fault            (fault),
    .clear_fault      (clear_fault),
    .fault_event      (fault_event),
    .refusal_event    (refusal_event),
    .refusal_addr     (refusal_addr),
    .correction_event (correction_event),
    .inject_armed     (inject_armed),
    .inject_bank      (inject_bank),
    .inject_pos0      (inject_pos0),
    .inject_pos1      (inject_pos1),
    .inject_taken     (inject_taken)
  );

endmodule
