// Check bits of one 32-bit half

module lsm_secded_encode
  import lsm_bank_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0]  check
);

  for (genvar check_index = 0; check_index < 7; check_index++) begin : g_check
    logic [31:0] covered;

    for (genvar data_index = 0; data_index < 32; data_index++) begin : g_data
      assign covered[data_index] = data[data_index] & SECDED_DATA_COLUMN[data_index][check_index];
    end

    assign check[check_index] = ^covered;
  end

endmodule
