VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO ubc_branch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY 80 ;
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 39.8 0 40 0.72 ;
    END
  END clk_dsp
  PIN ret_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 44.6 0 44.8 0.72 ;
    END
  END ret_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 10 10 14 70 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 10 24 70 ;
    END
  END VSS
END ubc_branch

END LIBRARY
