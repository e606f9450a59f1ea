# ------------------------------------------------------------------------------
# 11_final.tcl  Fill cells and the hand-off database, DEF and netlist
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 10_eco3
source $flow_dir/clock_tree.tcl
read_tree_constraints

# Plain fill only: the kit's decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# The database and DEF are written before any parasitic extraction, which
# would drop the router's patches.
write_db      $flow_out/final.partial.odb
write_def     $flow_out/final.def
write_verilog $flow_out/final.v
set layout_stage final
source $flow_dir/write_layout.tcl
file rename -force $flow_out/final.partial.odb $flow_out/final.odb

estimate_parasitics -placement
set report [open $flow_out/final.timing.rpt w]
puts $report [format "setup slow  worst %.3f ns  total %.3f ns (placement estimate)" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold  fast  worst %.3f ns  total %.3f ns (placement estimate)" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
tee -append -file $flow_out/final.timing.rpt -quiet {report_design_area}
