# Pin b on the north edge of the notch, otherwise a clean abstract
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
        RECT  3.54 1.964 3.564 2.048 ;
    END
  END b
  OBS
    LAYER M6 ;
     RECT  0 0 2.048 2.048 ;
     RECT  2.048 0 4.096 1.024 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.256 0 0.992 2.048 ;
     RECT  1.28 0 2.016 2.048 ;
     RECT  2.304 0 3.04 1.024 ;
     RECT  3.328 0 4.096 1.024 ;
    LAYER M8 ;
     RECT  0 0 2.048 2.048 ;
     RECT  2.048 0 4.096 1.024 ;
    LAYER OVERLAP ;
     RECT  0 0 2.048 2.048 ;
     RECT  2.048 0 4.096 1.024 ;
  END
END abstract_case
END LIBRARY
