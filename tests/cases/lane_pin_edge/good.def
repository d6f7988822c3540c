VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80784 72360 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - shadow_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - shadow_1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) FS ;
    - shadow_2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
    - shadow_3 SDFHx1_ASAP7_75t_R + PLACED ( 4590 540 ) FS ;
    - chain_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - chain_1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) N ;
    - chain_2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - chain_3 SDFHx1_ASAP7_75t_R + PLACED ( 4590 810 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -39852 -144 ) ( 39852 144 )
        + FIXED ( 40392 66237 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -39852 -144 ) ( 39852 144 )
        + FIXED ( 40392 65853 ) N ;
    - tap[0] + NET tap[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 513 72324 ) N ;
    - tap[1] + NET tap[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 540 72312 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 40329 72324 ) N ;
    - strobe + NET strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 40380 72312 ) N ;
    - wp_hit[0] + NET wp_hit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 40437 72324 ) N ;
    - tap[2] + NET tap[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 80253 72324 ) N ;
    - swp_clk + NET swp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 40092 48 ) N ;
    - rb_data[0] + NET rb_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 20025 36 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 0 71280 ) ( 80784 72360 ) ;
END BLOCKAGES
END DESIGN
