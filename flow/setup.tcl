# ------------------------------------------------------------------------------
# setup.tcl  Libraries, corners and estimates for every OpenROAD stage
# ------------------------------------------------------------------------------
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set flow_out $::env(FLOW_OUT)
set func_sdc $::env(FUNC_SDC)
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Targets shared by several stages
# ------------------------------------------------------------------------------
set floorplan_utilization 0.52
set floorplan_aspect      1.6
set floorplan_east_space  40.0
set scan_chains           8
set routing_layers        {Metal2 TopMetal1}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------------------
# Stage checkpoints
# ------------------------------------------------------------------------------
# Reads a checkpoint and sets the parasitic estimate, the routing layers and
# the cells that repair may not use, which the database does not keep.
proc open_stage {name} {
  read_db $::flow_out/$name.odb
  set_estimates
  set_layers
  set_dont_use $::dont_use_cells
  set_max_transition $::repair_max_slew [current_design]
}

# R09's slow-corner extraction gave 1.23 times the placement estimate's wire
# capacitance over a sample of 1,258 nets, and 1.33 times on nets above 50 fF,
# so the signal figures of the kit's fit are raised by 25%. Its longest nets
# came out with slews of up to 3 ns against Liberty's 2.5 ns, so repair keeps
# every slew under 1 ns.
set repair_max_slew 1.0
set signal_cap_scale 1.25

proc set_estimates {} {
  # Layer fit of the kit's LibreLane configuration, ohm and pF per um
  set k $::signal_cap_scale
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1.0e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance [expr {$k * 1.69121e-04}]
  set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance [expr {$k * 1.82832e-04}]
  set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance [expr {$k * 1.66454e-04}]
  set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance [expr {$k * 8.57431e-05}]
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance [expr {$k * 1.73072e-04}]
  set_wire_rc -clock  -resistance 2.48603e-03 -capacitance 1.44812e-04
}

# TopMetal2 belongs to the chip.
proc set_layers {} {
  set layers [join $::routing_layers -]
  set_routing_layers -signal $layers -clock $layers
}

# The flow leaves the scan pins free, unlike the functional mode of sign-off.
# Repair then buffers scan_en and the reset bypass, and the shift paths get
# their hold repair. The pins reach registers of both clocks, so they are timed
# against each clock on its own and never from one clock to the other.
proc free_scan_pins {} {
  set pins [get_ports {scan_en scan_mode}]
  unset_case_analysis $pins
  set_input_delay -add_delay -clock hclk -max 3.125 $pins
  set_input_delay -add_delay -clock hclk -min 0.000 $pins
  set_false_path -from [get_clocks core_clk] -through $pins -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through $pins -to [get_clocks core_clk]
}

# Writes a checkpoint with its netlist and layout summary. The database takes
# its own name only once the netlist and the summary are written, so that a
# failing summary never costs the stage's result.
proc save_stage {name} {
  write_db $::flow_out/$name.partial.odb
  write_verilog $::flow_out/$name.v
  set ::layout_stage $name
  uplevel #0 [list source $::flow_dir/write_layout.tcl]
  file rename -force $::flow_out/$name.partial.odb $::flow_out/$name.odb
}

# repair_timing can string dozens of rebuffer cells along one path and then
# fail on it. Chains of three or more, each driving only the next, are taken
# out before the next repair. remove_buffers strips every buffer of the design,
# the clock tree too, when its list is empty, so it is called only with names.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  array set next {}
  array set fed {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set next($inst) $load
      set fed($load) 1
    }
  }
  set names {}
  foreach start [array names next] {
    if {[info exists fed($start)]} continue
    set chain [list $start]
    set inst $start
    while {[info exists next($inst)]} {
      set inst $next($inst)
      lappend chain $inst
    }
    if {[llength $chain] >= 3} {
      lappend names {*}[lmap inst $chain {$inst getName}]
    }
  }
  # The chains are found through an array keyed by object handles, whose
  # order follows the memory addresses of the run. remove_buffers frees the
  # database ids in the order it is given, and later repair takes them again,
  # so the names are sorted to leave the same ids in every run.
  set names [lsort $names]
  puts "Rebuffer chains: [llength $names] cells removed"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
