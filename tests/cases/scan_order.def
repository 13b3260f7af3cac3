VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN butare_jbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2787600 2235840 ) ;
ROW ROW_0 unithd 11040 10880 N DO 6012 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - rise_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100000 10880 ) N ;
    - fall_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120000 10880 ) N ;
    - clock_inverter sky130_fd_sc_hd__clkinv_1 + PLACED ( 140000 10880 ) N ;
    - u_sync.first_stage sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 160000 10880 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 1393800 2235840 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 174000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 184000 0 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( rise_flop CLK ) ( clock_inverter A ) ( u_sync.first_stage CLK ) + USE SIGNAL ;
    - inverted_clock ( clock_inverter Y ) ( fall_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( fall_flop SCD ) + USE SIGNAL ;
    - fall_q ( fall_flop Q ) ( rise_flop SCD ) + USE SIGNAL ;
    - rise_q ( rise_flop Q ) ( u_sync.first_stage SCD ) + USE SIGNAL ;
    - sync_q ( u_sync.first_stage Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rise_flop SCE ) ( fall_flop SCE ) ( u_sync.first_stage SCE ) + USE SIGNAL ;
END NETS
END DESIGN
