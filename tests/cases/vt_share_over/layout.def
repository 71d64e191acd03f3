VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 4 ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- fast_a INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- fast_b INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- slow INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
