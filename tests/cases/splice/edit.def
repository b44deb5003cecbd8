VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 100 * ) ;
END NETS
END DESIGN
