# ------------------------------------------------------------------
# drop_in_grade.lef  Same outline and pins, written another way
# ------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 2000 ;
END UNITS

MACRO drop_case_1ghz
  FOREIGN drop_case_1ghz 0 0 ;
  CLASS BLOCK ;
  SIZE 12.960 BY 10.80 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  1.08 5.4 11.88 6.2 ;
    END
  END VSS
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.96 3.192 12.876 3.168 ;
    END
  END rsp_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0320 0.000 4.0560 0.0840 ;
    END
  END clk
  PIN req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.400 0.084 2.424 ;
    END
  END req_data[0]
  PIN req_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.084 2.040 ;
    END
  END req_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.08 2.7 11.88 3.5 ;
        RECT  1.08 8.1 11.88 8.9 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 12.96 10.8 ;
  END
END drop_case_1ghz
END LIBRARY
