# ------------------------------------------------------------------------------
# 9_grt.tcl  Global route, antenna repair and repair on routed estimates
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 8_cts
source $flow_dir/clock_tree.tcl
read_tree_constraints

# ------------------------------------------------------------------------------
# Rebuffer chains
# ------------------------------------------------------------------------------
# The tree stage's last setup repair can leave chains of drive-1 buffers on
# long enables and datapaths (R10: 29 in series, 3 ns, from pt_in_data to a
# stage-one group gate; R39: 235 cells). They are taken out before the global
# route, because remove_buffers after it stopped the stage on a signal 11 in
# the router's removal of the merged net (R39, as trial T1 and R26 did), and
# repair_design buffers those wires again for the slew limit.
# The estimate of placement is left to repair_design: set here, it made the
# later estimate of global routing stop with EST-0104.
if {[remove_rebuffer_chains]} {
  repair_design -slew_margin 10 -cap_margin 10
  legalize_around_clock
}

# ------------------------------------------------------------------------------
# Diodes at the SRAM pins
# ------------------------------------------------------------------------------
# The SRAM abstract has no antenna values, so a net into or out of a macro can
# break the rule in the GDS while the router's check passes. Every SRAM input
# gets a diode beside its pin, and every cell that an SRAM output drives gets
# one beside it.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      lappend places $net [$box xMin] [$box yMin]
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} continue
      lappend places $net {*}[$cell getLocation]
    }
  }
}
set diodes 0
foreach {net x y} $places {
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Diodes: $diodes at the SRAM nets"
global_connect
legalize_around_clock
check_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Metal2 carries the cells' pin access and most of the short nets, so it is
# kept the least full. R08's lower adjustments (0.45, 0.30 and 0.05) left
# detailed routing at 1,542 violations after twelve iterations, most of them
# Metal4 shorts, where R07 with 0.50, 0.35 and 0.10 converged in 56 minutes.
# The overflow that had lowered them is now kept off by the east strip.
# The horizontal layers Metal3 and Metal5 carry the traffic into the channel's
# west mouth, which overflowed by 109 once the TPC unit held two rounds (R39,
# all of it horizontal, x 550 to 700 um). At 0.30 and 0.05 the overflow fell to
# eight gcells in the column of the TopMetal1 strap at x = 606 um, whose via
# stacks take horizontal tracks where the channel meets the SRAM rows, and at
# 0.25 and 0.0 three gcells of that column still overflowed by one on Metal5,
# so Metal3 keeps 0.20 and Metal5 0.0. Metal4, whose shorts held back R08,
# stays at 0.10. At these settings two tracks were left after the router's 50
# extra passes, one of them a bank 3 pin net in the gcell of the strap's via
# stack at the SRAM edge, which has no horizontal track, so the router gets
# 100 passes.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
global_route -verbose -congestion_iterations 100 -congestion_report_file $flow_out/9_grt.congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $flow_out/9_grt.antenna.rpt

# ------------------------------------------------------------------------------
# Timing on routed estimates
# ------------------------------------------------------------------------------
# Only hold is repaired here. Setup repair on global-route estimates made no
# progress in fifteen minutes (R06); setup keeps the margin of the tree stage
# and is judged on extracted parasitics after detailed routing.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.04

# repair_design buffers again for the slew limit what the hold repair
# changed. Setup repair by sizing on these estimates ran for over ten minutes
# without finishing its first pass (R10), so it is left out.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize_around_clock
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report [open $flow_out/9_grt.timing.rpt w]
puts $report [format "setup slow  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold  fast  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
tee -append -file $flow_out/9_grt.timing.rpt -quiet {report_checks -path_delay max -corner slow \
  -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -append -file $flow_out/9_grt.timing.rpt -quiet {report_checks -path_delay min -corner fast \
  -group_path_count 5 -format full_clock_expanded -digits 3}
tee -append -file $flow_out/9_grt.timing.rpt -quiet {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
tee -append -file $flow_out/9_grt.timing.rpt -quiet {report_design_area}
report_gate_enables $flow_out/9_grt.timing.rpt
report_port_registers $flow_out/9_grt.timing.rpt
report_row_crossings $flow_out/9_grt.timing.rpt
puts [exec head -2 $flow_out/9_grt.timing.rpt]
save_stage 9_grt
