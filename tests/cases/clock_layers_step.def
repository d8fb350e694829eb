VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otoro_srg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 5 ;
    - clock_spine_1 BUFx12f_ASAP7_75t_L + PLACED ( 10000 9990 ) N ;
    - clkbuf_leaf_0 BUFx6f_ASAP7_75t_L + PLACED ( 40000 9990 ) N ;
    - clkbuf_fab_0 BUFx6f_ASAP7_75t_L + PLACED ( 5000 14850 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 41000 9990 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 6500 14850 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + FIXED ( 34 10100 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + FIXED ( 34 15000 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clock_spine_1 A ) + USE CLOCK
      + ROUTED M6 ( 34 10100 ) ( 10100 * )
      NEW M5 ( 10100 10100 ) VIA56
      NEW M4 ( 10100 10100 ) VIA45
      NEW M3 ( 10100 10100 ) VIA34
      NEW M2 ( 10100 10100 ) VIA23
      NEW M1 ( 10100 10100 ) VIA12 ;
    - clock_spine_1 ( clock_spine_1 Y ) ( clkbuf_leaf_0 A ) + USE CLOCK
      + ROUTED M6 ( 10500 10100 ) ( 25000 * ) VIA56 ( 25100 * ) VIA56 ( 40100 * )
      NEW M5 ( 10500 10100 ) VIA56
      NEW M4 ( 10500 10100 ) VIA45
      NEW M3 ( 10500 10100 ) VIA34
      NEW M2 ( 10500 10100 ) VIA23
      NEW M1 ( 10500 10100 ) VIA12
      NEW M5 ( 40100 10100 ) VIA56
      NEW M4 ( 40100 10100 ) VIA45
      NEW M3 ( 40100 10100 ) VIA34
      NEW M2 ( 40100 10100 ) VIA23
      NEW M1 ( 40100 10100 ) VIA12 ;
    - clock_leaf_0 ( clkbuf_leaf_0 Y ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 40500 10100 ) ( 41100 * )
      NEW M1 ( 40500 10100 ) VIA12
      NEW M1 ( 41100 10100 ) VIA12 ;
    - fab_clk ( PIN fab_clk ) ( clkbuf_fab_0 A ) + USE CLOCK
      + ROUTED M6 ( 34 15000 ) ( 5100 * )
      NEW M5 ( 5100 15000 ) VIA56
      NEW M4 ( 5100 15000 ) VIA45
      NEW M3 ( 5100 15000 ) VIA34
      NEW M2 ( 5100 15000 ) VIA23
      NEW M1 ( 5100 15000 ) VIA12 ;
    - clock_leaf_fab ( clkbuf_fab_0 Y ) ( flop_2 CLK ) + USE CLOCK
      + ROUTED M2 ( 5500 15000 ) ( 6600 * )
      NEW M1 ( 5500 15000 ) VIA12
      NEW M1 ( 6600 15000 ) VIA12 ;
END NETS
END DESIGN
