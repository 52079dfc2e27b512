# -----------------------------------------------------------------------------
# global_place.tcl : global placement
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 4_grid.odb

# Pads and SRAMs stay where the floorplan put them, so the placer moves only
# the core cells.
global_placement -skip_io -density 0.60 -routability_driven -timing_driven
source flow/spares.tcl

write_db $build_dir/5_global.odb
