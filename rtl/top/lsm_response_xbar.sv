// Response crossbar from the four banks to the response registers of the ports

module lsm_response_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_rst_n,

  input  logic [3:0]       bank_valid,
  input  logic [3:0]       bank_copy,
  input  logic [3:0]       bank_pair,
  input  logic [3:0][1:0]  bank_status,
  input  logic [3:0][63:0] bank_rdata,

  output logic [1:0]       master_valid,
  output logic [1:0][1:0]  master_status,
  output logic [1:0][63:0] master_rdata,
  output logic [1:0]       checker_valid,
  output logic [1:0][1:0]  checker_status,
  output logic [1:0][63:0] checker_rdata
);

  logic [1:0][3:0] master_match;
  logic [1:0][3:0] checker_match;

  // Matching responses
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int bank = 0; bank < 4; bank++) begin
        master_match[pair][bank] = bank_valid[bank] & (bank_pair[bank] == pair[0]) & !bank_copy[bank];
        checker_match[pair][bank] = bank_valid[bank] & (bank_pair[bank] == pair[0]) & bank_copy[bank];
      end
    end
  end

  // Selection, zero without a response
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      master_valid[pair] = |master_match[pair];
      master_status[pair] = '0;
      master_rdata[pair] = '0;
      checker_valid[pair] = |checker_match[pair];
      checker_status[pair] = '0;
      checker_rdata[pair] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        master_status[pair] = master_status[pair] | (master_match[pair][bank] ? bank_status[bank] : 2'd0);
        master_rdata[pair] = master_rdata[pair] | (master_match[pair][bank] ? bank_rdata[bank] : 64'd0);
        checker_status[pair] = checker_status[pair] | (checker_match[pair][bank] ? bank_status[bank] : 2'd0);
        checker_rdata[pair] = checker_rdata[pair] | (checker_match[pair][bank] ? bank_rdata[bank] : 64'd0);
      end
    end
  end

  // Checks
  for (genvar pair = 0; pair < 2; pair++) begin : g_check
    // The rst_n port keeps these checks off from power-up until the internal
    // reset, a register, has acted.
    one_master_response : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) $countones(master_match[pair]) <= 1);
    one_checker_response : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) $countones(checker_match[pair]) <= 1);
  end

endmodule
