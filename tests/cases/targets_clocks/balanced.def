VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - near DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 540 ) N ;
    - sweep DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
END COMPONENTS
PINS 3 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 540 0 ) N ;
    - swp_clk + NET swp_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 1080 0 ) N ;
    - tap[0] + NET tap[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 1620 0 ) N ;
END PINS
NETS 4 ;
    - lane_clk ( PIN lane_clk ) ( near CLK ) ( far CLK ) + USE CLOCK ;
    - swp_clk ( PIN swp_clk ) ( sweep CLK ) + USE CLOCK ;
    - tap[0] ( PIN tap[0] ) ( near D ) ( far D ) ( sweep D ) + USE SIGNAL ;
    - unused ( near QN ) + USE SIGNAL ;
END NETS
END DESIGN
