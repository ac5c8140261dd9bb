VERSION 5.8 ;
MACRO part
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.200 -0.009 1.320 20.009 ;
      LAYER M2 ;
        RECT  0.000 0.000 10.000 0.018 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  1.392 -0.009 1.512 20.009 ;
    END
  END VSS
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.000 0.000 5.020 0.100 ;
    END
  END data
END part
END LIBRARY
