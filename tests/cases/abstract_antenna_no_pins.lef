VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cscan
  FOREIGN cscan 0 0 ;
  CLASS BLOCK ;
  SIZE 1100 BY 435 ;
  OBS
    LAYER Metal1 ;
      RECT 0 0 1100 435 ;
  END
END cscan

END LIBRARY
