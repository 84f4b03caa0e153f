# Lane at 52.33% utilization, which rounds to 52%. Counting the decap, fill and tap cells would give 52.52%.
# expect: utilization 52.33% rounds to 52%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30672 73710 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 548 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 540 72900 N DO 548 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
- bank_0 fakeregfile_128x64 + FIXED ( 540 39420 ) FN ;
- bank_1 fakeregfile_128x64 + FIXED ( 540 4590 ) FN ;
- bank_2 fakeregfile_128x64 + FIXED ( 21762 39420 ) N ;
- bank_3 fakeregfile_128x64 + FIXED ( 21762 4590 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 9990 540 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 11340 540 ) N ;
- clock_gate ICGx1_ASAP7_75t_R + PLACED ( 12690 540 ) N ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 13662 540 ) N ;
- buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 13932 540 ) N ;
- nand NAND2x1_ASAP7_75t_L + PLACED ( 14202 540 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 14526 540 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 14634 540 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
- decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 9990 810 ) FS ;
- decap_1 DECAPx10_ASAP7_75t_L + PLACED ( 11178 810 ) FS ;
- decap_2 DECAPx10_ASAP7_75t_L + PLACED ( 12366 810 ) FS ;
- decap_3 DECAPx10_ASAP7_75t_L + PLACED ( 13554 810 ) FS ;
- decap_4 DECAPx10_ASAP7_75t_L + PLACED ( 14742 810 ) FS ;
- decap_5 DECAPx10_ASAP7_75t_L + PLACED ( 15930 810 ) FS ;
- decap_6 DECAPx10_ASAP7_75t_L + PLACED ( 17118 810 ) FS ;
- decap_7 DECAPx10_ASAP7_75t_L + PLACED ( 18306 810 ) FS ;
- decap_8 DECAPx10_ASAP7_75t_L + PLACED ( 19494 810 ) FS ;
- decap_9 DECAPx10_ASAP7_75t_L + PLACED ( 20682 810 ) FS ;
- decap_10 DECAPx10_ASAP7_75t_L + PLACED ( 21870 810 ) FS ;
- decap_11 DECAPx10_ASAP7_75t_L + PLACED ( 23058 810 ) FS ;
END COMPONENTS
END DESIGN
