VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 20000 ) ( 220000 20000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 100000 ) ( 220000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 260000 20000 ) ( 300000 20000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 33000 ) ( 220000 33000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 116000 ) ( 220000 116000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 260000 33000 ) ( 300000 33000 ) ;
END SPECIALNETS
END DESIGN
