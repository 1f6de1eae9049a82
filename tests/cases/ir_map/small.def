# ------------------------------------------------------------------
# small.def  Two short rails with their vias and cells
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - u_tap_west TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
    - clkbuf_leaf_0 BUFx12_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 1100 1080 ) N ;
    - u_and\[0\] AND2x2_ASAP7_75t_R + PLACED ( 1150 810 ) FS ;
    - u_or_1 OR2x2_ASAP7_75t_R + PLACED ( 1900 1080 ) N ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2900 1080 ) N ;
    - u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4900 1080 ) N ;
    - u_inv_4 INVx1_ASAP7_75t_R + PLACED ( 6900 1080 ) N ;
    - u_tap_east TAPCELL_ASAP7_75t_R + FIXED ( 8900 1080 ) N ;
    - u_inv_5 INVx1_ASAP7_75t_R + PLACED ( 1900 1890 ) FS ;
    - u_inv_6 INVx1_ASAP7_75t_R + PLACED ( 5900 1890 ) FS ;
    - u_sram fakeram_256x64 + FIXED ( 12000 2000 ) N ;
    - u_filler FILLER_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 0 + SHAPE STRIPE ( 3000 1080 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 3000 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7000 1080 ) VIA23_1_3_36_36
      NEW M2 0 + SHAPE STRIPE ( 3000 2160 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 9000 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 9000 * )
      NEW M1 0 + SHAPE FOLLOWPIN ( 5000 1080 ) via1_2_8000_18_1_222_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 2160 ) ( 9000 2160 )
      NEW M5 120 + SHAPE STRIPE ( 3000 500 ) ( 3000 9500 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 0 + SHAPE STRIPE ( 1200 1350 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 9000 1350 ) ;
END SPECIALNETS
END DESIGN
