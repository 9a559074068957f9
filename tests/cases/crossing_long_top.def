VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lewis_rvc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124956 700000 ) ;
COMPONENTS 4 ;
    - u_bank3 rvc_bank + FIXED ( 0 10000 ) FS ;
    - u_bank2 rvc_bank + FIXED ( 0 170000 ) FS ;
    - u_bank1 rvc_bank + FIXED ( 0 380000 ) N ;
    - u_bank0 rvc_bank + FIXED ( 0 540000 ) N ;
END COMPONENTS
NETS 3 ;
    - far_bus
      + ROUTED M7 ( 20016 350000 ) ( * 420000 ) ( * 535000 )
      NEW M6 ( 20016 535000 ) ( 21000 * ) ;
    - near_bus
      + ROUTED M7 ( 30096 360000 ) ( * 470000 ) VIA67
      NEW M6 ( 30096 470000 ) ( 35000 * ) ;
    - spine_net
      + ROUTED M7 ( 40176 330000 ) ( * 370000 ) ;
END NETS
END DESIGN
