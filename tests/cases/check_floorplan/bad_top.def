VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 220320 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 7328 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 215730 N DO 7328 BY 1 STEP 54 0 ;
TRACKS X 16 DO 6250 STEP 64 LAYER M7 ;
COMPONENTS 8 ;
    - u_link0 afq_link + FIRM ( 10800 10800 ) N ;
    - u_link2 afq_link + FIRM ( 95000 10800 ) N ;
    - u_link1 afq_link + FIRM ( 190000 10800 ) N ;
    - u_link3 afq_link + FIRM ( 280000 30240 ) N ;
    - u_queue.u_hq_bank0.u_ram_hi fakeram_256x64 + FIRM ( 20000 160000 ) N ;
    - u_queue.u_hq_bank0.u_ram_lo fakeram_256x64 + FIRM ( 60000 160000 ) N ;
    - u_queue.u_hq_bank1.u_ram_hi fakeram_256x64 + FIRM ( 120000 160000 ) FN ;
    - u_queue.u_hq_bank1.u_ram_lo fakeram_256x64 + FIRM ( 147520 162160 ) N ;
END COMPONENTS
PINS 4 ;
    - link1_rx_valid + NET link1_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 30012 250 ) N ;
    - link0_rx_valid + NET link0_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 60012 250 ) N ;
    - fab_req2_valid + NET fab_req2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 120012 250 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 390012 220070 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
