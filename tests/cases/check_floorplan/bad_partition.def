VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afq_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 71064 133920 ) ;
ROW ROW_0 asap7sc7p5t 1998 2160 FS DO 1242 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1998 131490 N DO 1242 BY 1 STEP 54 0 ;
TRACKS X 12 DO 1480 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2790 STEP 48 LAYER M4 ;
COMPONENTS 3 ;
    - u_retx_bank0.u_ram_lo fakeram_256x64 + FIRM ( 1998 25920 ) N ;
    - u_retx_bank1.u_ram_lo fakeram_256x64 + FIRM ( 54346 25920 ) N ;
    - state_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - link_tx_valid + NET link_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -250 ) ( 12 250 )
        + FIXED ( 30012 133670 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 31012 133670 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 32012 133670 ) N ;
END PINS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( state_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
