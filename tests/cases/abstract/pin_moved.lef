VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tmu
  FOREIGN tmu 0 0 ;
  CLASS BLOCK ;
  SIZE 203.958 BY 128.25 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  203.766 45.936 203.958 45.96 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  203.766 46.368 203.958 46.392 ;
    END
  END cfg_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.48 128.058 102.504 128.25 ;
    END
  END clk
  PIN cmp_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.72 0.192 90.744 ;
    END
  END cmp_error
  PIN cmp_id[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.616 0.192 95.64 ;
    END
  END cmp_id[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  198.68 1.071 200.28 127.179 ;
        RECT  187.88 1.071 189.48 127.179 ;
        RECT  177.08 1.071 178.68 127.179 ;
        RECT  166.28 1.071 167.88 127.179 ;
        RECT  155.48 1.071 157.08 127.179 ;
        RECT  144.68 1.071 146.28 127.179 ;
        RECT  133.88 1.071 135.48 127.179 ;
        RECT  123.08 1.071 124.68 127.179 ;
        RECT  112.28 1.071 113.88 127.179 ;
        RECT  101.48 1.071 103.08 127.179 ;
        RECT  90.68 1.071 92.28 127.179 ;
        RECT  79.88 1.071 81.48 127.179 ;
        RECT  69.08 1.071 70.68 127.179 ;
        RECT  58.28 1.071 59.88 127.179 ;
        RECT  47.48 1.071 49.08 127.179 ;
        RECT  36.68 1.071 38.28 127.179 ;
        RECT  25.88 1.071 27.48 127.179 ;
        RECT  15.08 1.071 16.68 127.179 ;
        RECT  4.28 1.071 5.88 127.179 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  200.68 1.071 202.28 127.179 ;
        RECT  189.88 1.071 191.48 127.179 ;
        RECT  179.08 1.071 180.68 127.179 ;
        RECT  168.28 1.071 169.88 127.179 ;
        RECT  157.48 1.071 159.08 127.179 ;
        RECT  146.68 1.071 148.28 127.179 ;
        RECT  135.88 1.071 137.48 127.179 ;
        RECT  125.08 1.071 126.68 127.179 ;
        RECT  114.28 1.071 115.88 127.179 ;
        RECT  103.48 1.071 105.08 127.179 ;
        RECT  92.68 1.071 94.28 127.179 ;
        RECT  81.88 1.071 83.48 127.179 ;
        RECT  71.08 1.071 72.68 127.179 ;
        RECT  60.28 1.071 61.88 127.179 ;
        RECT  49.48 1.071 51.08 127.179 ;
        RECT  38.68 1.071 40.28 127.179 ;
        RECT  27.88 1.071 29.48 127.179 ;
        RECT  17.08 1.071 18.68 127.179 ;
        RECT  6.28 1.071 7.88 127.179 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 203.958 128.25 ;
    LAYER LVTP ;
     RECT  0 0 203.958 128.25 ;
    LAYER M9 ;
     RECT  0.0 0.0 3.28 128.25 ;
     RECT  3.28 0.0 5.28 0.071 ;
     RECT  3.28 128.179 5.28 128.25 ;
     RECT  5.28 0.0 6.88 0.071 ;
     RECT  5.28 128.179 6.88 128.25 ;
     RECT  6.88 0.0 8.88 0.071 ;
  END
END tmu
END LIBRARY
