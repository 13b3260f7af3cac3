VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN butare_jbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2150 BY 20 STEP 460 2720 ;
COMPONENTS 5 ;
    - spare_000_conb_0 sky130_fd_sc_hd__conb_1 + PLACED ( 20240 10880 ) N ;
    - spare_000_inv_0 sky130_fd_sc_hd__inv_1 + PLACED ( 23000 10880 ) N ;
    - spare_001_conb_0 sky130_fd_sc_hd__conb_1 + PLACED ( 20240 16320 ) N ;
    - u_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 500020 10880 ) N ;
    - u_inverter sky130_fd_sc_hd__inv_1 + PLACED ( 980100 13600 ) FS ;
END COMPONENTS
END DESIGN
