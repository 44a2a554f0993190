# Reservation view from another floorplan: each M7 band at the start of its 9.6 um period rather than its end
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m2s_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196472 276480 ) ;
BLOCKAGES 21 ;
  - LAYER M7 RECT ( 0 0 ) ( 3200 276480 ) ;
  - LAYER M7 RECT ( 9600 0 ) ( 12800 276480 ) ;
  - LAYER M7 RECT ( 19200 0 ) ( 22400 276480 ) ;
  - LAYER M7 RECT ( 28800 0 ) ( 32000 276480 ) ;
  - LAYER M7 RECT ( 38400 0 ) ( 41600 276480 ) ;
  - LAYER M7 RECT ( 48000 0 ) ( 51200 276480 ) ;
  - LAYER M7 RECT ( 57600 0 ) ( 60800 276480 ) ;
  - LAYER M7 RECT ( 67200 0 ) ( 70400 276480 ) ;
  - LAYER M7 RECT ( 76800 0 ) ( 80000 276480 ) ;
  - LAYER M7 RECT ( 86400 0 ) ( 89600 276480 ) ;
  - LAYER M7 RECT ( 96000 0 ) ( 99200 276480 ) ;
  - LAYER M7 RECT ( 105600 0 ) ( 108800 276480 ) ;
  - LAYER M7 RECT ( 115200 0 ) ( 118400 276480 ) ;
  - LAYER M7 RECT ( 124800 0 ) ( 128000 276480 ) ;
  - LAYER M7 RECT ( 134400 0 ) ( 137600 276480 ) ;
  - LAYER M7 RECT ( 144000 0 ) ( 147200 276480 ) ;
  - LAYER M7 RECT ( 153600 0 ) ( 156800 276480 ) ;
  - LAYER M7 RECT ( 163200 0 ) ( 166400 276480 ) ;
  - LAYER M7 RECT ( 172800 0 ) ( 176000 276480 ) ;
  - LAYER M7 RECT ( 182400 0 ) ( 185600 276480 ) ;
  - LAYER M7 RECT ( 192000 0 ) ( 195200 276480 ) ;
END BLOCKAGES
END DESIGN
