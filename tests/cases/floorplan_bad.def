VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffbp_engine ;
UNITS DISTANCE MICRONS 1000 ;
# planted: the die is 1.714:1, not 1.6:1, and scan_in[0] has a wire on M1
DIEAREA ( 0 0 ) ( 51840 30240 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 850 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_lane\[0\].u_lane.u_ring_even.u_macro fakeregfile_128x64 + FIRM ( 20000 10000 ) N ;
    - g_lane\[0\].u_lane.u_ring_odd.u_macro fakeregfile_128x64 + FIRM ( 30000 1500 ) S ;
    - u_loader.pin_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19000 9500 ) N ;
END COMPONENTS
PINS 3 ;
    - par_data[0] + NET par_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -800 ) ( 800 800 )
        + FIXED ( 24000 15000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1350 1350 ) ( 47250 1350 ) ;
END SPECIALNETS
NETS 2 ;
    - par_data[0] ( PIN par_data[0] ) ( u_loader.pin_valid$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M8 ( 42 15000 ) ( 19000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_loader.pin_valid$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M1 ( 42 16000 ) ( 19000 * ) ;
END NETS
END DESIGN
