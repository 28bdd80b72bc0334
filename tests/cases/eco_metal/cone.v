/* a cone of one gate, as synthesis writes it */
module eco_cone(leaf_in_a, leaf_q_source, root_count_reg);
  input leaf_in_a;
  input leaf_q_source;
  output root_count_reg;
  sg13g2_nand2_1 _1_ (
    .Y(root_count_reg),
    .A(leaf_in_a),
    .B(leaf_q_source)
  );
endmodule
