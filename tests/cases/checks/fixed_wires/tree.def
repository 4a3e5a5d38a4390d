VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matane_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 12000 ) ;

PINS 2 ;
- clk_in + NET clk_tap + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + FIXED ( 1000 100 ) N ;
- clk_out + NET clk_tap + DIRECTION OUTPUT + USE CLOCK
  + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 29900 9000 ) N ;
END PINS

NETS 1 ;
- clk_tap ( PIN clk_in ) ( PIN clk_out ) + USE CLOCK
  + FIXED M7 ( 1000 100 ) ( 1000 9000 )
    NEW M6 ( 1000 9000 ) ( 29900 9000 ) ;
END NETS

END DESIGN
