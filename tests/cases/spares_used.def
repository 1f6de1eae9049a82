# ------------------------------------------------------------------
# spares_used.def  Spare NAND2 used by a change, the rest tied
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 9 ;
- spare_c0_sdfh_0 SDFHx1 + FIXED ( 10000 10000 ) N ;
- spare_c0_tielo TIELOx1 + FIXED ( 11350 10000 ) N ;
- spare_c0_nand2_0 NAND2x1 + FIXED ( 10000 10270 ) FS ;
- spare_c0_inv_0 INVx2 + FIXED ( 10324 10270 ) FS ;
- spare_c0_tiehi TIEHIx1 + FIXED ( 10540 10270 ) FS ;
- u_north.r0 SDFHx1 + PLACED ( 12000 25000 ) N ;
- u_north.g0 INVx2 + PLACED ( 14000 25000 ) N ;
- u_south.r0 SDFHx1 + PLACED ( 4000 2000 ) N ;
- u_north.g1 INVx2 + PLACED ( 16000 25000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -36 -36 ) ( 36 36 )
    + PLACED ( 0 15000 ) N ;
END PINS
NETS 6 ;
- spare_c0_high ( spare_c0_tiehi H ) ( spare_c0_nand2_0 B )
  + ROUTED M2 ( 10621 10400 ) ( 10162 * ) ;
- spare_c0_low ( spare_c0_tielo L ) ( spare_c0_inv_0 A ) ( spare_c0_sdfh_0 CLK ) ( spare_c0_sdfh_0 D )
  ( spare_c0_sdfh_0 SE ) ( spare_c0_sdfh_0 SI ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_north.r0 CLK ) ( u_south.r0 CLK ) + USE CLOCK ;
- n_qn ( u_north.r0 QN ) ( u_north.g0 A ) ( spare_c0_nand2_0 A ) ;
- n_d ( u_north.g0 Y ) ( u_south.r0 D ) + ROUTED M2 ( 14108 25135 ) ( 4675 * )
  NEW M3 ( 4675 25135 ) ( * 2135 ) ;
- n_spare ( spare_c0_nand2_0 Y ) ( u_north.g1 A ) ;
END NETS
END DESIGN
