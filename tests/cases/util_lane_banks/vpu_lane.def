# Lane with three banks at 52.99% utilization, so only the bank count fails
# expect: 3 banks of fakeregfile_128x64, 4 expected
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22896 73980 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 404 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 540 73170 FS DO 404 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- bank_0 fakeregfile_128x64 + FIXED ( 540 39690 ) FN ;
- bank_1 fakeregfile_128x64 + FIXED ( 540 4860 ) FN ;
- bank_2 fakeregfile_128x64 + FIXED ( 13986 39690 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 73170 ) FS ;
END COMPONENTS
END DESIGN
