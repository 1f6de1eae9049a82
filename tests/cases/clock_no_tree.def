# ------------------------------------------------------------------
# clock_no_tree.def  Clock pins fed straight from the ports
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 16200 ) ;
COMPONENTS 6 ;
- clk_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- clk_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- clk_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- clk_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- pclk_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- pclk_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1620 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 5940 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( clk_flop0 CLK ) ( clk_flop1 CLK ) ( clk_flop2 CLK ) ( clk_flop3 CLK ) ;
- pclk ( PIN pclk ) ( pclk_flop0 CLK ) ( pclk_flop1 CLK ) ;
END NETS
END DESIGN
