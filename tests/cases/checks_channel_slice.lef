VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO wdb_slice
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.76 30.0 100.0 30.024 ;
    END
  END wr_valid
  PIN fwd_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.76 20.0 100.0 20.024 ;
    END
  END fwd_hit
END wdb_slice
END LIBRARY
