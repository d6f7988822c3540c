VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - near DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 540 ) N ;
    - sweep DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - delay3 BUFx2_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - delay4 BUFx2_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - delay5 BUFx2_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - delay6 BUFx2_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
    - delay7 BUFx2_ASAP7_75t_R + PLACED ( 15120 540 ) N ;
    - delay8 BUFx2_ASAP7_75t_R + PLACED ( 17280 540 ) N ;
END COMPONENTS
PINS 3 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 540 0 ) N ;
    - swp_clk + NET swp_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 1080 0 ) N ;
    - tap[0] + NET tap[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 1620 0 ) N ;
END PINS
NETS 11 ;
    - lane_clk ( PIN lane_clk ) ( near CLK ) ( delay1 A ) + USE CLOCK ;
    - clock1 ( delay1 Y ) ( delay2 A ) + USE CLOCK ;
    - clock2 ( delay2 Y ) ( delay3 A ) + USE CLOCK ;
    - clock3 ( delay3 Y ) ( delay4 A ) + USE CLOCK ;
    - clock4 ( delay4 Y ) ( delay5 A ) + USE CLOCK ;
    - clock5 ( delay5 Y ) ( delay6 A ) + USE CLOCK ;
    - clock6 ( delay6 Y ) ( delay7 A ) + USE CLOCK ;
    - clock7 ( delay7 Y ) ( delay8 A ) + USE CLOCK ;
    - clock8 ( delay8 Y ) ( far CLK ) + USE CLOCK ;
    - swp_clk ( PIN swp_clk ) ( sweep CLK ) + USE CLOCK ;
    - tap[0] ( PIN tap[0] ) ( near D ) ( far D ) ( sweep D ) + USE SIGNAL ;
    - unused ( near QN ) + USE SIGNAL ;
END NETS
END DESIGN
