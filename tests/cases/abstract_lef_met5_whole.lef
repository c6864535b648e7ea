VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO asmara_tdc
  FOREIGN asmara_tdc 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 40.15 0.8 40.45 ;
    END
  END pclk
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 20 110.12 21.6 ;
        RECT  10.12 47.2 110.12 48.8 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 33.6 110.12 35.2 ;
        RECT  10.12 60.8 110.12 62.4 ;
    END
  END VGND
  OBS
    LAYER li1 ;
     RECT  0 0 120 80 ;
    LAYER met1 ;
     RECT  0 0 120 80 ;
    LAYER met2 ;
     RECT  0 0 120 80 ;
    LAYER met3 ;
     RECT  0 0 120 80 ;
    LAYER met4 ;
     RECT  0 0 120 80 ;
    LAYER met5 ;
     RECT  0 0 120 80 ;
  END
END asmara_tdc
END LIBRARY
