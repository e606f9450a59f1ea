# ------------------------------------------------------------------------------
# power.tcl  Netlist views and typical-corner power of one workload
# ------------------------------------------------------------------------------
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set_thread_count $::env(POWER_THREADS)

define_corners typ
foreach lib [dict get $corner_libs typ] {
  read_liberty -corner typ $lib
}
read_db $::env(POWER_DB)

# ------------------------------------------------------------------------------
# Netlist listing
# ------------------------------------------------------------------------------
# One line for each port, each instance and each signal pin, so that the
# activity of the simulation can be matched to the database by name. Fill
# cells have no signal pin, so only their instance line names them.
if {$::env(POWER_MODE) eq "netlist"} {
  set block [ord::get_db_block]
  set listing [open $::env(POWER_NETLIST) w]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    puts $listing "port\t[$port getName]\t[$port getIoType]"
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    puts $listing "cell\t[$inst getName]\t$master"
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      puts $listing "pin\t[$inst getName]\t$master\t[$mterm getName]\t[$iterm getIoType]\t$net_name"
    }
  }
  close $listing
  puts "POWER listing written"
  exit
}

# ------------------------------------------------------------------------------
# Gate-level netlist
# ------------------------------------------------------------------------------
# The netlist that the bench simulates, without the cells that have no logic.
if {$::env(POWER_MODE) eq "verilog"} {
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold} $::env(POWER_VERILOG)
  puts "POWER netlist written"
  exit
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The SDC propagates its clocks once the tree is built.
set ::clock_tree_built [expr {$::env(POWER_PROPAGATED) eq "1"}]
read_sdc $::env(POWER_SDC)

set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation -report_unannotated > $::env(POWER_PARASITICS)
} else {
  # The layer fit lives in setup.tcl, which also defines the slow and fast
  # corners, so only its set_estimates procedure and the wire capacitance
  # scale that it reads are taken from it.
  set setup [open $flow_dir/setup.tcl]
  set setup_text [read $setup]
  close $setup
  if {![regexp {\nproc set_estimates \{\} \{\n.*?\n\}\n} $setup_text estimates]} {
    error "setup.tcl holds no set_estimates procedure"
  }
  if {![regexp {\nset signal_cap_scale ([0-9.]+)\n} $setup_text -> ::signal_cap_scale]} {
    error "setup.tcl sets no signal_cap_scale"
  }
  eval $estimates
  set_estimates
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
set unmatched 0
set annotated {}
proc annotate_pin {name density duty} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    puts "POWER unmatched pin $name"
    incr ::unmatched
    return
  }
  set_power_activity -pins $pins -density $density -duty $duty
  lappend ::annotated $pins
}

proc annotate_port {name density duty} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] != 1} {
    puts "POWER unmatched port $name"
    incr ::unmatched
    return
  }
  set_power_activity -input_ports $ports -density $density -duty $duty
}

source $::env(POWER_ACTIVITY)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report $::env(POWER_REPORT)
report_power -corner typ -digits 4 > $report

# Activity origin of every pin
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set summary [open $report a]
puts $summary "unmatched $unmatched"
dict for {origin count} $origins {
  puts $summary "origin $origin $count"
}

# The tool keeps a pin's own activity only where its propagation reaches the
# pin, which it never does for the outputs of a macro.
foreach pin $annotated {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    puts $summary "dropped [get_full_name $pin]"
  }
}
close $summary

# Power of each instance
set scene [sta::find_scene typ]
set instances [open $::env(POWER_INSTANCES) w]
foreach inst [get_cells *] {
  puts $instances "[get_full_name $inst] [sta::instance_power $inst $scene]"
}
close $instances
puts "POWER report written"
