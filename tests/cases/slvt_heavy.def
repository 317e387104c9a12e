VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_L
      + PLACED ( 4320 1350 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
END COMPONENTS
END DESIGN
