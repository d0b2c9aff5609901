VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbtx_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83160 112320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1500 BY 408 STEP 54 270 ;
COMPONENTS 4 ;
    - u_ram fakeram7_64x28 + FIXED ( 40000 50220 ) E ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 38880 51300 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20034 80190 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 20034 80460 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41580 42 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41004 112278 ) S ;
    - smp_i[0] + NET smp_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4500 112278 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2316 112278 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3852 112278 ) S ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
    - rst ( PIN rst ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ( u_near A ) + USE SIGNAL ;
    - smp_i[0] ( PIN smp_i[0] ) ( u_near Y ) + USE SIGNAL ;
END NETS
END DESIGN
