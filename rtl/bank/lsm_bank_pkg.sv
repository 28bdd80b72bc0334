// Queue entry of the bank and the columns of its Hsiao (39,32) code

package lsm_bank_pkg;

  // Master copy as the queues hold it
  typedef struct packed {
    logic        inject;
    logic [1:0]  wen;
    logic [9:0]  row;
    logic [63:0] wdata;
  } bank_request_t;

  // Data-bit columns of the syndrome: 32 of the 35 patterns of weight 3.
  // We leave out 0000111, 0011001 and 1100010, so every check bit covers 13 or 14 data bits
  // and each check-bit tree is four XOR levels deep.
  localparam logic [6:0] SECDED_DATA_COLUMN [32] = '{
    7'b0001011, 7'b0001101, 7'b0001110, 7'b0010011,
    7'b0010101, 7'b0010110, 7'b0011010, 7'b0011100,
    7'b0100011, 7'b0100101, 7'b0100110, 7'b0101001,
    7'b0101010, 7'b0101100, 7'b0110001, 7'b0110010,
    7'b0110100, 7'b0111000, 7'b1000011, 7'b1000101,
    7'b1000110, 7'b1001001, 7'b1001010, 7'b1001100,
    7'b1010001, 7'b1010010, 7'b1010100, 7'b1011000,
    7'b1100001, 7'b1100100, 7'b1101000, 7'b1110000
  };

endpackage
