# ------------------------------------------------------------------
# quirpon_rts_1ghz_func.sdc  Functional constraints of the 1 GHz grade
# ------------------------------------------------------------------
# Times in ps, capacitance in fF. The port budgets stay at the 900 MHz
# part's figures in ps, because the wires to the pins are the same.

set clk_period     1000
set crossing_bound 1000

source [file join [file dirname [info script]] quirpon_rts_func.sdc]
