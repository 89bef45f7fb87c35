VERSION 5.8 ;
MACRO gyongyos_ibc
  # notch (x0 y0 x1 y1, um): 14 6 20 10, open on every layer
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN org_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2 0.24 2.024 ;
    END
  END org_tvalid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.76 2 20 2.024 ;
    END
  END res_valid
  PIN rec_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.76 8 14 8.024 ;
    END
  END rec_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 15 1 16 5 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT 10 2 16 8 ;
    LAYER M9 ;
     RECT 2 1 19 6 ;
  END
END gyongyos_ibc
END LIBRARY
