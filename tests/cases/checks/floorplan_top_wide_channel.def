VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lampang_vec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268000 168000 ) ;
ROW ROW_1 asap7sc7p5t 110000 540 N DO 888 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_part_nw vec_part + FIXED ( 0 86000 ) FN ;
    - u_part_sw vec_part + FIXED ( 0 0 ) FN ;
    - u_part_ne vec_part + FIXED ( 158000 90000 ) N ;
    - u_part_se vec_part + FIXED ( 158000 0 ) N ;
    - u_index_0 fakeregfile_128x64 + FIXED ( 130000 120000 ) N ;
    - u_0 BUFx2_ASAP7_75t_R + PLACED ( 120000 540 ) N ;
    - u_1 INVx1_ASAP7_75t_L + PLACED ( 121000 540 ) N ;
END COMPONENTS
END DESIGN
