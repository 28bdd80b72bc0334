VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO scan_flop
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END scan_flop

MACRO sram_wide
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
END sram_wide

MACRO sram_narrow
  CLASS BLOCK ;
  SIZE 12 BY 20 ;
END sram_narrow

END LIBRARY
