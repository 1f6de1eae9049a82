# ------------------------------------------------------------------
# power_case.sdc  Clock of the small power cases
# ------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
set_load 1 [all_outputs]
