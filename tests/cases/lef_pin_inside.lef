VERSION 5.8 ;
MACRO gyongyos_ibc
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
        RECT 10 2 10.24 2.024 ;
    END
  END res_valid
  PIN rec_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8 0.24 8.024 ;
    END
  END rec_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 5 1 6 9 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 14 6 20 10 ;
    LAYER M4 ;
     RECT 14 6 20 10 ;
  END
END gyongyos_ibc
END LIBRARY
