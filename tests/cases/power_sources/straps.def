VERSION 5.8 ;
DESIGN straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 2000 1000 ) ( 2000 19000 )
      NEW M9 2000 + SHAPE STRIPE ( 8400 1000 ) ( 8400 19000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 5200 1000 ) ( 5200 19000 ) ;
END SPECIALNETS
END DESIGN
