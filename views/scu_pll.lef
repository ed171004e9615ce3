# PLL abstract, written by views/make_pll_views.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scu_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN scu_pll 0 0 ;
  SIZE 30.000 BY 36.000 ;
  SYMMETRY X Y ;
  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 2.992 33.000 3.056 36.000 ;
      LAYER M6 ;
        RECT 2.992 35.000 3.056 36.000 ;
    END
  END REFCLK
  PIN FBDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 5.552 33.000 5.616 36.000 ;
      LAYER M6 ;
        RECT 5.552 35.000 5.616 36.000 ;
    END
  END FBDIV[0]
  PIN FBDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.112 33.000 8.176 36.000 ;
      LAYER M6 ;
        RECT 8.112 35.000 8.176 36.000 ;
    END
  END FBDIV[1]
  PIN FBDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.672 33.000 10.736 36.000 ;
      LAYER M6 ;
        RECT 10.672 35.000 10.736 36.000 ;
    END
  END FBDIV[2]
  PIN FBDIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 13.232 33.000 13.296 36.000 ;
      LAYER M6 ;
        RECT 13.232 35.000 13.296 36.000 ;
    END
  END FBDIV[3]
  PIN FBDIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.792 33.000 15.856 36.000 ;
      LAYER M6 ;
        RECT 15.792 35.000 15.856 36.000 ;
    END
  END FBDIV[4]
  PIN FBDIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 18.352 33.000 18.416 36.000 ;
      LAYER M6 ;
        RECT 18.352 35.000 18.416 36.000 ;
    END
  END FBDIV[5]
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 20.912 33.000 20.976 36.000 ;
      LAYER M6 ;
        RECT 20.912 35.000 20.976 36.000 ;
    END
  END EN
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 23.472 33.000 23.536 36.000 ;
      LAYER M6 ;
        RECT 23.472 35.000 23.536 36.000 ;
    END
  END LOCK
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 26.032 33.000 26.096 36.000 ;
      LAYER M6 ;
        RECT 26.032 35.000 26.096 36.000 ;
    END
  END CLKOUT
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 2.000 29.500 3.000 ;
        RECT 0.500 10.000 29.500 11.000 ;
        RECT 0.500 18.000 29.500 19.000 ;
        RECT 0.500 26.000 29.500 27.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 6.000 29.500 7.000 ;
        RECT 0.500 14.000 29.500 15.000 ;
        RECT 0.500 22.000 29.500 23.000 ;
        RECT 0.500 30.000 29.500 31.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER V1 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER V2 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER V3 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER V4 ;
      RECT 0.000 0.000 30.000 36.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 36.000 ;
  END
END scu_pll

END LIBRARY
