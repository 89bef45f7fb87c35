MACRO x
  SIZE 10 BY 10 ;
  OBS
    LAYER M1 ;
     RECT 0 0 1 1 ;
  END
END x
