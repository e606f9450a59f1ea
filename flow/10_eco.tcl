# ------------------------------------------------------------------------------
# 10_eco.tcl  Timing repair on extracted parasitics and incremental route
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
# The stage runs twice: from the routed database, and once more from its own
# result, because rerouting can move a net over a limit again (R14: an SRAM
# data pin at 0.631 ns against 0.595 ns after the first round).
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
open_stage $eco_from
source $flow_dir/clock_tree.tcl
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/${eco_from}_$corner.spef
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
# Only new and resized cells are legalized. Every other cell is held, so that
# its nets keep their wires. In R40's first round, legalization moved 756
# unchanged cells beside 280 new and 193 resized ones, 2,036 nets were routed
# again, and a net that had crossed the south SRAM row on TopMetal1 came back
# around the row's west end with 0.50 pF instead of 0.06 pF.
proc place_changed {places} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized with [llength $held] cells held"
}
proc antenna_nets {report} {
  if {![file exists $report]} {
    error "no antenna report $report"
  }
  return [llength [regexp -all -inline -line {^Net: } [read [open $report]]]]
}

# ------------------------------------------------------------------------------
# SRAM inputs near their slew limit
# ------------------------------------------------------------------------------
# The SRAM inputs have the tightest slew limit of the design (0.595 ns at the
# slow corner), and the resizer below estimates every net from its placement,
# which read lower than extraction on R14's A_DIN[6] (0.631 ns at sign-off).
# An input above 85% of the limit on the extraction gets a drive 4 buffer
# beside its pin.
proc buffer_sram_inputs {limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_input_buffer_*]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      set pin [get_pins [plain_name $inst]/[[$term getMTerm] getName]]
      if {[get_property $pin slew_max] <= $limit} continue
      set name  sram_input_buffer_$count
      set cell  [odb::dbInst_create $block $master $name]
      set local [odb::dbNet_create $block ${name}_out]
      $term disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $local
      $term connect $local
      set box [$term getBBox]
      $cell setLocation [$box xMin] [expr {[$box yMin] - [[$cell getMaster] getHeight]}]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  puts "SRAM input buffers: $count"
}

# ------------------------------------------------------------------------------
# SRAM outputs near their load limit
# ------------------------------------------------------------------------------
# An SRAM output may drive 64 fF (the macro's Liberty), and the resizer below
# sees only the placement estimate. In R17, A_DOUT[14] of u_bank_3 drove its
# read register 211 um away with 64.04 fF on the extraction. An output above
# the given load gets a drive 4 buffer beside its pin.
proc buffer_sram_outputs {limit_pf} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set scene  [sta::find_scene slow]
  set count  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_output_buffer_*]]
  set added  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin  [get_pins [plain_name $inst]/[[$term getMTerm] getName]]
      set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
      if {$load <= $limit_pf} continue
      set name  sram_output_buffer_$count
      set cell  [odb::dbInst_create $block $master $name]
      set local [odb::dbNet_create $block ${name}_in]
      $term disconnect
      $term connect $local
      [$cell findITerm A] connect $local
      [$cell findITerm X] connect $net
      set box [$term getBBox]
      $cell setLocation [$box xMin] [expr {[$box yMin] - [[$cell getMaster] getHeight]}]
      $cell setPlacementStatus PLACED
      puts [format "  %s: %.1f fF" [get_full_name $pin] [expr {$load * 1000}]]
      incr count
      incr added
    }
  }
  puts "SRAM output buffers: $added"
}

