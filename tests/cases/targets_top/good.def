VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49626 27000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 919 BY 100 STEP 54 270 ;
COMPONENTS 11 ;
    - u_lane_0 sce_lane + FIXED ( 0 17000 ) N ;
    - u_lane_1 sce_lane + FIXED ( 10000 17000 ) N ;
    - u_lane_2 sce_lane + FIXED ( 20000 17000 ) N ;
    - u_lane_3 sce_lane + FIXED ( 30000 17000 ) N ;
    - u_lane_4 sce_lane + FIXED ( 0 0 ) FS ;
    - u_lane_5 sce_lane + FIXED ( 10000 0 ) FS ;
    - u_lane_6 sce_lane + FIXED ( 20000 0 ) FS ;
    - u_lane_7 sce_lane + FIXED ( 30000 0 ) FS ;
    - u_bucket_bank_0 fakeregfile_128x64 + FIXED ( 41000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 10000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 10270 ) FS ;
END COMPONENTS
END DESIGN
