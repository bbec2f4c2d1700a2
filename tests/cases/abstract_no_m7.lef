# No M7 obstruction at all
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 4.096 BY 2.048 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.092 0 1.116 0.084 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.54 0 1.564 0.084 ;
    END
  END b
  OBS
    LAYER M6 ;
     RECT  0 0 4.096 2.048 ;
    LAYER M8 ;
     RECT  0 0 4.096 2.048 ;
  END
END abstract_case
END LIBRARY
