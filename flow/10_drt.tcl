# ------------------------------------------------------------------------------
# 10_drt.tcl  Detailed route
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 9_grt
source $flow_dir/clock_tree.tcl
read_tree_constraints

# The guides of the global route are kept in the database, and the layers
# are those of set_routing_layers (Metal2 to TopMetal1).
detailed_route \
  -output_drc $flow_out/10_drt.drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

check_antennas -report_file $flow_out/10_drt.antenna.rpt
save_stage 10_drt
