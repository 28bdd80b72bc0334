VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 15 ;
    - count_reg sg13g2_dfrbpq_1 + PLACED ( 100000 100800 ) N ;
    - source_reg sg13g2_dfrbpq_1 + PLACED ( 20160 100800 ) N ;
    - old_gate sg13g2_nand2_1 + PLACED ( 90240 100800 ) N ;
    - feed_buffer sg13g2_buf_2 + PLACED ( 110400 119700 ) N ;
    - far_load sg13g2_inv_2 + PLACED ( 160320 104580 ) FS ;
    - spare_a_tielo sg13g2_tielo + PLACED ( 150240 100800 ) N ;
    - spare_a_nand2_1 sg13g2_nand2_1 + PLACED ( 152160 100800 ) N ;
    - spare_a_inv_2 sg13g2_inv_2 + PLACED ( 154080 100800 ) N ;
    - spare_b_tielo sg13g2_tielo + PLACED ( 450240 100800 ) N ;
    - spare_b_nand2_1 sg13g2_nand2_1 + PLACED ( 452160 100800 ) N ;
    - spare_b_inv_2 sg13g2_inv_2 + PLACED ( 454080 100800 ) N ;
    - u_pair.u_high sg13g2_tiehi + FIXED ( 300000 100800 ) N ;
    - u_pair.u_low sg13g2_tielo + FIXED ( 301920 100800 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 156000 100800 ) N ;
    - FILLER_2 sg13g2_fill_2 + PLACED ( 156960 100800 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 102000 ) N ;
    - rev_out + NET rev_bit + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 600000 102000 ) N ;
END PINS
NETS 9 ;
    - in_a ( PIN in_a ) ( old_gate A ) ( feed_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 102000 ) ( 110400 * ) ;
    - in_a_buffered ( feed_buffer X ) ( far_load A ) ( spare_b_nand2_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 112000 121000 ) ( 161000 * ) ;
    - q_source ( source_reg Q ) ( old_gate B ) ( spare_b_nand2_1 B ) + USE SIGNAL ;
    - d_old ( old_gate Y ) + USE SIGNAL ;
    - metal_net0 ( spare_b_nand2_1 Y ) ( count_reg D ) + USE SIGNAL ;
    - far_out ( far_load Y ) + USE SIGNAL ;
    - tie_a ( spare_a_tielo L_LO ) ( spare_a_nand2_1 A ) ( spare_a_nand2_1 B )
      ( spare_a_inv_2 A ) + USE SIGNAL ;
    - tie_b ( spare_b_tielo L_LO ) ( spare_b_inv_2 A ) + USE SIGNAL ;
    - rev_bit ( PIN rev_out ) ( u_pair.u_low L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
