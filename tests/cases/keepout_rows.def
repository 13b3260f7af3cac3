VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN butare_jbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2698360 2165120 ) ;
ROW ROW_0 unithd 11040 10880 N DO 5818 BY 1 STEP 460 0 ;
ROW ROW_786 unithd 11040 2148800 N DO 5818 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 2600000 2148800 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 11040 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1349410 2165120 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 11040 2151520 ) ( 2687320 2151520 )
      NEW met4 1600 + SHAPE STRIPE ( 2650000 10880 ) ( 2650000 2154240 ) ;
END SPECIALNETS
NETS 1 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS
END DESIGN
