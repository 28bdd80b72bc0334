// Bank arbiter for the master copies of both pairs. A candidate is granted in
// its own cycle unless its bank is reserved for a checker slot or took a
// master copy of a write in the cycle before. When the other pair contends the
// bank (its candidate is for it, or it has a candidate and was granted the
// bank in one of the three cycles before), the cycle parity gives each pair
// every other bank, so two pairs are never eligible for one bank and no tie
// break is needed.

module lsm_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            check_rst_n,

  input  logic [1:0]      candidate_valid,
  input  logic [1:0][1:0] candidate_bank,
  input  logic [1:0]      candidate_write,

  output logic [1:0][3:0] grant,
  output logic [1:0]      granted,
  output logic [3:0]      reserved,
  output logic [3:0]      reserved_pair
);

  logic       odd_cycle;
  logic [3:0] granted_bank;
  logic [3:0] granted_pair;
  logic [3:0] write_bank;
  logic [3:0] last_grant;
  logic [3:0] last_pair;
  logic [3:0] aged_grant;
  logic [3:0] aged_pair;
  logic [3:0] spaced;
  logic [1:0][3:0] recent;
  logic [1:0][3:0] contended;

  // Cycle parity
  // It resets to odd, which makes the first cycle with ready high after reset
  // an even one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b1;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  // Contention by the other pair
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int bank = 0; bank < 4; bank++) begin
        recent[pair][bank] = (last_grant[bank] & (last_pair[bank] == pair[0]))
                           | (reserved[bank] & (reserved_pair[bank] == pair[0]))
                           | (aged_grant[bank] & (aged_pair[bank] == pair[0]));
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      for (int bank = 0; bank < 4; bank++) begin
        contended[pair][bank] = candidate_valid[1-pair]
                              & ((candidate_bank[1-pair] == 2'(bank)) | recent[1-pair][bank]);
      end
    end
  end

  // Grants
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int bank = 0; bank < 4; bank++) begin
        grant[pair][bank] = candidate_valid[pair]
                          & (candidate_bank[pair] == 2'(bank))
                          & !reserved[bank]
                          & !spaced[bank]
                          & (!contended[pair][bank] | ((odd_cycle ^ bank[0]) == pair[0]));
      end
      granted[pair] = |grant[pair];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      granted_bank[bank] = grant[0][bank] | grant[1][bank];
      granted_pair[bank] = grant[1][bank];
      write_bank[bank] = (grant[0][bank] & candidate_write[0]) | (grant[1][bank] & candidate_write[1]);
    end
  end

  // Reservations, write spacing and grant history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      last_pair <= '0;
      spaced <= '0;
      reserved <= '0;
      reserved_pair <= '0;
      aged_grant <= '0;
      aged_pair <= '0;
    end else begin
      last_grant <= granted_bank;
      last_pair <= granted_pair;
      spaced <= write_bank;
      reserved <= last_grant;
      reserved_pair <= last_pair;
      aged_grant <= reserved;
      aged_pair <= reserved_pair;
    end
  end

  // Checks
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    // The rst_n port keeps these checks off from power-up until the internal
    // reset, a register, has acted.
    one_grant : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(grant[0][bank] & grant[1][bank]));
  end

endmodule
