VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN axc_array ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 962496 111240 ) ;
END DESIGN
