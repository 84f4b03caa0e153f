# Two SLVT cells in five, one of them the clock buffer. Leaving the clock buffer out would give 25%, and
# counting the fill, decap and tap cells would give 22%.
# expect: vpu_lane: SLVT share 40.00% above the limit of 32%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10368 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 172 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 172 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 172 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 172 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- clock_buffer BUFx4_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
- inverter INVx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
- flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- nand NAND2x1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
- buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
- fill FILLER_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
- decap DECAPx10_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 192 )
  + PLACED ( 5184 0 ) N ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK ;
- flop_clock ( clock_buffer Y ) ( flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
