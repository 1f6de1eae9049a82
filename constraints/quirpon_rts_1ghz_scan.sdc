# ------------------------------------------------------------------
# quirpon_rts_1ghz_scan.sdc  Scan shift constraints of the 1 GHz grade
# ------------------------------------------------------------------
# Shift runs at 100 MHz on every clock, as on the 900 MHz part. The
# crossings keep the grade's functional bound of one clk period.

set crossing_bound 1000

source [file join [file dirname [info script]] quirpon_rts_scan.sdc]
