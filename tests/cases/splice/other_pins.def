VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - a ( u1 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 0 50 ) ( 100 * ) VIA23
      NEW M3 ( 100 50 ) ( * 150 ) ;
END NETS
END DESIGN
