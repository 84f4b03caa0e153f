VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72144 144180 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1317 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 143370 FS DO 1317 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- bank_west fakeregfile_128x64 + FIXED ( 540 109890 ) N ;
- stray BUFx2_ASAP7_75t_L + PLACED ( 9500 110160 ) N ;
- clear_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 110160 ) N ;
- cleared_flop DFFASRHQNx1_ASAP7_75t_L + PLACED ( 30000 110160 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -192 ) ( 12 0 )
  + PLACED ( 36060 144180 ) N ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( stray A ) ( clear_flop CLK ) ( cleared_flop CLK ) ;
- clear_n ( clear_flop QN ) ( cleared_flop RESETN ) ;
END NETS
END DESIGN
