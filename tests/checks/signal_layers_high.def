VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 1 ;
    - IO_BOND_pad_a bondpad_70x70 + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 35000 35000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 600000 600000 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a )
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) ;
    - b ( PIN b )
      + ROUTED Metal6 ( 1000 2000 ) ( 5000 * ) ;
END NETS
END DESIGN
