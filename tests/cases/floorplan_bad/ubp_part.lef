# Partition abstract for the doctored top floorplan
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ubp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ubp_part 0 0 ;
  SIZE 1873.44 BY 1130.22 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 936.38 1129.5 936.58 1130.22 ;
    END
  END clk
  PIN VDD_BP
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 44.42 0 59.42 1130.22 ;
    END
  END VDD_BP
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 64.42 0 79.42 1130.22 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 1873.44 1130.22 ;
    LAYER Metal2 ;
      RECT 0 0 1873.44 1130.22 ;
    LAYER Metal3 ;
      RECT 0 0 1873.44 1130.22 ;
    LAYER Metal4 ;
      RECT 0 0 1873.44 1128.5 ;
    LAYER Metal5 ;
      RECT 0 0 1873.44 1130.22 ;
  END
END ubp_part

END LIBRARY
