# ------------------------------------------------------------------------------
# 8_cts.tcl  Clock trees and repair with propagated clocks
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 7_dpl
read_sdc $func_sdc
free_scan_pins
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root cluster, branch gates and bank gate clones
# ------------------------------------------------------------------------------
source $flow_dir/clock_tree.tcl
set block   [ord::get_db_block]
set feeds   [gates_named $feed_gate_names]
set gates   [branch_gates]
clone_bank_gates [concat $gates $feeds]
set gates   [split_branch_gates $gates 500]
set trees   [build_clock_root $gates]
lappend trees {*}[build_bus_root]
set trees   [split_tree_bands $trees]
detailed_placement

# The clones load the enable and scan_en nets of their gates, which are
# buffered again before the tree is built.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# The cluster and the branch gates keep their places while the tree is built.
set held [concat $gates $feeds]
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [string match *_buffer [$inst getName]]
      || [lsearch -exact $held $inst] >= 0} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Only the branch nets and hclk are buffered: a bank gate drives its sinks
# itself. The kit's fanout limit of eight binds the leaves. Without
# -no_insertion_delay the tree builder padded the ungated sinks with chains of
# up to 30 delay buffers, about 3 ns, to match its estimate of the gated
# branches (R06). Buffers of drive 4 and 8 without dummy loads gave the same
# insertion as drive 16 (2.586 against 2.593 ns) for 35% less idle power
# (5.51 against 8.43 mW on the R06 placement).
#
# The tree builder's obstruction handling is left off because it takes the
# channel for part of the SRAM block (see pull_tree_buffers). Its own repair of
# clock nets put one buffer on the straight line from a branch buffer to its
# tree, in the channel, for eight trees in the south band or below the south
# row (C8), so the repeaters around the SRAM block reached only that buffer and
# its net crossed the row. The long wires from the branch buffers get the
# repeaters of add_clock_repeaters alone.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis \
  -clk_nets [lmap net $trees {$net getName}] \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -no_obstruction_aware \
  -apply_ndr none
pull_tree_buffers
add_clock_repeaters 400
upsize_long_clock_buffers 250
split_clock_fanout 8
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# With the tree in place the clocks are propagated and the port budgets count
# from the mean arrival at the registers, so the SDC is read again.
read_tree_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Buffer sizes above the clock gates
# ------------------------------------------------------------------------------
# Clock nets get wire estimates only once the clocks are propagated, so the
# buffers are sized here and not with the tree.
size_clock_buffers core_clk $clock_drive_tight
size_clock_buffers hclk $clock_drive_loose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Parts of split branch gates
# ------------------------------------------------------------------------------
balance_split_gates 0.1
detailed_placement
estimate_parasitics -placement
trim_split_gates 0.05 0.1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired with a margin of 0.4 ns, because the global route's
# estimate read 1.2 to 1.5 ns worse than placement on the datapaths of the
# weighting unit, the estimator and the combiner (R06), and repair at global
# route barely moves.
set setup_margin 0.4
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin 0.04
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
legalize_around_clock
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Insertion delay is the spread of clock arrival at the register and SRAM
# clock pins of core_clk, taken at the slow corner.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set report [open $flow_out/8_cts.timing.rpt w]
puts $report [format "setup slow  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold  fast  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts $report [format "core_clk    insertion %.3f to %.3f ns at %d clock pins, slow" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $report
tee -append -file $flow_out/8_cts.timing.rpt -quiet {report_clock_skew -setup -digits 3}
tee -append -file $flow_out/8_cts.timing.rpt -quiet {report_clock_latency -digits 3}
tee -append -file $flow_out/8_cts.timing.rpt -quiet {report_checks -path_delay max -corner slow \
  -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -append -file $flow_out/8_cts.timing.rpt -quiet {report_checks -path_delay min -corner fast \
  -group_path_count 5 -format full_clock_expanded -digits 3}
tee -append -file $flow_out/8_cts.timing.rpt -quiet {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
tee -append -file $flow_out/8_cts.timing.rpt -quiet {report_design_area}
report_gate_enables $flow_out/8_cts.timing.rpt
report_port_registers $flow_out/8_cts.timing.rpt
report_row_crossings $flow_out/8_cts.timing.rpt
puts [exec head -3 $flow_out/8_cts.timing.rpt]
save_stage 8_cts
