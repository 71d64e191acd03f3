VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gating_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 3 ;
- gate ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- gated_flop SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- free_flop SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( gate CLK ) ( free_flop CLK ) + USE CLOCK ;
- gated_clk ( gate GCLK ) ( gated_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
