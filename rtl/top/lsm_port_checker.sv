// Checker port of a pair, with its ready, its checker slot and its response
// register. Ready is the master's ready two cycles late. A checker copy whose
// master was granted on acceptance goes straight to its reserved slot. Any
// other copy, or the drop marker of a lone master, waits here with its verdict
// until the slot two cycles after the master grant. As at the master port,
// the acceptance uses an internal copy of ready, because the port registers
// are cleared by port_rst_n and read by nothing inside.

module lsm_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        check_rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [9:0]  req_row,
  input  logic [63:0] req_wdata,
  input  logic [1:0]  req_wen,

  output logic        rsp_valid,
  output logic [63:0] rsp_rdata,
  output logic [1:0]  rsp_status,

  input  logic        master_ready,
  input  logic        master_granted,
  input  logic        master_buffer_full,
  output logic        accepted,

  input  logic        due,
  input  logic [1:0]  verdict,
  input  logic        opening,

  output logic        slot_valid,
  output logic        slot_drop,
  output logic [9:0]  slot_row,
  output logic [63:0] slot_wdata,
  output logic [1:0]  slot_wen,
  output logic [1:0]  slot_verdict,
  output logic        slot_opening,

  input  logic        bank_rsp_valid,
  input  logic [1:0]  bank_rsp_status,
  input  logic [63:0] bank_rsp_rdata,
  input  logic        lone_rsp_valid,
  input  logic [1:0]  lone_rsp_status
);

  logic        master_ready_delayed;
  logic        ready;
  logic        direct_grant;
  logic        buffered_grant;
  logic        direct_delayed;
  logic        buffered_delayed;
  logic        direct_slot;
  logic        buffered_slot;
  logic        held_load;
  logic        held_clk;
  logic        held_drop;
  logic [9:0]  held_row;
  logic [63:0] held_wdata;
  logic [1:0]  held_wen;
  logic [1:0]  held_verdict;
  logic        held_opening;

  // Ready and acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_ready_delayed <= 1'b0;
      ready <= 1'b0;
    end else begin
      master_ready_delayed <= master_ready;
      ready <= master_ready_delayed;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_ready <= 1'b0;
    end else if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= master_ready_delayed;
    end
  end

  assign accepted = req_valid & ready;

  // Master grants, two cycles back
  assign direct_grant = master_granted & !master_buffer_full;
  assign buffered_grant = master_granted & master_buffer_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_delayed <= 1'b0;
      buffered_delayed <= 1'b0;
      direct_slot <= 1'b0;
      buffered_slot <= 1'b0;
    end else begin
      direct_delayed <= direct_grant;
      buffered_delayed <= buffered_grant;
      direct_slot <= direct_delayed;
      buffered_slot <= buffered_delayed;
    end
  end

  // Held checker entry
  assign held_load = due & !direct_slot;

  lsm_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // No reset, because the slot reads the entry only in a buffered slot
  always_ff @(posedge held_clk) begin
    held_drop <= !accepted;
    held_row <= req_row;
    held_wdata <= req_wdata;
    held_wen <= req_wen;
    held_verdict <= verdict;
    held_opening <= opening;
  end

  // Checker slot
  assign slot_valid = direct_slot | buffered_slot;
  assign slot_drop = direct_slot ? !accepted : held_drop;
  assign slot_row = direct_slot ? req_row : held_row;
  assign slot_wdata = direct_slot ? req_wdata : held_wdata;
  assign slot_wen = direct_slot ? req_wen : held_wen;
  assign slot_verdict = direct_slot ? verdict : held_verdict;
  assign slot_opening = direct_slot ? opening : held_opening;

  // Response register
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= '0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= bank_rsp_valid | lone_rsp_valid;
      rsp_status <= bank_rsp_status | lone_rsp_status;
      rsp_rdata <= bank_rsp_rdata;
    end
  end

  // Checks
  // The rst_n port keeps these checks off from power-up until the internal
  // reset, a register, has acted.
  ready_follows_master : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) ready == $past(master_ready, 2));
  lone_slot_free : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(bank_rsp_valid & lone_rsp_valid));
  slot_has_copy : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !direct_slot | due);

endmodule
