VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hn_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_1 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - u_second INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
END COMPONENTS
END DESIGN
