// Retry controller of a pair. It gives the verdict of the one event that the
// skew line reports in a cycle, and keeps the refusal window, the reissue tag
// and the refusal count. A window opens at a counted refusal of a master copy.
// The reissue is the first request accepted after the refused response, or
// the second if one was already waiting then, and the window closes when the
// reissue is judged. Outside a window every refusal adds to the count and
// every equal compare clears it. The fault bit has an internal copy for the
// register port, because the pair_fault register is cleared by port_rst_n and
// read by nothing inside.

module lsm_retry_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        master_valid,
  input  logic        master_accepted,
  output logic        master_reissue,

  input  logic        due,
  input  logic        due_reissue,
  input  logic [11:0] due_addr,
  input  logic [11:0] checker_addr,
  input  logic        compare,
  input  logic        equal,
  input  logic        lone_master,
  input  logic        lone_checker,

  output logic [1:0]  verdict,
  output logic        opening,
  input  logic        slot_sent,
  input  logic        slot_opening,

  input  logic [3:0]  retry_limit,
  input  logic        clear_fault,
  output logic        fault,
  output logic        pair_fault,
  output logic        fault_event,
  output logic        refusal_event,
  output logic [11:0] refusal_addr,

  output logic        lone_rsp_valid,
  output logic [1:0]  lone_rsp_status
);

  localparam int TOKEN_DELAY = 4;
  localparam int LONE_DELAY = 5;

  logic [TOKEN_DELAY-1:0] token_line;
  logic                   token;
  logic                   stale;
  logic                   armed;
  logic                   window_open;
  logic                   member;
  logic                   refused;
  logic                   passed;
  logic [3:0]             count;
  logic [3:0]             count_base;
  logic [3:0]             count_plus;
  logic [3:0]             limit_floor;
  logic                   at_limit;
  logic                   count_load;
  logic                   count_clk;
  logic                   fault_next;
  logic [LONE_DELAY-1:0]  lone_valid_line;
  logic [1:0]             lone_status_line [LONE_DELAY];

  // Window-opening response token
  // The token marks the cycle in which the refused master response is on the
  // port, four cycles after its checker slot left for the bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_line <= '0;
    end else begin
      token_line <= {token_line[TOKEN_DELAY-2:0], slot_sent & slot_opening};
    end
  end

  assign token = token_line[TOKEN_DELAY-1];

  // Reissue tag
  assign master_reissue = !token & !stale & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
      armed <= 1'b0;
    end else if (token) begin
      stale <= master_valid & !master_accepted;
      armed <= 1'b1;
    end else if (master_accepted) begin
      if (stale) begin
        stale <= 1'b0;
      end else begin
        armed <= 1'b0;
      end
    end
  end

  // Verdict
  // A PAIR_FAULT clear in this cycle is applied before the refusal, so the
  // verdict is judged on the cleared count.
  assign count_base = clear_fault ? 4'd0 : count;
  assign count_plus = (count_base == 4'd15) ? count_base : count_base + 4'd1;
  assign limit_floor = (retry_limit == 4'd0) ? 4'd1 : retry_limit;
  assign at_limit = count_plus >= limit_floor;
  assign member = window_open & !(due & due_reissue);
  assign refused = !member & (lone_master | lone_checker | (compare & !equal));
  assign opening = !member & (lone_master | (compare & !equal));
  assign passed = !member & compare & equal;

  always_comb begin
    if (member) begin
      verdict = 2'd2;
    end else if (refused) begin
      verdict = at_limit ? 2'd3 : 2'd2;
    end else begin
      verdict = 2'd0;
    end
  end

  // Window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (opening) begin
      window_open <= 1'b1;
    end else if (due & !member) begin
      window_open <= 1'b0;
    end
  end

  // Refusal count
  // The gate opens in reset, because the reset loads through it
  assign count_load = clear_fault | refused | passed | !rst_n;

  lsm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (refused) begin
      count <= count_plus;
    end else begin
      count <= '0;
    end
  end

  // Fault
  // A fault in the cycle of a clear stays set
  assign fault_event = refused & at_limit;
  assign fault_next = (fault & !clear_fault) | fault_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else begin
      fault <= fault_next;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pair_fault <= 1'b0;
    end else if (!rst_n) begin
      pair_fault <= 1'b0;
    end else begin
      pair_fault <= fault_next;
    end
  end

  // Record of a counted refusal
  assign refusal_event = refused;
  assign refusal_addr = lone_checker ? checker_addr : due_addr;

  // Lone checker response
  // The answer takes the checker port six cycles after the event, in the slot
  // that the missing master copy leaves free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_valid_line <= '0;
      for (int stage = 0; stage < LONE_DELAY; stage++) begin
        lone_status_line[stage] <= '0;
      end
    end else begin
      lone_valid_line <= {lone_valid_line[LONE_DELAY-2:0], lone_checker};
      lone_status_line[0] <= lone_checker ? verdict : 2'd0;
      for (int stage = 1; stage < LONE_DELAY; stage++) begin
        lone_status_line[stage] <= lone_status_line[stage-1];
      end
    end
  end

  assign lone_rsp_valid = lone_valid_line[LONE_DELAY-1];
  assign lone_rsp_status = lone_status_line[LONE_DELAY-1];

endmodule
