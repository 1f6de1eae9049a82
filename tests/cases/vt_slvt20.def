# ------------------------------------------------------------------
# vt_slvt20.def  Ten cells and two taps, two cells SLVT
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 12 ;
- cell0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- cell1 INVx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
- cell2 INVx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
- cell3 INVx1_ASAP7_75t_R + PLACED ( 3672 0 ) N ;
- cell4 INVx1_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
- cell5 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- cell6 BUFx2_ASAP7_75t_L + PLACED ( 6264 0 ) N ;
- cell7 BUFx2_ASAP7_75t_L + PLACED ( 7128 0 ) N ;
- cell8 INVx1_ASAP7_75t_SL + PLACED ( 7992 0 ) N ;
- cell9 INVx1_ASAP7_75t_SL + PLACED ( 8856 0 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
END COMPONENTS
END DESIGN
