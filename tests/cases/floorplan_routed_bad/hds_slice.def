VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_maskbuf.u_macro fakeram7_128x64 + FIXED ( 10000 10000 ) S ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 40000 ) N ;
    - keepout_fill FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 50000 90000 ) N ;
    - tap_west TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 30000 90000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 50000 20000 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 20000 100000 ) N ;
    - rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 100000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 100000 60000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - LAYER M2 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - LAYER M3 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - LAYER M4 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - LAYER M5 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - LAYER M6 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - LAYER M7 RECT ( 44000 84000 ) ( 56000 100000 ) ;
    - PLACEMENT RECT ( 44000 84000 ) ( 56000 100000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 10000 92000 ) ( 90000 92000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 10000 ) ( 50000 98000 )
      NEW M8 0 + SHAPE STRIPE ( 50000 92000 ) via8_9_1600_1600_14_14_114_114 ;
END SPECIALNETS
NETS 5 ;
    - rx_clk0 ( PIN rx_clk0 ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK
      + ROUTED M5 ( 20000 99856 ) ( * 41000 ) VIA45
      NEW M4 ( 20000 41000 ) ( 60200 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL
      + ROUTED M4 ( 99856 40100 ) ( 40300 * ) ;
    - chain_1 ( first_flop QN ) ( second_flop SI ) + USE SIGNAL + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 50000 40000 ) ( * 99000 ) VIA23
      NEW M2 ( 40500 40000 ) ( 60300 * ) RECT ( -20 -9 0 9 ) ;
    - scan_out[0] ( second_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M8 ( 60500 60000 ) ( 99856 * ) ;
    - rx_data0[0] ( PIN rx_data0[0] ) + USE SIGNAL ;
END NETS
END DESIGN
