# ============================================================================
# hfe_bank.lef : bank outline and pin edge for the planted floorplan
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO hfe_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 139.104 BY 95.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 94.64 69.576 95.04 ;
    END
  END clk
  PIN req_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.648 94.64 9.672 95.04 ;
    END
  END req_valid[0]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.584 94.64 109.608 95.04 ;
    END
  END res_valid
END hfe_bank
END LIBRARY
