# ------------------------------------------------------------------
# power_ungated.def  Flops on a free-running clock, placed
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14040 2970 ) ;
COMPONENTS 66 ;
- tie TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- inv_0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- inv_1 INVx1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
- inv_2 INVx1_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 270 ) N ;
- inv_3 INVx1_ASAP7_75t_R + PLACED ( 9720 270 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 270 ) N ;
- inv_4 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- inv_5 INVx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
- inv_6 INVx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
- inv_7 INVx1_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 540 ) N ;
- inv_8 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
- flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
- inv_9 INVx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
- flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 810 ) N ;
- inv_10 INVx1_ASAP7_75t_R + PLACED ( 6480 810 ) N ;
- flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 810 ) N ;
- inv_11 INVx1_ASAP7_75t_R + PLACED ( 9720 810 ) N ;
- flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 810 ) N ;
- inv_12 INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- inv_13 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
- inv_14 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
- inv_15 INVx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
- inv_16 INVx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
- flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
- inv_17 INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
- flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
- inv_18 INVx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
- flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
- inv_19 INVx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
- flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 1350 ) N ;
- inv_20 INVx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
- flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
- inv_21 INVx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
- flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
- inv_22 INVx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
- flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1620 ) N ;
- inv_23 INVx1_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
- flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 1620 ) N ;
- inv_24 INVx1_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
- flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
- inv_25 INVx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
- flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1890 ) N ;
- inv_26 INVx1_ASAP7_75t_R + PLACED ( 6480 1890 ) N ;
- flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1890 ) N ;
- inv_27 INVx1_ASAP7_75t_R + PLACED ( 9720 1890 ) N ;
- flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 1890 ) N ;
- inv_28 INVx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
- flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
- inv_29 INVx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
- inv_30 INVx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
- flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 2160 ) N ;
- inv_31 INVx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
- flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
END COMPONENTS
PINS 66 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 36 ) N ;
- en + NET en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 76 ) N ;
- d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 116 ) N ;
- d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 156 ) N ;
- d[2] + NET d[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 196 ) N ;
- d[3] + NET d[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 236 ) N ;
- d[4] + NET d[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 276 ) N ;
- d[5] + NET d[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 316 ) N ;
- d[6] + NET d[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 356 ) N ;
- d[7] + NET d[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 396 ) N ;
- d[8] + NET d[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 436 ) N ;
- d[9] + NET d[9] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 476 ) N ;
- d[10] + NET d[10] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 516 ) N ;
- d[11] + NET d[11] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 556 ) N ;
- d[12] + NET d[12] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 596 ) N ;
- d[13] + NET d[13] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 636 ) N ;
- d[14] + NET d[14] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 676 ) N ;
- d[15] + NET d[15] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 716 ) N ;
- d[16] + NET d[16] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 756 ) N ;
- d[17] + NET d[17] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 796 ) N ;
- d[18] + NET d[18] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 836 ) N ;
- d[19] + NET d[19] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 876 ) N ;
- d[20] + NET d[20] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 916 ) N ;
- d[21] + NET d[21] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 956 ) N ;
- d[22] + NET d[22] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 996 ) N ;
- d[23] + NET d[23] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1036 ) N ;
- d[24] + NET d[24] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1076 ) N ;
- d[25] + NET d[25] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1116 ) N ;
- d[26] + NET d[26] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1156 ) N ;
- d[27] + NET d[27] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1196 ) N ;
- d[28] + NET d[28] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1236 ) N ;
- d[29] + NET d[29] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1276 ) N ;
- d[30] + NET d[30] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1316 ) N ;
- d[31] + NET d[31] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1356 ) N ;
- q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1396 ) N ;
- q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1436 ) N ;
- q[2] + NET q[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1476 ) N ;
- q[3] + NET q[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1516 ) N ;
- q[4] + NET q[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1556 ) N ;
- q[5] + NET q[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1596 ) N ;
- q[6] + NET q[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1636 ) N ;
- q[7] + NET q[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1676 ) N ;
- q[8] + NET q[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1716 ) N ;
- q[9] + NET q[9] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1756 ) N ;
- q[10] + NET q[10] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1796 ) N ;
- q[11] + NET q[11] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1836 ) N ;
- q[12] + NET q[12] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1876 ) N ;
- q[13] + NET q[13] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1916 ) N ;
- q[14] + NET q[14] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1956 ) N ;
- q[15] + NET q[15] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 1996 ) N ;
- q[16] + NET q[16] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2036 ) N ;
- q[17] + NET q[17] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2076 ) N ;
- q[18] + NET q[18] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2116 ) N ;
- q[19] + NET q[19] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2156 ) N ;
- q[20] + NET q[20] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2196 ) N ;
- q[21] + NET q[21] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2236 ) N ;
- q[22] + NET q[22] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2276 ) N ;
- q[23] + NET q[23] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2316 ) N ;
- q[24] + NET q[24] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2356 ) N ;
- q[25] + NET q[25] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2396 ) N ;
- q[26] + NET q[26] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2436 ) N ;
- q[27] + NET q[27] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2476 ) N ;
- q[28] + NET q[28] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2516 ) N ;
- q[29] + NET q[29] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2556 ) N ;
- q[30] + NET q[30] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2596 ) N ;
- q[31] + NET q[31] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2636 ) N ;
END PINS
NETS 100 ;
- zero ( tie L ) ;
- flop_clk ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- en ( PIN en ) ;
- d[0] ( PIN d[0] ) ( inv_0 A ) ;
- d_0 ( inv_0 Y ) ( flop_0 D ) ;
- q[0] ( flop_0 QN ) ( PIN q[0] ) ;
- d[1] ( PIN d[1] ) ( inv_1 A ) ;
- d_1 ( inv_1 Y ) ( flop_1 D ) ;
- q[1] ( flop_1 QN ) ( PIN q[1] ) ;
- d[2] ( PIN d[2] ) ( inv_2 A ) ;
- d_2 ( inv_2 Y ) ( flop_2 D ) ;
- q[2] ( flop_2 QN ) ( PIN q[2] ) ;
- d[3] ( PIN d[3] ) ( inv_3 A ) ;
- d_3 ( inv_3 Y ) ( flop_3 D ) ;
- q[3] ( flop_3 QN ) ( PIN q[3] ) ;
- d[4] ( PIN d[4] ) ( inv_4 A ) ;
- d_4 ( inv_4 Y ) ( flop_4 D ) ;
- q[4] ( flop_4 QN ) ( PIN q[4] ) ;
- d[5] ( PIN d[5] ) ( inv_5 A ) ;
- d_5 ( inv_5 Y ) ( flop_5 D ) ;
- q[5] ( flop_5 QN ) ( PIN q[5] ) ;
- d[6] ( PIN d[6] ) ( inv_6 A ) ;
- d_6 ( inv_6 Y ) ( flop_6 D ) ;
- q[6] ( flop_6 QN ) ( PIN q[6] ) ;
- d[7] ( PIN d[7] ) ( inv_7 A ) ;
- d_7 ( inv_7 Y ) ( flop_7 D ) ;
- q[7] ( flop_7 QN ) ( PIN q[7] ) ;
- d[8] ( PIN d[8] ) ( inv_8 A ) ;
- d_8 ( inv_8 Y ) ( flop_8 D ) ;
- q[8] ( flop_8 QN ) ( PIN q[8] ) ;
- d[9] ( PIN d[9] ) ( inv_9 A ) ;
- d_9 ( inv_9 Y ) ( flop_9 D ) ;
- q[9] ( flop_9 QN ) ( PIN q[9] ) ;
- d[10] ( PIN d[10] ) ( inv_10 A ) ;
- d_10 ( inv_10 Y ) ( flop_10 D ) ;
- q[10] ( flop_10 QN ) ( PIN q[10] ) ;
- d[11] ( PIN d[11] ) ( inv_11 A ) ;
- d_11 ( inv_11 Y ) ( flop_11 D ) ;
- q[11] ( flop_11 QN ) ( PIN q[11] ) ;
- d[12] ( PIN d[12] ) ( inv_12 A ) ;
- d_12 ( inv_12 Y ) ( flop_12 D ) ;
- q[12] ( flop_12 QN ) ( PIN q[12] ) ;
- d[13] ( PIN d[13] ) ( inv_13 A ) ;
- d_13 ( inv_13 Y ) ( flop_13 D ) ;
- q[13] ( flop_13 QN ) ( PIN q[13] ) ;
- d[14] ( PIN d[14] ) ( inv_14 A ) ;
- d_14 ( inv_14 Y ) ( flop_14 D ) ;
- q[14] ( flop_14 QN ) ( PIN q[14] ) ;
- d[15] ( PIN d[15] ) ( inv_15 A ) ;
- d_15 ( inv_15 Y ) ( flop_15 D ) ;
- q[15] ( flop_15 QN ) ( PIN q[15] ) ;
- d[16] ( PIN d[16] ) ( inv_16 A ) ;
- d_16 ( inv_16 Y ) ( flop_16 D ) ;
- q[16] ( flop_16 QN ) ( PIN q[16] ) ;
- d[17] ( PIN d[17] ) ( inv_17 A ) ;
- d_17 ( inv_17 Y ) ( flop_17 D ) ;
- q[17] ( flop_17 QN ) ( PIN q[17] ) ;
- d[18] ( PIN d[18] ) ( inv_18 A ) ;
- d_18 ( inv_18 Y ) ( flop_18 D ) ;
- q[18] ( flop_18 QN ) ( PIN q[18] ) ;
- d[19] ( PIN d[19] ) ( inv_19 A ) ;
- d_19 ( inv_19 Y ) ( flop_19 D ) ;
- q[19] ( flop_19 QN ) ( PIN q[19] ) ;
- d[20] ( PIN d[20] ) ( inv_20 A ) ;
- d_20 ( inv_20 Y ) ( flop_20 D ) ;
- q[20] ( flop_20 QN ) ( PIN q[20] ) ;
- d[21] ( PIN d[21] ) ( inv_21 A ) ;
- d_21 ( inv_21 Y ) ( flop_21 D ) ;
- q[21] ( flop_21 QN ) ( PIN q[21] ) ;
- d[22] ( PIN d[22] ) ( inv_22 A ) ;
- d_22 ( inv_22 Y ) ( flop_22 D ) ;
- q[22] ( flop_22 QN ) ( PIN q[22] ) ;
- d[23] ( PIN d[23] ) ( inv_23 A ) ;
- d_23 ( inv_23 Y ) ( flop_23 D ) ;
- q[23] ( flop_23 QN ) ( PIN q[23] ) ;
- d[24] ( PIN d[24] ) ( inv_24 A ) ;
- d_24 ( inv_24 Y ) ( flop_24 D ) ;
- q[24] ( flop_24 QN ) ( PIN q[24] ) ;
- d[25] ( PIN d[25] ) ( inv_25 A ) ;
- d_25 ( inv_25 Y ) ( flop_25 D ) ;
- q[25] ( flop_25 QN ) ( PIN q[25] ) ;
- d[26] ( PIN d[26] ) ( inv_26 A ) ;
- d_26 ( inv_26 Y ) ( flop_26 D ) ;
- q[26] ( flop_26 QN ) ( PIN q[26] ) ;
- d[27] ( PIN d[27] ) ( inv_27 A ) ;
- d_27 ( inv_27 Y ) ( flop_27 D ) ;
- q[27] ( flop_27 QN ) ( PIN q[27] ) ;
- d[28] ( PIN d[28] ) ( inv_28 A ) ;
- d_28 ( inv_28 Y ) ( flop_28 D ) ;
- q[28] ( flop_28 QN ) ( PIN q[28] ) ;
- d[29] ( PIN d[29] ) ( inv_29 A ) ;
- d_29 ( inv_29 Y ) ( flop_29 D ) ;
- q[29] ( flop_29 QN ) ( PIN q[29] ) ;
- d[30] ( PIN d[30] ) ( inv_30 A ) ;
- d_30 ( inv_30 Y ) ( flop_30 D ) ;
- q[30] ( flop_30 QN ) ( PIN q[30] ) ;
- d[31] ( PIN d[31] ) ( inv_31 A ) ;
- d_31 ( inv_31 Y ) ( flop_31 D ) ;
- q[31] ( flop_31 QN ) ( PIN q[31] ) ;
END NETS
END DESIGN
