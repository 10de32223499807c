VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nolina_vrs
  FOREIGN nolina_vrs 0 0 ;
  CLASS BLOCK ;
  SIZE 430.056 BY 185.49 ;
  OBS
    LAYER LVTN ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER LVTP ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER RVTN ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER RVTP ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER SLVTN ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER SLVTP ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M1 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M2 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M3 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M4 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M5 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M6 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M7 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M8 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER M9 ;
     RECT  0 -0.009 430.056 185.513 ;
    LAYER Pad ;
     RECT  0 -0.009 430.056 185.513 ;
  END
END nolina_vrs

END LIBRARY
