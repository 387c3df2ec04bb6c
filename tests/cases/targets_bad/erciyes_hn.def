VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erciyes_hn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266000 222000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 hn_slice + FIXED ( 0 0 ) N ;
    - u_slice1 hn_slice + FIXED ( 160000 0 ) FN ;
    - u_slice2 hn_slice + FIXED ( 0 118000 ) N ;
    - u_top INVx1_ASAP7_75t_R + PLACED ( 130000 0 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 131080 0 ) FS ;
END COMPONENTS
END DESIGN