# ------------------------------------------------------------------------------
# Bank gates over the clock slew limit
# ------------------------------------------------------------------------------
# A bank gate clone stands at the middle of its sinks only until it is
# legalized, and where the cells are packed it can land far from them. In R17,
# _67161__clone3 stood 40 to 75 um east of its four pass-through stage-one
# registers at the west pins and gave them 153 ps at the typical corner,
# against 150 ps. A gate whose registers see more than the given slew at the
# slow corner on the extraction gets one more clone for the half of its sinks
# farthest from it. Gates that drive clock buffers or other clock gates belong
# to the tree and are left alone, because a clone of a feed gate would hang one
# more load on the root buffer, which already drives its fanout limit of eight.
proc split_slow_bank_gates {limit_ns} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_gate_cell]
  set count  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *_slew_clone*]]
  set added  0
  foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $master} continue
    lassign [$gate getLocation] gate_x gate_y
    set sinks {}
    set worst 0.0
    set tree  0
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$term getInst]
      if {$inst eq $gate} continue
      if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [$inst getMaster] eq $master} {
        set tree 1
        break
      }
      set pin [get_pins [plain_name $inst]/[[$term getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$inst getLocation] x y
      lappend sinks [list $term $x $y [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    }
    if {$tree || $worst <= $limit_ns || [llength $sinks] < 2} continue

    set far   [lrange [lsort -integer -decreasing -index 3 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    set name  [string map {/ _ . _ [ _ ] _} [plain_name $gate]]_slew_clone$count
    set clone [clone_clock_gate $gate $name $far]
    set xs [lmap sink $far {lindex $sink 1}]
    set ys [lmap sink $far {lindex $sink 2}]
    $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $clone setPlacementStatus PLACED
    puts [format "  %s: %.3f ns at slow, %d of %d sinks to %s" [plain_name $gate] $worst \
      [llength $far] [llength $sinks] $name]
    incr count
    incr added
  }
  puts "Bank gates split for clock slew: $added"
}

# ------------------------------------------------------------------------------
# Far sinks of clock leaf nets
# ------------------------------------------------------------------------------
# A tree leaf can keep a sink far from its buffer. In R40, tpc_end of finger 7
# sat 360 um from its leaf buffer and saw 262 ps of clock slew at typical,
# against 150. The sinks of a buffer-driven leaf net whose slew is above the
# limit on the extraction move to a drive 4 buffer halfway between the leaf
# buffer and them.
proc repeat_far_clock_sinks {limit_ns} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_repeater_*]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set far {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set far {}
        break
      }
      set pin [get_pins [plain_name $inst]/[[$term getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit_ns} {
        lappend far $term
      }
    }
    if {![llength $far]} continue

    set name  clock_repeater_$count
    set cell  [odb::dbInst_create $block $master $name]
    set local [odb::dbNet_create $block ${name}_out]
    $local setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $local
    set xs {}
    set ys {}
    foreach term $far {
      $term disconnect
      $term connect $local
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $cell setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $cell setPlacementStatus PLACED
    puts [format "  %s: %d sinks of %s" $name [llength $far] [$net getName]]
    incr count
  }
  puts "Clock repeaters: $count"
}

# ------------------------------------------------------------------------------
# Port registers early on the clock
# ------------------------------------------------------------------------------
# A port register early on its clock gets delay cells in front of its clock
# pin until it is within the given window below the clock's mean, on the
# extracted clock nets. A register that feeds its data pin, through buffers at
# most, from the same clock net is the stage before it in a synchronizer, and
# moves behind the same delay cells, since a delay on the later stage alone
# would take the hold margin of the path between the two.
proc stages_before {inst clock_net} {
  set found {}
  set term  [$inst findITerm D]
  for {set depth 0} {$term ne "NULL" && $depth < 4} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set clock  [$source findITerm CLK]
    if {$clock ne "NULL"} {
      if {[$clock getNet] eq $clock_net} {
        lappend found $clock
      }
      break
    }
    if {![string match sg13g2_buf* [[$source getMaster] getName]]
        && ![string match sg13g2_dlygate* [[$source getMaster] getName]]} break
    set term [$source findITerm A]
  }
  return $found
}

# port_register_pins takes the worst path into each output only, so a
# register that starts a shorter one (the bus reset synchronizer into
# ahb_hresp) is added here from every path into the outputs, as sign-off
# counts them.
proc output_register_pins {clock} {
  set found [dict create]
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow -group_path_count 1000000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[string first / [get_full_name $pin]] < 0} continue
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock eq "NULL" || [get_full_name $start_clock] ne $clock} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::clock_gate_cell} continue
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

