VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nvmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2181600 1818180 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - clock_slew_1_1830393 sg13g2_buf_16 + SOURCE TIMING + PLACED ( 175680 1292760 ) FS ;
    - delaybuf_31_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 324960 1300320 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - delaynet_31_clk ( clock_slew_1_1830393 A ) ( delaybuf_31_clk X ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 ( 325440 1294440 ) ( * 1299480 )
      NEW Metal2 ( 325440 1299480 ) ( * 1301160 )
      NEW Metal2 ( 325440 1301160 ) ( 325920 * )
      NEW Metal3 ( 252000 1294440 200 )
      NEW Metal3 ( 219840 1294020 200 ) ( * 1294860 200 )
      NEW Metal3 ( 219840 1294020 200 ) ( 252000 * 200 )
      NEW Metal3 ( 252000 1294020 200 ) ( * 1294440 200 )
      NEW Metal3 ( 186720 1294860 200 ) ( 219840 * 200 )
      NEW Metal1 ( 186720 1294860 ) Via1_XY
      NEW Metal2 ( 186720 1294860 ) Via2_YX
      NEW Metal2 ( 325440 1294440 ) Via2_YX
      NEW Metal1 ( 325920 1301160 ) Via1_YY
      NEW Metal2 TAPER ( 186720 1294860 ) RECT ( -100 -570 100 0 )  ;
END NETS
END DESIGN
