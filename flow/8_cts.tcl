# ------------------------------------------------------------------------------
# 8_cts.tcl  Clock trees and repair with propagated clocks
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 7_dpl
read_sdc $func_sdc
free_scan_pins
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The kit's fanout limit of eight binds the tree as well, so leaves are
# clustered eight at most, and the trunks are buffered every 100 um on their
# way from the north pins to the east end of the south band.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# With the tree in place the clocks are propagated and the port budgets count
# from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_pins

# Once the clocks are propagated, scan_en and scan_mode reach the clock gates
# next to the root, whose clock comes early, through a tree of thousands of
# loads. Those setup checks exist in neither sign-off mode (functional holds
# the pins constant, shift runs at 40 ns), so only their hold checks stay.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 0.04
repair_timing -setup -repair_tns 100 -skip_buffering
detailed_placement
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
  if {$arrival ne "" && $arrival ne "INF"} {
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
puts [exec head -3 $flow_out/8_cts.timing.rpt]
save_stage 8_cts