proc delay_early_port_registers {clock window} {
  set block   [ord::get_db_block]
  set found   [output_register_pins $clock]
  foreach pin [port_register_pins $clock] {
    dict set found [get_full_name $pin] $pin
  }
  set pins    [dict values $found]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean    [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "Port registers of %s: %d clock pins, mean arrival %.3f ns at slow" $clock [llength $pins] $mean]
  set delay  [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set count  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_port_delay_*_0]]
  foreach pin $pins arrival $arrivals {
    if {$arrival >= $mean - $window} continue
    set name  [get_full_name $pin]
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set term  [sta::sta_to_db_pin $pin]
    set start $arrival
    set with  [stages_before $inst [$term getNet]]

    # A buffer drives the clock pin, and delay cells go in ahead of it. A
    # delay cell adds about 0.6 ns at slow, so one that takes the register
    # more than half the window past the mean is swapped for a buffer (R33:
    # tpc_down 0.502 ns after the mean at sign-off, behind one delay cell).
    set stage 0
    while {$stage < 12} {
      set master [expr {$stage == 0 ? $buffer : $delay}]
      set net  [$term getNet]
      set cell [odb::dbInst_create $block $master clock_port_delay_${count}_$stage]
      set out  [odb::dbNet_create $block clock_port_delay_${count}_${stage}_out]
      $out setSigType CLOCK
      foreach moved [concat [list $term] [expr {$stage == 0 ? $with : {}}]] {
        $moved disconnect
        $moved connect $out
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      set term [$cell findITerm A]
      incr stage
      set arrival [get_property $pin arrival_max_rise]
      if {$master eq $delay && $arrival > $mean + $window / 2} {
        $cell swapMaster $buffer
        set arrival [get_property $pin arrival_max_rise]
      }
      if {$arrival >= $mean - $window / 2} break
    }
    puts [format "  %s: %.3f to %.3f ns with %d cells, %d stages before it beside" \
      $name $start $arrival $stage [llength $with]]
    incr count
  }
}

# ------------------------------------------------------------------------------
# Parts of split gates on the extraction
# ------------------------------------------------------------------------------
# The delay cells below the parts are chosen on the placement estimate, and
# on the extraction they come out slower than it: on R50's detailed route the
# estimator's delayed parts stood at 2.772 to 2.855 ns against 2.725 ns for
# its part without delay cells, and its delay cells took 0.04 to 0.10 ns more
# than on the tree stage's estimate, so a delayed part set the insertion
# delay. Each ECO round, on the extraction, gives a part that stands more
# than the first tolerance after the latest part without delay cells of its
# gate the masters, for its delay cells and for the buffer that they drive,
# that bring it nearest that part and no more than the second tolerance
# before it. Only masters change, so every net keeps its extracted wires and
# each trial is timed on them; the trials cover every combination.
set routed_delay_cells  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
                         sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set routed_part_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# The delay cells in line below a part's gate, in order.
proc routed_part_cells {part} {
  set cells {}
  set net [[$part findITerm GCLK] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match *_delay* [$inst getName]]
          && [lsearch -exact $::routed_delay_cells [[$inst getMaster] getName]] >= 0} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
  return $cells
}

proc split_gate_parts {} {
  set block [ord::get_db_block]
  set gates [dict create]
  set parts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
    set name [$inst getName]
    if {[regexp {^(.*)_part[0-9]+$} $name -> base]} {
      dict lappend parts $base $inst
    } else {
      dict set gates [string map {/ _ . _ [ _ ] _} [plain_name $inst]] $inst
    }
  }
  set found [dict create]
  dict for {base clones} $parts {
    if {![dict exists $gates $base]} {
      error "split gate part [[lindex $clones 0] getName] has no gate $base"
    }
    dict set found $base [concat [list [dict get $gates $base]] $clones]
  }
  return $found
}

# The masters of the cells in turn, every combination, as a list of lists.
proc master_choices {lists} {
  if {![llength $lists]} {
    return [list {}]
  }
  set result {}
  foreach rest [master_choices [lrange $lists 1 end]] {
    foreach master [lindex $lists 0] {
      lappend result [concat [list $master] $rest]
    }
  }
  return $result
}

