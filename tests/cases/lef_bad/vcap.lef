VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vcap
  FOREIGN vcap 0 0 ;
  CLASS BLOCK ;
  SIZE 2264.16 BY 1625.4 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.22 0 1156.42 0.8 ;
    END
  END apb_paddr[0]
  PIN axi_awready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2263.36 1058.3 2264.16 1058.5 ;
    END
  END axi_awready
  PIN irq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  1419.26 1624.6 1419.46 1625.4 ;
    END
  END irq[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  1896.88 0 1916.88 20 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1856.88 1605.4 1876.88 1625.4 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1142.32 0 1162.32 20 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1102.32 1605.4 1122.32 1625.4 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  387.28 0 407.28 20 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  347.28 1605.4 367.28 1625.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  1856.88 0 1876.88 20 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1896.88 1605.4 1916.88 1625.4 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1102.32 0 1122.32 20 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  347.28 0 367.28 20 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  387.28 1605.4 407.28 1625.4 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2264.16 1625.4 ;
    LAYER Metal2 ;
     RECT  0 0 2264.16 1625.4 ;
    LAYER Metal3 ;
     RECT  0 0 2264.16 1625.4 ;
    LAYER Metal4 ;
     RECT  0 0 2264.16 1625.4 ;
    LAYER Metal5 ;
     RECT  0 0 2264.16 1625.4 ;
    LAYER TopMetal2 ;
     RECT  0 0 2264.16 1625.4 ;
  END
END vcap
END LIBRARY
