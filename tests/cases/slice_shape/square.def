# ==============================================================================
# square.def: slice outline that is square, not 3:2
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2480 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 2480 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 2480 BY 1 STEP 480 0 ;
END DESIGN
