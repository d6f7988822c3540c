VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
    - u_capture.strobe_q SDFHx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - u_capture.armed SDFHx1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
    - _101_ BUFx2_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - _102_ BUFx2_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 2538 540 ) N ;
    - _104_ BUFx2_ASAP7_75t_R + PLACED ( 1998 810 ) FS ;
    - _105_ BUFx2_ASAP7_75t_R + PLACED ( 2268 810 ) FS ;
    - _106_ BUFx2_ASAP7_75t_R + PLACED ( 2538 810 ) FS ;
    - _107_ INVx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - _108_ INVx1_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - _109_ INVx1_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - _110_ INVx1_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - _111_ INVx1_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - _112_ INVx1_ASAP7_75t_R + PLACED ( 3132 810 ) FS ;
    - _113_ INVx1_ASAP7_75t_SL + PLACED ( 3294 540 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3294 810 ) FS ;
END COMPONENTS
END DESIGN
