VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rvc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 540 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - _100_ NAND2x1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - _102_ NAND2x1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - _103_ NAND2x1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - _104_ NAND2x1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - _105_ NAND2x1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - _106_ NAND2x1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - _107_ NAND2x1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - _108_ NAND2x1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - _109_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 54 270 ) FS ;
END COMPONENTS
END DESIGN
