module small(in_a, rev_out);
  input in_a;
  output rev_out;
  wire q_source;
  wire d_new;
  sg13g2_dfrbpq_1 count_reg (
    .D(d_new),
    .Q(count)
  );
  sg13g2_dfrbpq_1 source_reg (
    .RESET_B(tie_low),
    .Q(q_source)
  );
  sg13g2_tielo old_gate (
    .L_LO(tie_low)
  );
  sg13g2_nand2_1 _5_ (
    .Y(d_new),
    .A(in_a),
    .B(q_source)
  );
  sg13g2_tiehi \u_pair.u_high  (
    .L_HI(rev_out)
  );
  sg13g2_tielo \u_pair.u_low  (
    .L_LO(unused_low)
  );
endmodule
