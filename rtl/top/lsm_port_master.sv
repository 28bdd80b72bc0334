// Master port of a pair, with a one-entry skid buffer in front of the arbiter
// and the response register. The buffer register loads at every acceptance
// and also serves as the first stage of the skew line. It counts as full only
// while its request waits for a grant, and ready is high exactly when it will
// be empty. The port registers are cleared at once by port_rst_n and are read
// by nothing inside, so the acceptance uses an internal copy of ready.

module lsm_port_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [11:0] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [1:0]  req_wen,

  output logic        rsp_valid,
  output logic [63:0] rsp_rdata,
  output logic [1:0]  rsp_status,

  output logic        ready,
  output logic        accepted,
  output logic        buffer_full,
  output logic [11:0] buffer_addr,
  output logic [63:0] buffer_wdata,
  output logic [1:0]  buffer_wen,

  output logic        candidate_valid,
  output logic [11:0] candidate_addr,
  output logic [63:0] candidate_wdata,
  output logic [1:0]  candidate_wen,
  input  logic        granted,

  input  logic        bank_rsp_valid,
  input  logic [1:0]  bank_rsp_status,
  input  logic [63:0] bank_rsp_rdata
);

  logic buffer_clk;
  logic buffer_full_next;

  // Acceptance and candidate
  assign accepted = req_valid & ready;
  assign candidate_valid = buffer_full | accepted;
  assign candidate_addr = buffer_full ? buffer_addr : req_addr;
  assign candidate_wdata = buffer_full ? buffer_wdata : req_wdata;
  assign candidate_wen = buffer_full ? buffer_wen : req_wen;

  // Buffer register
  lsm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_addr <= req_addr;
    buffer_wdata <= req_wdata;
    buffer_wen <= req_wen;
  end

  // Buffer state and ready
  assign buffer_full_next = candidate_valid & !granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      ready <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      ready <= !buffer_full_next;
    end
  end

  // Port copy of ready
  // It takes the internal reset as well, so that after a release it rises in
  // the same cycle as the internal copy.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_ready <= 1'b0;
    end else if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !buffer_full_next;
    end
  end

  // Response register
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= '0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= bank_rsp_valid;
      rsp_status <= bank_rsp_status;
      rsp_rdata <= bank_rsp_rdata;
    end
  end

endmodule
