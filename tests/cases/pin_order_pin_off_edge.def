VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 4000 ) N ;
- probe_valid + NET probe_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 5000 10000 ) N ;
- release_valid + NET release_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 10000 5000 ) N ;
END PINS
NETS 3 ;
- req_valid ( PIN req_valid ) ;
- probe_valid ( PIN probe_valid ) ;
- release_valid ( PIN release_valid ) ;
END NETS
END DESIGN
