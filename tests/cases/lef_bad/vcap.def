VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vcap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2264160 1625400 ) ;
COMPONENTS 4 ;
    - ANTENNA_irq0 sg13g2_antennanp + PLACED ( 1421280 1610280 ) FS ;
    - clkroot_core_clk sg13g2_buf_16 + PLACED ( 1125600 11340 ) N ;
    - input7803 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 2252640 1058400 ) FS ;
    - output8025 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1419360 1610280 ) FS ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1906880 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1866880 1615400 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1152320 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1112320 1615400 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 397280 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 357280 1615400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1866880 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1906880 1615400 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1112320 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1152320 1615400 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 357280 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 397280 1615400 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 1156320 1625000 ) N ;
    - axi_awready + NET axi_awready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 2263760 1058400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 1131840 400 ) N ;
    - irq[0] + NET irq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 1419360 1625000 ) N ;
END PINS
NETS 4 ;
    - apb_paddr[0] ( PIN apb_paddr[0] ) + USE SIGNAL ;
    - axi_awready ( PIN axi_awready ) ( input7803 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkroot_core_clk A ) + USE CLOCK ;
    - irq[0] ( PIN irq[0] ) ( output8025 X ) ( ANTENNA_irq0 A ) + USE SIGNAL ;
END NETS
END DESIGN
