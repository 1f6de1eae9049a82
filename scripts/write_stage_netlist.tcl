# ------------------------------------------------------------------
# write_stage_netlist.tcl  Netlist and DEF of a saved layout stage
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_OUT).v
write_def $::env(STAGE_OUT).def
