# ==============================================================================
#  abstract_keepout_m7.lef -- abstract with the keep-out left obstructed on M7
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO manaus_sf
  FOREIGN manaus_sf 0 0 ;
  CLASS BLOCK ;
  SIZE 259.74 BY 129.87 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.872 0.352 64.896 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
    LAYER M2 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
    LAYER M3 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
    LAYER M4 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
    LAYER M5 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
    LAYER M6 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
    LAYER M7 ;
     RECT  2.16 2.16 250.27 45.941 ;
     RECT  2.16 70.942 250.27 125.27 ;
     RECT  2.16 45.941 130.357 70.942 ;
     RECT  155.357 45.941 250.27 70.942 ;
     RECT  130.357 45.942 155.357 70.942 ;
    LAYER M8 ;
     RECT  2.16 2.16 250.27 125.27 ;
    LAYER M9 ;
     RECT  2.16 2.16 250.27 125.27 ;
  END
END manaus_sf

END LIBRARY
