# ------------------------------------------------------------------------------
# model_flat.tcl  Flat port timing of the routed block at one corner
# ------------------------------------------------------------------------------
# Writes the figures that write_timing_model puts in the Liberty model, taken
# from the flat routed database under the same conditions, one line each:
#   check   PORT INPUT_EDGE setup|hold CLOCK CLOCK_EDGE NS
#   output  PORT OUTPUT_EDGE CLOCK CLOCK_EDGE LOAD_PF MAX_NS MIN_NS
#   tree    CLOCK CLOCK_EDGE min|max NS
source [file dirname [file normalize [info script]]]/../flow/kit.tcl

set corner $::env(MODEL_CORNER)
set table  $::env(MODEL_FLAT)

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(MODEL_DB)
read_spef -corner $corner $::env(MODEL_SPEF)

# ------------------------------------------------------------------------------
# Constraints of the model
# ------------------------------------------------------------------------------
# The SDC is read as 12_views_model.tcl reads it, without driving cells and
# loads. The
# port delays are only recorded with their clocks, because write_timing_model
# sets them aside and OpenSTA cannot unset a delay with a reference pin.
array set port_clock {}
proc record_port_delay {args} {
  set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
  foreach port [get_ports [lindex $args end]] {
    set ::port_clock([get_full_name $port]) $clock
  }
}
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  rename $command saved_$command
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_delay {args} { record_port_delay {*}$args }
proc set_output_delay {args} { record_port_delay {*}$args }
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  rename $command {}
  rename saved_$command $command
}

# write_timing_model also drops the derates, and its margins carry no
# uncertainty.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set output [open $table w]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]

# ------------------------------------------------------------------------------
# Clock tree paths
# ------------------------------------------------------------------------------
# Paths are named by the clock edge at the source, and their times count from
# that edge.
proc vertex_paths {pin edge side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
      set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
      lappend found [list $clock $clock_edge $time]
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
array set tree {}
foreach pin [sta::all_registers -clock_pins] {
  foreach edge {rise fall} {
    foreach side {min max} {
      foreach found [vertex_paths $pin $edge $side] {
        lassign $found clock clock_edge time
        lappend tree($clock,$clock_edge,$side) $time
      }
    }
  }
}
foreach key [lsort [array names tree]] {
  lassign [split $key ,] clock clock_edge side
  set time [tcl::mathfunc::$side {*}$tree($key)]
  puts $output [format "tree %s %s %s %.5f" $clock $clock_edge $side [expr {$time * 1e9}]]
}

# ------------------------------------------------------------------------------
# Clock to output at no load
# ------------------------------------------------------------------------------
proc write_outputs {output load} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach edge {rise fall} {
      array unset arrival
      foreach side {min max} {
        foreach found [vertex_paths $pin $edge $side] {
          lassign $found clock clock_edge time
          set key "$clock $clock_edge"
          set arrival($key,$side) [expr {[info exists arrival($key,$side)] \
            ? [tcl::mathfunc::$side $arrival($key,$side) $time] : $time}]
        }
      }
      foreach key [lsort [array names arrival *,max]] {
        set name [lindex [split $key ,] 0]
        set late $arrival($key)
        set early [expr {[info exists arrival($name,min)] ? $arrival($name,min) : $late}]
        puts $output [format "output %s %s %s %s %.5f %.5f" $port $edge $name $load \
          [expr {$late * 1e9}] [expr {$early * 1e9}]]
      }
    }
  }
}

write_outputs $output 0.000

# ------------------------------------------------------------------------------
# Setup and hold at the inputs
# ------------------------------------------------------------------------------
# Each input is timed alone from its own clock at zero delay, so the data
# arrival counts from the launching edge at time 0. A margin is the
# data delay less the clock latency at the register plus its check, as
# write_timing_model counts it, and the worst over all registers is kept.
foreach port [lsort [array names port_clock]] {
  if {$port in $clock_ports || [get_property [get_ports $port] direction] ne "input"} continue
  set_input_delay 0 -clock $port_clock($port) [get_ports $port]
}
foreach port [lsort [array names port_clock]] {
  if {$port in $clock_ports || [get_property [get_ports $port] direction] ne "input"} continue
  foreach edge {rise fall} {
    array unset margin
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay]} {
        puts $output [format "through %s %s %s" $port $edge [get_full_name [$end pin]]]
        continue
      }
      set delay [$end data_arrival_time]
      # Path delay ends without a capturing clock give no arc, as in the model.
      set clock_edge [$end target_clk_edge]
      if {$clock_edge eq "NULL"} continue
      set clock [get_name [$clock_edge clock]]
      set transition [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
      if {[$end min_max] eq "max"} {
        set role setup
        set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
      } else {
        set role hold
        set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
      }
      set key "$role $clock $transition"
      set margin($key) [expr {[info exists margin($key)] ? max($margin($key), $value) : $value}]
    }
    foreach key [lsort [array names margin]] {
      puts $output [format "check %s %s %s %.5f" $port $edge $key [expr {$margin($key) * 1e9}]]
    }
  }
}
# ------------------------------------------------------------------------------
# Clock to output at the SDC's load
# ------------------------------------------------------------------------------
# OpenSTA can time a port load that is changed after the SPEF wrongly until the
# SPEF is read again.
set_load 0.010 [all_outputs]
read_spef -corner $corner $::env(MODEL_SPEF)
write_outputs $output 0.010

close $output
puts "MODEL flat timing of $corner written to $table"
