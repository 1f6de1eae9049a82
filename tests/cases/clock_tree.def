# ------------------------------------------------------------------
# clock_tree.def  Clock pins behind one buffer per clock
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 16200 ) ;
COMPONENTS 8 ;
- clk_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- clk_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- clk_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- clk_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- clk_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- pclk_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- pclk_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
- pclk_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1620 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 5940 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( clk_buffer A ) ;
- clk_leaf ( clk_buffer Y ) ( clk_flop0 CLK ) ( clk_flop1 CLK ) ( clk_flop2 CLK ) ( clk_flop3 CLK ) ;
- pclk ( PIN pclk ) ( pclk_buffer A ) ;
- pclk_leaf ( pclk_buffer Y ) ( pclk_flop0 CLK ) ( pclk_flop1 CLK ) ;
END NETS
END DESIGN
