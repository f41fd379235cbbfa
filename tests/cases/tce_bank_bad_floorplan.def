VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tce_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 143910 ) ;
COMPONENTS 9 ;
    - counter_sram0 fakeram_256x128 + FIXED ( 0 59280 ) FN ;
    - counter_sram1 fakeram_256x128 + FIXED ( 24624 59280 ) FN ;
    - trigger_sram0 fakeram_256x64 + FIXED ( 0 17280 ) FN ;
    - trigger_sram1 fakeram_256x64 + FIXED ( 24624 17280 ) E ;
    - trigger_sram2 fakeram_256x64 + FIXED ( 49248 17280 ) FN ;
    - trigger_sram3 fakeram_256x64 + FIXED ( 49248 59280 ) FN ;
    - chain_head SDFHx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - chain_tail SDFHx1_ASAP7_75t_R + PLACED ( 80000 20270 ) FS ;
    - channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 18900 80000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 107880 72012 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 69132 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -120 -12 ) ( 120 12 )
        + FIXED ( 107880 17244 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 107880 16860 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( chain_head CLK ) ( chain_tail CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_head SI ) + USE SIGNAL ;
    - head_out ( chain_head QN ) ( channel_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( channel_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
