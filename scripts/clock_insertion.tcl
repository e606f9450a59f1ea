# ------------------------------------------------------------------------------
# clock_insertion.tcl  Clock insertion delay and skew at one corner
# ------------------------------------------------------------------------------
# Run with INSERTION_DB and FUNC_SDC set, and INSERTION_SPEF for a routed
# database. INSERTION_CORNER is slow (the default), typ or fast, and the SPEF
# must be of that corner. Exit status 0 when both clocks are within the limit,
# 1 when one is late, and 2 when the check cannot run.

set limit  2.7
set clocks {core_clk hclk}
set listed 10

proc give_up {message} {
  puts "INSERTION CANNOT RUN: $message"
  exit 2
}

foreach name {INSERTION_DB FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set database $::env(INSERTION_DB)
set sdc      $::env(FUNC_SDC)
set spef     [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : ""}]
foreach path [list $database $sdc {*}$spef] {
  if {![file isfile $path]} {
    give_up "$path does not exist"
  }
}

# ------------------------------------------------------------------------------
# Corner and database
# ------------------------------------------------------------------------------
# The kit file is read first, because it walks its corners with a variable of
# the same name.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[catch {source $flow_dir/kit.tcl} message]} {
  give_up "cannot read $flow_dir/kit.tcl: $message"
}

set conditions [dict create slow "1.08 V, 125 C" typ "1.20 V, 25 C" fast "1.32 V, -40 C"]
set corner slow
if {[info exists ::env(INSERTION_CORNER)] && $::env(INSERTION_CORNER) ne ""} {
  set corner $::env(INSERTION_CORNER)
}
if {![dict exists $conditions $corner]} {
  give_up "no corner $corner, only [join [dict keys $conditions] {, }]"
}
foreach lib [dict get $corner_libs $corner] {
  if {[catch {read_liberty $lib} message]} {
    give_up "cannot read $lib: $message"
  }
}

# A database cut short makes read_db fail and then crashes the exit, so it is
# first read into a scratch database, which is freed only when it reads whole.
set scratch [odb::dbDatabase_create]
if {[catch {odb::read_db $scratch $database} message]} {
  give_up "cannot read $database: $message"
}
odb::dbDatabase_destroy $scratch
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  give_up "$database holds no design"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The wire estimate is taken from the set_estimates procedure of setup.tcl
# and the plain settings that it reads, because the rest of that file loads
# the fast corner as well.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    give_up "cannot read $spef: $message"
  }
  set parasitics "read from $spef"
} else {
  set setup [open $flow_dir/setup.tcl]
  set command ""
  while {[gets $setup line] >= 0} {
    append command $line "\n"
    if {![info complete $command]} continue
    set trimmed [string trimleft $command]
    if {[string match "proc set_estimates *" $trimmed]} {
      eval $command
    } elseif {[regexp {^set [A-Za-z_]+ [^\[\]$;]+$} [string trim $trimmed]]} {
      namespace eval :: $command
    }
    set command ""
  }
  close $setup
  if {[info procs set_estimates] eq ""} {
    give_up "no set_estimates procedure in $flow_dir/setup.tcl"
  }
  if {[catch {set_estimates} message]} {
    give_up "cannot set the wire estimate: $message"
  }
  if {[catch {estimate_parasitics -placement} message]} {
    give_up "cannot estimate parasitics: $message"
  }
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    give_up "$sdc defines no clock $clock"
  }
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------
# Walks from the clock port through buffers, inverters and clock gates. Each
# register or SRAM clock pin reached is a sink, listed with the number of
# buffers and inverters on its path and whether the clock arrives inverted.
# A pin of any other cell ends its branch and is counted apart.
proc clock_network {source} {
  set root [[$source term] net]
  set sinks {}
  set nets {}
  set buffers 0
  set gates 0
  set others 0
  set queue [list [list $root 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net stages inverted
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach load [sta::net_load_pins $net] {
      if {[$load is_top_level_port]} continue
      if {[get_property $load is_register_clock]} {
        lappend sinks [list $load $stages $inverted]
        continue
      }
      set cell [[$load instance] liberty_cell]
      if {$cell eq "NULL"} {
        incr others
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr buffers
        set next [list [expr {$stages + 1}] [expr {$inverted ^ [$cell is_inverter]}]]
      } elseif {[get_property $load is_clock]} {
        incr gates
        set next [list $stages $inverted]
      } else {
        incr others
        continue
      }
      foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
        set output_net [$output net]
        if {$output_net ne "NULL"} {
          lappend queue [list $output_net {*}$next]
        }
      }
    }
  }
  return [dict create sinks $sinks nets $nets buffers $buffers gates $gates others $others]
}

