VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rvc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 648 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 12 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - slvt_2 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - plain_0 INVx1_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
END COMPONENTS
END DESIGN
