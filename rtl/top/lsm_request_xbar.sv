// Request crossbar with one link register for each bank. A reserved bank gets
// the checker slot of the pair it was reserved for, otherwise a granted master
// copy, otherwise nothing. The payload loads only with a copy. The armed error
// injection rides on the first master copy of a full write granted to its bank,
// and that grant also copies the two positions into the bank's own position
// register, which holds them until the next injected grant to the bank.

module lsm_request_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0][3:0]  grant,
  input  logic [3:0]       reserved,
  input  logic [3:0]       reserved_pair,

  input  logic [1:0][9:0]  candidate_row,
  input  logic [1:0][63:0] candidate_wdata,
  input  logic [1:0][1:0]  candidate_wen,

  input  logic [1:0]       slot_drop,
  input  logic [1:0][9:0]  slot_row,
  input  logic [1:0][63:0] slot_wdata,
  input  logic [1:0][1:0]  slot_wen,
  input  logic [1:0][1:0]  slot_verdict,

  input  logic             inject_armed,
  input  logic [1:0]       inject_bank,
  input  logic [6:0]       inject_pos0,
  input  logic [6:0]       inject_pos1,
  output logic             inject_taken,

  output logic [3:0]       link_valid,
  output logic [3:0]       link_copy,
  output logic [3:0]       link_pair,
  output logic [3:0][1:0]  link_wen,
  output logic [3:0][9:0]  link_row,
  output logic [3:0][63:0] link_wdata,
  output logic [3:0][1:0]  link_verdict,
  output logic [3:0]       link_drop,
  output logic [3:0]       link_inject,
  output logic [3:0][6:0]  link_inject_pos0,
  output logic [3:0][6:0]  link_inject_pos1
);

  logic [3:0]       master_grant;
  logic [3:0]       master_pair;
  logic [3:0]       load;
  logic [3:0]       inject_hit;
  logic [3:0][1:0]  next_wen;
  logic [3:0][9:0]  next_row;
  logic [3:0][63:0] next_wdata;
  logic [3:0][1:0]  next_verdict;
  logic [3:0]       next_drop;

  // Selection
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      master_grant[bank] = grant[0][bank] | grant[1][bank];
      master_pair[bank] = grant[1][bank];
      load[bank] = reserved[bank] | master_grant[bank];
      inject_hit[bank] = inject_armed
                       & (inject_bank == 2'(bank))
                       & master_grant[bank]
                       & (candidate_wen[master_pair[bank]] == 2'b11);
      if (reserved[bank]) begin
        next_wen[bank] = slot_wen[reserved_pair[bank]];
        next_row[bank] = slot_row[reserved_pair[bank]];
        next_wdata[bank] = slot_wdata[reserved_pair[bank]];
        next_verdict[bank] = slot_verdict[reserved_pair[bank]];
        next_drop[bank] = slot_drop[reserved_pair[bank]];
      end else begin
        next_wen[bank] = candidate_wen[master_pair[bank]];
        next_row[bank] = candidate_row[master_pair[bank]];
        next_wdata[bank] = candidate_wdata[master_pair[bank]];
        next_verdict[bank] = 2'd0;
        next_drop[bank] = 1'b0;
      end
    end
  end

  assign inject_taken = |inject_hit;

  // Link control, every cycle
  // Every link register is reset synchronously or not at all. A clear in
  // mid-cycle could reach a bank input register half done, for example as a
  // refused checker copy whose verdict already reads 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      link_inject <= '0;
    end else begin
      link_valid <= load;
      link_inject <= inject_hit;
    end
  end

  // Link payload, only with a copy
  for (genvar bank = 0; bank < 4; bank++) begin : g_link
    logic        gated_clk;
    logic        copy;
    logic        pair;
    logic [1:0]  wen;
    logic [9:0]  row;
    logic [63:0] wdata;
    logic [1:0]  verdict;
    logic        drop;

    lsm_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (load[bank]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // The payload has no reset, because the bank reads it only with link_valid
    always_ff @(posedge gated_clk) begin
      copy <= reserved[bank];
      pair <= reserved[bank] ? reserved_pair[bank] : master_pair[bank];
      wen <= next_wen[bank];
      row <= next_row[bank];
      wdata <= next_wdata[bank];
      verdict <= next_verdict[bank];
      drop <= next_drop[bank];
    end

    assign link_copy[bank] = copy;
    assign link_pair[bank] = pair;
    assign link_wen[bank] = wen;
    assign link_row[bank] = row;
    assign link_wdata[bank] = wdata;
    assign link_verdict[bank] = verdict;
    assign link_drop[bank] = drop;
  end

  // Injection positions
  // The bank samples them with the checker copy, three cycles after the
  // grant, so they are held here rather than taken from ERROR_INJECT, which
  // software may rewrite in between.
  for (genvar bank = 0; bank < 4; bank++) begin : g_inject
    logic       gated_clk;
    logic [6:0] position0;
    logic [6:0] position1;

    lsm_clock_gate u_inject_gate (
      .clk         (clk),
      .enable      (inject_hit[bank]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      position0 <= inject_pos0;
      position1 <= inject_pos1;
    end

    assign link_inject_pos0[bank] = position0;
    assign link_inject_pos1[bank] = position1;
  end

endmodule