proc trim_split_parts {above below} {
  set changed 0
  dict for {base parts} [split_gate_parts] {
    set arrivals [lmap part $parts {latest_arrival $part}]
    set target -1e9
    foreach part $parts arrival $arrivals {
      if {![llength [routed_part_cells $part]]} {
        set target [expr {max($target, $arrival)}]
      }
    }
    if {$target < -1e8} continue
    set after {}
    foreach part $parts arrival $arrivals {
      set cells [routed_part_cells $part]
      if {$arrival - $target <= $above || ![llength $cells]} {
        lappend after [format %.3f $arrival]
        continue
      }
      set lists [lmap cell $cells {set ::routed_delay_cells}]
      set buffer [[$part getBlock] findInst [string map {/ _ . _ [ _ ] _} [plain_name $part]]_buffer]
      if {$buffer ne "NULL"} {
        lappend cells $buffer
        lappend lists $::routed_part_buffers
      }
      set now  [lmap cell $cells {[$cell getMaster] getName}]
      set best $now
      set gap  [expr {$arrival - $target}]
      foreach choice [master_choices $lists] {
        foreach cell $cells master $choice {
          $cell swapMaster [[ord::get_db] findMaster $master]
        }
        set next [latest_arrival $part]
        if {$next >= $target - $below && abs($next - $target) < $gap} {
          set best $choice
          set gap  [expr {abs($next - $target)}]
        }
      }
      foreach cell $cells master $best {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      set next [latest_arrival $part]
      if {$best ne $now} {
        incr changed
        puts "  [$part getName]: [format %.3f $arrival] to [format %.3f $next] ns, [join $now {, }] to [join $best {, }]"
      }
      lappend after [format %.3f $next]
    }
    puts "Split gate $base on the extraction: parts at [join [lmap a $arrivals {format %.3f $a}] {, }] ns, latest without delay cells [format %.3f $target] ns, after [join $after {, }] ns"
  }
  puts "Split gate parts changed on the extraction: $changed"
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
# The buffers and delay cells come after the incremental global route has
# started, or their nets are never routed (R14b's first try).
# A session that reads a routed database holds no global routes until a
# command asks for them. A buffer that the repair then removes has no routes
# to join, and one whose pins lie in two gcells stops the stage with GRT-0703
# (R37, a hold delay cell of the global-route stage), so the routes are read
# back from the guides first.
set places [snapshot]
est::set_parasitics_src placement
if {![grt::have_routes]} {
  error "$eco_from.odb holds no global route guides"
}
global_route -start_incremental
buffer_sram_inputs [expr {0.85 * 0.5952}]
buffer_sram_outputs [expr {0.9 * 0.064}]
split_slow_bank_gates 0.225
repeat_far_clock_sinks 0.2
trim_split_parts 0.03 0.1
delay_early_port_registers core_clk 0.3
delay_early_port_registers hclk 0.3
repair_design -slew_margin 5 -cap_margin 5
# Buffer removal is left out: the repair's first move on R39 removed a
# buffer whose nets the stage had just made or changed, which have no route
# until the incremental route ends, and stopped with GRT-0703 although the
# routes were loaded. The buffers of the stage's own steps stay as placed.
#
# The rounds after the first repair setup by sizing and pin swaps alone. A
# round that reads an ECO result takes the global routes from the guides
# that the last round saved, and buffering builds its trees from them: in
# the third rounds of R43, R45 and R47, a net that the rounds had not
# changed, whose loaded route reached 5 of its 6 pin places, stopped the
# repair with RSZ-0074. The second round of R47 inserted no buffer for
# setup.
if {$eco_from eq "10_drt"} {
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin 0.04
place_changed $places
check_placement
timing_line repaired

# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------
# The diodes that the antenna report of detailed routing asks for join the
# same round, and every net whose pins changed or moved is routed again. Up
# to two more rounds of diodes follow while the check still finds nets (R40:
# 2 nets left after the second).
set repaired [snapshot]
add_report_diodes $flow_out/$eco_from.antenna.rpt
global_connect
place_changed $repaired
check_placement
unroute_changed $places
global_route -end_incremental

for {set round 1} {$round <= 3} {incr round} {
  detailed_route \
    -output_drc $flow_out/$eco_to.drc.rpt \
    -verbose 1
  set report $flow_out/$eco_to.antenna.rpt
  check_antennas -report_file $report
  if {[antenna_nets $report] == 0 || $round == 3} break
  set places [snapshot]
  add_report_diodes $report
  global_connect
  place_changed $places
  unroute_changed $places
}

save_stage $eco_to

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
  write_spef $flow_out/${eco_to}_$corner.spef
  read_spef -corner $corner $flow_out/${eco_to}_$corner.spef
}
timing_line routed
set report [open $flow_out/$eco_to.timing.rpt w]
puts $report [format "setup slow  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold  fast  worst %.3f ns  total %.3f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
tee -append -file $flow_out/$eco_to.timing.rpt -quiet {report_checks -path_delay max -corner slow \
  -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -append -file $flow_out/$eco_to.timing.rpt -quiet {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
report_gate_enables $flow_out/$eco_to.timing.rpt
