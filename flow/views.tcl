# ------------------------------------------------------------------
# views.tcl  Hand-off netlists, abstract and mode constraints
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set views_dir [setting_from_env VIEWS_DIR build/views/base]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $layout_dir/7_route.odb

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------
# The logical netlist leaves out the cells that have no signal pin: fill,
# decap and taps. Tie cells stay. The physical netlist keeps every placed
# cell and joins each supply pin to VDD or VSS, which become ports.
write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$design_name.v
write_verilog -include_pwr_gnd $views_dir/${design_name}_physical.v

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die, so the
# top routes around the block on M1 to M8 and may cross it on M9 only.
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------
# Both modes are read as in the final stage, so that the port budgets
# take the same reference register. The written files hold that register
# and plain numbers in place of the sign-off helper.
set ::clock_tree_built 1
read_mode_constraints
write_sdc -mode func $views_dir/${design_name}_func.sdc
write_sdc -mode scan $views_dir/${design_name}_scan.sdc
