// Stored word and bit mask of a commit.
// An enabled half gets the new data and fresh check bits. The other half of a half write is
// rewritten from the corrected old word, or kept out of the write by the bit mask when it is
// uncorrectable. An injected write then inverts the bits at the two positions of the 80-bit
// stored word {check, data}. Equal positions cancel, and positions from 78 on invert nothing.

module lsm_bank_merge (
  input  logic [1:0]  wen,
  input  logic [63:0] wdata,
  input  logic        inject,
  input  logic [6:0]  inject_position0,
  input  logic [6:0]  inject_position1,
  input  logic [63:0] old_data,
  input  logic [13:0] old_check,
  input  logic [1:0]  old_uncorrectable,
  output logic [63:0] data_word,
  output logic [63:0] data_mask,
  output logic [15:0] check_word,
  output logic [15:0] check_mask
);

  logic [63:0] merged_data;
  logic [13:0] merged_check;
  logic [1:0]  half_written;
  logic [77:0] flip;

  // Halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [6:0] new_check;

    lsm_secded_encode u_encode (
      .data  (wdata[32*half +: 32]),
      .check (new_check)
    );

    assign merged_data[32*half +: 32] = wen[half] ? wdata[32*half +: 32] : old_data[32*half +: 32];
    assign merged_check[7*half +: 7] = wen[half] ? new_check : old_check[7*half +: 7];
    assign half_written[half] = wen[half] | ~old_uncorrectable[half];
  end

  // Error injection
  for (genvar position = 0; position < 78; position++) begin : g_position
    assign flip[position] = inject & ((inject_position0 == 7'(position)) ^ (inject_position1 == 7'(position)));
  end

  assign data_word = merged_data ^ flip[63:0];
  assign check_word = {2'b00, merged_check ^ flip[77:64]};

  assign data_mask = {{32{half_written[1]}}, {32{half_written[0]}}};
  assign check_mask = {2'b00, {7{half_written[1]}}, {7{half_written[0]}}};

endmodule
