VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chipkill_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150336 120420 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 FS DO 2704 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 118800 N DO 2704 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_write_queue.g_ram_0.u_ram ram_1w1r_128x64 + FIXED ( 20304 60480 ) FS ;
END COMPONENTS
PINS 1 ;
- lnk_in_valid + NET lnk_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + FIXED ( 30012 0 ) N ;
END PINS
NETS 1 ;
- lnk_in_valid ( PIN lnk_in_valid ) ;
END NETS
END DESIGN
