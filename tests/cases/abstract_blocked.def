# An M7 wire on a reserved track, a wide strap too close to a group and a blockage off the groups
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2048 ) ( 2048 2048 ) ( 2048 1024 ) ( 4096 1024 ) ( 4096 0 ) ;
TRACKS X 16 DO 64 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 32 STEP 64 LAYER M7 ;
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 1104 0 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 1552 0 ) N ;
END PINS
BLOCKAGES 16 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 2048 ) ;
    - LAYER M7 RECT ( 64 0 ) ( 96 2048 ) ;
    - LAYER M7 RECT ( 128 0 ) ( 160 2048 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 2048 ) ;
    - LAYER M7 RECT ( 1024 0 ) ( 1056 2048 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 2048 ) ;
    - LAYER M7 RECT ( 1216 0 ) ( 1248 2048 ) ;
    - LAYER M7 RECT ( 1280 0 ) ( 1312 2048 ) ;
    - LAYER M7 RECT ( 2048 0 ) ( 2080 1024 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 1024 ) ;
    - LAYER M7 RECT ( 2176 0 ) ( 2208 1024 ) ;
    - LAYER M7 RECT ( 2240 0 ) ( 2272 1024 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 1024 ) ;
    - LAYER M7 RECT ( 3136 0 ) ( 3168 1024 ) ;
    - LAYER M7 RECT ( 3200 0 ) ( 3232 1024 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 1024 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M7 160 + SHAPE STRIPE ( 2400 0 ) ( * 1024 ) ;
    - VSS + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 592 0 ) ( * 2048 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M5 ( 1104 42 ) ( * 200 ) VIA56
      NEW M6 ( 1104 200 ) VIA67
      NEW M7 ( 1104 200 ) ( * 800 ) ;
    - b ( PIN b ) + USE SIGNAL
      + ROUTED M5 ( 1552 42 ) ( * 400 ) VIA56
      NEW M6 ( 1552 400 ) VIA67
      NEW M7 ( 1552 400 ) ( * 1600 ) ;
END NETS
END DESIGN
