# ------------------------------------------------------------------------------
# 10_eco.tcl  Timing repair on extracted parasitics and incremental route
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 10_drt
source $flow_dir/clock_tree.tcl
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/10_drt_$corner.spef
}

proc timing_line {label} {
  puts [format "%s: setup slow %.3f ns (%.3f), hold fast %.3f ns (%.3f)" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}
timing_line before

# ------------------------------------------------------------------------------
# Diodes for the antenna report
# ------------------------------------------------------------------------------
# Detailed routing can leave a few nets above the antenna ratio that the global
# route repaired (24 nets in R07, at ratios up to about 240 against 200). Each
# gate pin that the report marks gets a diode beside its cell, and its net is
# routed again.
proc add_report_diodes {report} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set pins   {}
  set file   [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *(VIOLATED)* $line]} {
      dict set pins $pin_name $net_name
    }
  }
  close $file
  set nets {}
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] antenna_eco_*]]
  dict for {pin_name net_name} $pins {
    set split [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net   [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the database lacks"
    }
    set diode [odb::dbInst_create $block $master antenna_eco_$count]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    dict set nets $net_name $net
    incr count
  }
  puts "Antenna diodes: [dict size $pins] pins on [dict size $nets] nets"
  return [dict values $nets]
}

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------
# Every net that touches a new, resized or moved cell loses its wires and is
# routed again. The rest keep theirs.
set block [ord::get_db_block]
proc snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
proc unroute_changed {places} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
}
proc antenna_nets {report} {
  if {![file exists $report]} {
    error "no antenna report $report"
  }
  return [llength [regexp -all -inline -line {^Net: } [read [open $report]]]]
}

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------
# Electrical limits first, then setup, then hold, each against the extracted
# nets. A net that the resizer changes is estimated from its placement: with
# the routed database as the source, building its tree from the global routes
# stopped with RSZ-0074 on nets that were not touched (R11 database). The
# incremental global route then routes what changed. Margins are small, because
# the extraction is the same as sign-off's.
set places [snapshot]
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement
timing_line repaired

# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------
# The diodes that the antenna report of detailed routing asks for join the
# same round, and every net whose pins changed or moved is routed again. A
# second round of diodes follows if the check still finds nets.
add_report_diodes $flow_out/10_drt.antenna.rpt
global_connect
detailed_placement
check_placement
unroute_changed $places
global_route -end_incremental

for {set round 1} {$round <= 2} {incr round} {
  detailed_route \
    -output_drc $flow_out/10_eco.drc.rpt \
    -verbose 1
  set report $flow_out/10_eco.antenna.rpt
  check_antennas -report_file $report
  if {[antenna_nets $report] == 0 || $round == 2} break
  set places [snapshot]
  add_report_diodes $report
  global_connect
  detailed_placement
  unroute_changed $places
}

save_stage 10_eco

# ------------------------------------------------------------------------------
# Result on the new wires
# ------------------------------------------------------------------------------
# Extracted as flow/extract.tcl does, so that the figure compares with the
# sign-off tool's. The stage is saved first: extraction reorders the wires in
# the database, and a DEF written after it lost the min-area patches of
# thousands of nets (R12: 9,567 min-area markers in sign-off's routing check).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set scale_now 1.0
foreach corner {slow fast} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  adjust_rc -cc_factor [expr {$scale / $scale_now}] -gndc_factor [expr {$scale / $scale_now}]
  set scale_now $scale
  write_spef $flow_out/10_eco_$corner.spef
  read_spef -corner $corner $flow_out/10_eco_$corner.spef
}
timing_line routed
set report [open $flow_out/10_eco.timing.rpt w]
puts $report [format "setup slow  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold  fast  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
tee -append -file $flow_out/10_eco.timing.rpt -quiet {report_checks -path_delay max -corner slow \
  -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -append -file $flow_out/10_eco.timing.rpt -quiet {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
report_gate_enables $flow_out/10_eco.timing.rpt
