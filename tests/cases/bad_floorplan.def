VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN piculet_cgj ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 20000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_scoreboard.g_way\[0\].u_way.u_ram.u_ram fakeram_256x64 + FIXED ( 10000 10000 ) E ;
    - u_store.g_bank\[0\].u_low.u_ram fakeram_256x64 + FIXED ( 30000 5000 ) N ;
    - u_ingress.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 31000 4000 ) N ;
    - u_ingress._100_ AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 59958 ) N ;
    - jrn_valid + NET jrn_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 59958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 59958 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress._100_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - n1 ( u_ingress._100_ Y ) ( u_ingress.state_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M8 ( 2000 1080 ) ( 31000 1080 ) ;
END NETS
END DESIGN
