# Obstructed reserved group, open used track, M6, M7 and M8 over the notch, and an
# outline of the whole box on OVERLAP ahead of the other layers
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
    LAYER OVERLAP ;
     RECT  0 0 4.096 2.048 ;
    LAYER M6 ;
     RECT  0 0 4.096 2.048 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.256 0 2.016 2.048 ;
     RECT  2.304 0 2.976 1.024 ;
     RECT  3.328 0 4.096 2.048 ;
    LAYER M8 ;
     RECT  0 0 4.096 2.048 ;
  END
END abstract_case
END LIBRARY
