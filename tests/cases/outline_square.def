VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN butare_jbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 826 BY 140 STEP 460 2720 ;
COMPONENTS 2 ;
    - u_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 20240 10880 ) N ;
    - u_inverter sky130_fd_sc_hd__inv_1 + PLACED ( 30360 13600 ) FS ;
END COMPONENTS
END DESIGN
