# ------------------------------------------------------------------------------
# 12_views_sdc.tcl  Self-contained constraints of one mode
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source $flow_dir/view_banner.tcl
open_stage final

set views_out $flow_out/views
set mode      $::env(VIEW_MODE)

# The reference registers of the port delays are chosen on the extracted tree,
# as at sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $views_out/rake_$corner.spef
}
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The mode is written back by OpenSTA rather than copied. Its port delays then
# name the reference registers of the routed tree as numbers and pins, and the
# file reads without the sign-off tool's script that chose them.
write_sdc -no_timestamp $views_out/rake_$mode.sdc
write_banner $views_out/rake_$mode.sdc "# " ""
