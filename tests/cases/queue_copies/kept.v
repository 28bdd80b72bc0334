// Two queue bits a pair, every bit in all three copies
module lsm_bank (clk);
  input clk;
 sg13g2_sdfrbpq_1 \u_queue_pair0.u_copy0/g_entry[0].entry[0]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair0.u_copy0/g_entry[0].entry[1]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair0.u_copy1/g_entry[0].entry[0]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair0.u_copy1/g_entry[0].entry[1]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair0.u_copy2/g_entry[0].entry[0]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair0.u_copy2/g_entry[0].entry[1]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair1.u_copy0/g_entry[0].entry[0]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair1.u_copy0/g_entry[0].entry[1]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair1.u_copy1/g_entry[0].entry[0]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair1.u_copy1/g_entry[0].entry[1]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair1.u_copy2/g_entry[0].entry[0]$_SDFF_PP0_  (.CLK(clk));
 sg13g2_sdfrbpq_1 \u_queue_pair1.u_copy2/g_entry[0].entry[1]$_SDFF_PP0_  (.CLK(clk));
endmodule
