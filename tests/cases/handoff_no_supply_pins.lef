# An abstract of piculet_cgj whose supply reaches only M5 and whose M8 and M9 are blocked,
# so the bumps have no pin to land on. The hand-off check must reject it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO piculet_cgj
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN piculet_cgj 0 0 ;
  SIZE 216.324 BY 144.990 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 121.056 144.906 121.080 144.990 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 213.884 59.328 214.004 100.839 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 212.804 59.328 212.924 100.839 ;
    END
  END VSS
  OBS
    LAYER M1 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M2 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M3 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M4 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M5 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M6 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M7 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M8 ;
        RECT 0.000 0.000 216.324 144.990 ;
    LAYER M9 ;
        RECT 0.000 0.000 216.324 144.990 ;
  END
END piculet_cgj

END LIBRARY
