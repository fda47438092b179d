VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 394038 210000 ) ;
COMPONENTS 4 ;
- u_bank0 idir_bank + FIXED ( 0 0 ) FN ;
- u_bank1 idir_bank + FIXED ( 237600 0 ) N ;
- u_bank2 idir_bank + FIXED ( 0 111450 ) FN ;
- u_bank3 idir_bank + FIXED ( 237600 108000 ) N ;
END COMPONENTS
END DESIGN
