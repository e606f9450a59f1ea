# ------------------------------------------------------------------------------
# 7_dpl.tcl  Legal placement and repair at the slow and fast corners
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 6_scan_stitch
read_sdc $func_sdc
free_scan_pins
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own beside the pin. The margins
# keep the SRAM inputs, whose slew limit is 0.6 ns, clear of it once the timing
# repair has resized their drivers.
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, as each is
# the worst there. The SRAMs' hold times take hundreds of delay buffers on their
# inputs, so setup is repaired once more behind them.
repair_timing -setup -repair_tns 100
if {[remove_rebuffer_chains]} {
  repair_design -slew_margin 10 -cap_margin 10
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 0.05
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report [open $flow_out/7_dpl.timing.rpt w]
puts $report [format "setup slow  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold  fast  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
tee -append -file $flow_out/7_dpl.timing.rpt -quiet {report_checks -path_delay max -corner slow \
  -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -append -file $flow_out/7_dpl.timing.rpt -quiet {report_checks -path_delay min -corner fast \
  -group_path_count 5 -format full_clock_expanded -digits 3}
tee -append -file $flow_out/7_dpl.timing.rpt -quiet {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
tee -append -file $flow_out/7_dpl.timing.rpt -quiet {report_design_area}
puts [exec head -2 $flow_out/7_dpl.timing.rpt]
save_stage 7_dpl
write_def $flow_out/7_dpl.def

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# A global route after the checkpoint is written, only for its congestion
# report. The next stages route again from 7_dpl.odb.
set_global_routing_layer_adjustment Metal2-Metal5 0.30
global_route -verbose -allow_congestion -congestion_report_file $flow_out/7_dpl.congestion.rpt \
  -congestion_report_iter_step 0
