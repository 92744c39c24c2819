# Abstract with three planted faults: bank2_addr[0] on the south edge,
# no keep-out obstruction on TopMetal2, and one VSS tap missing.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nvmc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN nvmc 0 0 ;
  SIZE 100 BY 80 ;
  PIN bank0_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT 20.0 0 20.2 0.72 ;
    END
  END bank0_addr[0]
  PIN bank2_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT 40.0 0 40.2 0.72 ;
    END
  END bank2_addr[0]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2262 ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 30.0 100 30.2 ;
    END
  END clk
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT 0 30.0 0.72 30.2 ;
    END
  END s_axi_arvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 5 5 15 15 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 45 5 55 15 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 25 35 35 45 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 5 65 15 75 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 45 65 55 75 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 5 15 15 25 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 45 15 55 25 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 25 45 35 55 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 5 55 15 65 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 80 ;
    LAYER Metal2 ;
      RECT 0 0 100 80 ;
    LAYER Metal3 ;
      RECT 0 0 100 80 ;
    LAYER Metal4 ;
      RECT 0 0 100 80 ;
    LAYER Metal5 ;
      RECT 0 0 100 80 ;
    LAYER Cont ;
      RECT 80 60 100 80 ;
    LAYER Metal1 ;
      RECT 80 60 100 80 ;
    LAYER Via1 ;
      RECT 80 60 100 80 ;
    LAYER Metal2 ;
      RECT 80 60 100 80 ;
    LAYER Via2 ;
      RECT 80 60 100 80 ;
    LAYER Metal3 ;
      RECT 80 60 100 80 ;
    LAYER Via3 ;
      RECT 80 60 100 80 ;
    LAYER Metal4 ;
      RECT 80 60 100 80 ;
    LAYER Via4 ;
      RECT 80 60 100 80 ;
    LAYER Metal5 ;
      RECT 80 60 100 80 ;
    LAYER TopVia1 ;
      RECT 80 60 100 80 ;
    LAYER TopMetal1 ;
      RECT 80 60 100 80 ;
    LAYER TopVia2 ;
      RECT 80 60 100 80 ;
  END
END nvmc

END LIBRARY
