VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 15120 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 7680 18900 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 7680 22680 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 7680 26460 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 7680 30240 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 7680 34020 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 7680 37800 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 7680 41580 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 7680 45360 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 7680 49140 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 7680 52920 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 7680 56700 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 7680 60480 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 7680 64260 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 7680 68040 N DO 218 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_data0.u_macro sram_wide + FIXED ( 7680 20000 ) FS ;
    - u_data1.u_macro sram_wide + FIXED ( 7680 52000 ) N ;
    - u_check0.u_macro sram_narrow + FIXED ( 51680 20000 ) FS ;
    - u_check1.u_macro sram_narrow + FIXED ( 51680 52000 ) N ;
    - flop_0_0 scan_flop + PLACED ( 10080 7560 ) N ;
    - flop_0_1 scan_flop + PLACED ( 21600 7560 ) N ;
    - capture_data[0] scan_flop + PLACED ( 33120 45360 ) N ;
    - flop_1_1 scan_flop + PLACED ( 44640 7560 ) N ;
    - flop_2_0 scan_flop + PLACED ( 56160 7560 ) N ;
    - capture_check[0] scan_flop + PLACED ( 67680 45360 ) N ;
    - flop_3_0 scan_flop + PLACED ( 79200 7560 ) N ;
    - flop_3_1 scan_flop + PLACED ( 90720 7560 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -30000 ) ( 1100 30000 )
        + FIXED ( 40000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -30000 ) ( 1100 30000 )
        + FIXED ( 80000 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 40000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 50000 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 70000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 90000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 360 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( capture_data[0] CLK ) ( flop_1_1 CLK ) ( flop_2_0 CLK ) ( capture_check[0] CLK ) ( flop_3_0 CLK ) ( flop_3_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0_0 SCE ) ( flop_0_1 SCE ) ( capture_data[0] SCE ) ( flop_1_1 SCE ) ( flop_2_0 SCE ) ( capture_check[0] SCE ) ( flop_3_0 SCE ) ( flop_3_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0_0 SCD ) + USE SIGNAL ;
    - link_0 ( flop_0_0 Q ) ( flop_0_1 SCD ) ( flop_0_1 D ) + USE SIGNAL ;
    - scan_out[0] ( flop_0_1 Q ) ( PIN scan_out[0] ) ( flop_0_0 D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( capture_data[0] SCD ) + USE SIGNAL ;
    - link_1 ( capture_data[0] Q ) ( flop_1_1 SCD ) ( flop_1_1 D ) + USE SIGNAL ;
    - scan_out[1] ( flop_1_1 Q ) ( PIN scan_out[1] ) ( capture_data[0] D ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2_0 SCD ) + USE SIGNAL ;
    - link_2 ( flop_2_0 Q ) ( capture_check[0] SCD ) ( capture_check[0] D ) + USE SIGNAL ;
    - scan_out[2] ( capture_check[0] Q ) ( PIN scan_out[2] ) ( flop_2_0 D ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3_0 SCD ) + USE SIGNAL ;
    - link_3 ( flop_3_0 Q ) ( flop_3_1 SCD ) ( flop_3_1 D ) + USE SIGNAL ;
    - scan_out[3] ( flop_3_1 Q ) ( PIN scan_out[3] ) ( flop_3_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
