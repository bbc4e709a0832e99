VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alphorn_mrg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 1080 98280 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_sensor thermal_droop_sensor + FIXED ( 10000 10000 ) FN ;
- u_hub.u_col_0.u_macro fakeram_256x64 + FIXED ( 50000 20000 ) N ;
- u_lane_0.u_snapshot.u_macro sram_1r1w_128x64 + FIXED ( 70000 20000 ) FN ;
END COMPONENTS
PINS 2 ;
- lst0_valid + NET lst0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
- pix_n_valid + NET pix_n_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 100000 ) S ;
END PINS
NETS 2 ;
- lst0_valid ( PIN lst0_valid ) ;
- pix_n_valid ( PIN pix_n_valid ) ;
END NETS
END DESIGN
