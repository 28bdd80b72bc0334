VERSION 5.8 ;
MACRO sg13g2_dfrbpq_1
  SIZE 18.72 BY 3.78 ;
END sg13g2_dfrbpq_1
MACRO sg13g2_nand2_1
  SIZE 1.92 BY 3.78 ;
END sg13g2_nand2_1
MACRO sg13g2_inv_2
  SIZE 1.92 BY 3.78 ;
END sg13g2_inv_2
MACRO sg13g2_buf_2
  SIZE 2.88 BY 3.78 ;
END sg13g2_buf_2
MACRO sg13g2_tielo
  SIZE 1.92 BY 3.78 ;
END sg13g2_tielo
MACRO sg13g2_tiehi
  SIZE 1.92 BY 3.78 ;
END sg13g2_tiehi
MACRO sg13g2_fill_2
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2
END LIBRARY
