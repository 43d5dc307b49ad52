VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1831 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
END COMPONENTS
END DESIGN
