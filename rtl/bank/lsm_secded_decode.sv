// Decode and correction of one 32-bit half.
// We recompute the check bits from the data and compare them with the stored ones. A syndrome
// equal to a column marks a single error in that bit, which is inverted, so an error in a check
// bit leaves the data as it is. Any other nonzero syndrome is uncorrectable and changes nothing.

module lsm_secded_decode
  import lsm_bank_pkg::*;
(
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected_data,
  output logic [6:0]  corrected_check,
  output logic        single_error,
  output logic        uncorrectable
);

  logic [6:0]  recomputed_check;
  logic [6:0]  syndrome;
  logic [31:0] data_error;
  logic [6:0]  check_error;

  lsm_secded_encode u_encode (
    .data  (data),
    .check (recomputed_check)
  );

  assign syndrome = recomputed_check ^ check;

  // Error location
  for (genvar data_index = 0; data_index < 32; data_index++) begin : g_data
    assign data_error[data_index] = (syndrome == SECDED_DATA_COLUMN[data_index]);
  end

  for (genvar check_index = 0; check_index < 7; check_index++) begin : g_check
    assign check_error[check_index] = (syndrome == 7'(1 << check_index));
  end

  // Correction
  assign corrected_data = data ^ data_error;
  assign corrected_check = check ^ check_error;

  assign single_error = |{data_error, check_error};
  assign uncorrectable = (|syndrome) & ~single_error;

endmodule
