VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN candytuft_mf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 5000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
