VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 302000 116000 ) ;
ROW ROW_0 asap7sc7p5t 102000 1080 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 102000 1350 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 102000 114000 N DO 1814 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 wdb_slice + FIXED ( 1000 65000 ) N ;
    - u_slice1 wdb_slice + FIXED ( 1000 1000 ) N ;
    - u_slice2 wdb_slice + FIXED ( 201000 65000 ) FN ;
    - u_slice3 wdb_slice + FIXED ( 201000 1000 ) FN ;
END COMPONENTS
END DESIGN