set networks {}
foreach clock $clocks {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    give_up "clock $clock does not start at one port"
  }
  if {[catch {clock_network [lindex $sources 0]} network]} {
    give_up "cannot trace clock $clock: $network"
  }
  if {![llength [dict get $network sinks]]} {
    give_up "clock $clock reaches no register or SRAM clock pin"
  }
  if {[dict get $network buffers] == 0} {
    give_up "no clock tree: $clock reaches [llength [dict get $network sinks]] clock pins without a buffer"
  }
  dict set networks $clock $network
}

# Every net of a tree must carry parasitics from the SPEF, so that a SPEF of
# another run is not passed over.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set missing {}
  dict for {clock network} $networks {
    foreach net [dict keys [dict get $network nets]] {
      foreach driver [sta::net_driver_pins $net] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
          lappend missing [get_full_name $net]
        }
      }
    }
  }
  if {[llength $missing]} {
    give_up "$spef has no parasitics for [llength $missing] clock nets, the first is [lindex $missing 0]"
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Gives {arrival pin} for each sink and the most buffers on one path. The late
# (max) or early (min) arrival of the rising clock edge is taken, which behind
# an odd number of inverters arrives falling.
proc arrivals {network {side max}} {
  set found {}
  set levels 0
  foreach sink [dict get $network sinks] {
    lassign $sink pin stages inverted
    set arrival [get_property $pin [expr {$inverted ? "arrival_${side}_fall" : "arrival_${side}_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend found [list $arrival [get_full_name $pin]]
    set levels [expr {max($levels, $stages)}]
  }
  return [list $found $levels]
}

puts "Clock arrivals at register and SRAM clock pins, $corner corner ([dict get $conditions $corner]),"
puts "late rise, with the late derates of $sdc included."
puts "Parasitics $parasitics."
puts ""
puts [format "%-10s %6s %8s %6s %7s %8s %8s %8s %8s %8s" \
  clock pins buffers gates levels "min ns" "mean ns" "max ns" "skew ns" "limit ns"]

set verdict PASS
set results {}
dict for {clock network} $networks {
  if {[catch {arrivals $network} measured]} {
    give_up "cannot time clock $clock: $measured"
  }
  lassign $measured found levels
  set times    [lmap entry $found {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest   [tcl::mathfunc::max {*}$times]
  set mean     [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts [format "%-10s %6d %8d %6d %7d %8.3f %8.3f %8.3f %8.3f %8.3f" \
    $clock [llength $times] [dict get $network buffers] [dict get $network gates] $levels \
    $earliest $mean $latest [expr {$latest - $earliest}] $limit]
  if {$latest > $limit} {
    set verdict FAIL
  }
  dict set results $clock [dict create arrivals $found latest $latest others [dict get $network others]]
}

# Early arrivals, which set hold at the top
puts ""
puts "Early rise, with the early derates of $sdc included."
puts [format "%-10s %6s %8s %8s %8s %8s" clock pins "min ns" "mean ns" "max ns" "skew ns"]
dict for {clock network} $networks {
  if {[catch {arrivals $network min} measured]} {
    give_up "cannot time clock $clock early: $measured"
  }
  set times    [lmap entry [lindex $measured 0] {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest   [tcl::mathfunc::max {*}$times]
  set mean     [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" \
    $clock [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
}

dict for {clock result} $results {
  if {[dict get $result others]} {
    puts "$clock also reaches [dict get $result others] pins of other cells, which are not counted"
  }
}

dict for {clock result} $results {
  puts ""
  puts "Latest clock pins of $clock"
  foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $result arrivals]] 0 [expr {$listed - 1}]] {
    puts [format "  %8.3f  %s" {*}$entry]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts ""
set summary [join [lmap {clock result} $results {
  format "%s %.3f ns" $clock [dict get $result latest]
}] ", "]
puts "INSERTION $verdict: latest arrival $summary, limit $limit ns"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
