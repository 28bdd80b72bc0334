// Skew line of a pair. It carries every accepted master request for two
// cycles and compares it with the checker copy accepted then, which also
// finds a lone master or lone checker copy. The first stage is the master
// port's buffer register, so only its valid bit and tag are kept here.

module lsm_skew_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        master_accepted,
  input  logic        master_reissue,
  input  logic [11:0] buffer_addr,
  input  logic [63:0] buffer_wdata,
  input  logic [1:0]  buffer_wen,

  input  logic        checker_accepted,
  input  logic [11:0] checker_addr,
  input  logic [63:0] checker_wdata,
  input  logic [1:0]  checker_wen,

  output logic        due,
  output logic        due_reissue,
  output logic [11:0] due_addr,
  output logic        compare,
  output logic        equal,
  output logic        lone_master,
  output logic        lone_checker
);

  logic        stage_valid;
  logic        stage_reissue;
  logic        due_clk;
  logic [63:0] due_wdata;
  logic [1:0]  due_wen;

  // Valid and tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_reissue <= 1'b0;
      due <= 1'b0;
      due_reissue <= 1'b0;
    end else begin
      stage_valid <= master_accepted;
      stage_reissue <= master_reissue;
      due <= stage_valid;
      due_reissue <= stage_reissue;
    end
  end

  // Second stage
  lsm_clock_gate u_due_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  // No reset, because the compare is read only with due
  always_ff @(posedge due_clk) begin
    due_addr <= buffer_addr;
    due_wdata <= buffer_wdata;
    due_wen <= buffer_wen;
  end

  // Compare of all 78 bits
  assign equal = (due_addr == checker_addr) & (due_wdata == checker_wdata) & (due_wen == checker_wen);

  // Events
  assign compare = due & checker_accepted;
  assign lone_master = due & !checker_accepted;
  assign lone_checker = checker_accepted & !due;

endmodule
