VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 2 ;
- flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- invert INVx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- se + NET se + DIRECTION INPUT + USE SIGNAL ;
- si + NET si + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( flop CLK ) + USE CLOCK ;
- d ( PIN d ) ( flop D ) ;
- se ( PIN se ) ( flop SE ) ;
- si ( PIN si ) ( flop SI ) ;
- qn ( flop QN ) ( invert A ) ;
- q ( invert Y ) ( PIN q ) ;
END NETS
END DESIGN
