# -----------------------------------------------------------------------------
# views.tcl : netlists, abstract and constraints of one mode and grade
# -----------------------------------------------------------------------------
source flow/common.tcl
set mode      $::env(FLOW_MODE)
set views_dir $::env(FLOW_VIEWS)
# The speed grade's name is kept apart from grade.sdc's own array "grade",
# which the SDC sets at the top level when load_stage reads it.
set view_grade $::env(FLOW_GRADE)

set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "13_final.odb"}]
set name [expr {$view_grade eq "" ? "baghlan_chip_$mode" : "baghlan_chip_${mode}_$view_grade"}]
write_sdc -no_timestamp $views_dir/$name.sdc

# Netlists and abstract
if {$mode eq "func" && $view_grade eq "125"} {
  write_verilog $views_dir/baghlan_chip.v
  write_verilog -include_pwr_gnd $views_dir/baghlan_chip_pg.v
  write_abstract_lef $views_dir/baghlan_chip.lef
}
puts "views: $name.sdc written"
