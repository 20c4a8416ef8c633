VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_maskbuf.u_macro fakeram7_128x64 + FIXED ( 10000 10000 ) FS ;
    - core_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - lane_flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 40000 ) N ;
    - sync_first.sync_meta SDFHx1_ASAP7_75t_L + PLACED ( 62000 40000 ) N ;
    - keepout_buffer BUFx2_ASAP7_75t_L + PLACED ( 50000 90000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 90000 50000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 0 50000 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 20000 100000 ) N ;
    - rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 30000 0 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 50000 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 100000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 100000 60000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 44000 84000 ) ( 56000 100000 ) ;
END BLOCKAGES
NETS 6 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) + USE SIGNAL ;
    - rx_clk0 ( PIN rx_clk0 ) ( lane_flop CLK ) ( sync_first.sync_meta CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - chain_1 ( core_flop QN ) ( lane_flop SI ) + USE SIGNAL ;
    - chain_2 ( lane_flop QN ) ( sync_first.sync_meta SI ) + USE SIGNAL ;
    - scan_out[0] ( sync_first.sync_meta QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
