// Tie cell pair, VALUE picks the cell that drives the output

module lsm_tie_pair #(
  parameter bit VALUE = 1'b0
) (
  output logic tied
);

  logic high;
  logic low;

  // Both cells are placed whatever VALUE is, so that the output can later be
  // moved to the other cell by a metal change alone. The unused one drives
  // nothing.
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign tied = VALUE ? high : low;

endmodule
