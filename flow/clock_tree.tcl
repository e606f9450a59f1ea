# ------------------------------------------------------------------------------
# clock_tree.tcl  Clock root, branch gates and bank gate clones
# ------------------------------------------------------------------------------
# Sourced by the clock tree stage, and by later stages for the constraints.

# ------------------------------------------------------------------------------
# Constraints once the tree is built
# ------------------------------------------------------------------------------
# scan_en stays free so that shift paths keep their hold repair. scan_mode
# stays at 0: its only paths run from the reset pins through the synchronizer
# bypass, and in shift mode scan_en holds the resets released, so those paths
# exist in neither sign-off mode. Left free, they led setup after the first
# tree (R05).
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set pin [get_ports scan_en]
  unset_case_analysis $pin
  set_input_delay -add_delay -clock hclk -max 3.125 $pin
  set_input_delay -add_delay -clock hclk -min 0.000 $pin
  set_false_path -from [get_clocks core_clk] -through $pin -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through $pin -to [get_clocks core_clk]

  # With the clocks propagated, scan_en reaches the clock gates beside the
  # root, whose clock comes early, through a tree of thousands of loads. That
  # setup check exists in neither mode (functional holds the pin, shift runs
  # at 40 ns), so only its hold check stays.
  set_false_path -setup -from $pin
}

# ------------------------------------------------------------------------------
# Clock buffers placed by the flow
# ------------------------------------------------------------------------------
proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A copy of a clock gate with the same clock, enable and test enable, which
# takes over the given sinks ({term ...} lists). Returns the copy, unplaced.
proc clone_clock_gate {gate name sinks} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block ${name}_gclk]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $clone_net
  }
  return $clone
}

proc branch_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_gate*/u_icg [plain_name $inst]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# ------------------------------------------------------------------------------
# Root cluster and west feed
# ------------------------------------------------------------------------------
# Only the root cluster and the west feed run in every cycle. The root buffer
# sits below the core_clk pin and drives the feed gates, the group buffers of
# the gates that hang on the root, and the west feed. Each feed gate stands
# in the cluster with the branch gates that it clocks, and every branch gate
# drives a buffer of its own, so that the weak gate sees one short load and
# the branch tree starts from a strong driver. A netlist without some of the
# named gates gets a cluster of those that it has.
set feed_gate_names  {g_finger_feed*.u_feed/u_icg u_feed_*/u_icg}
set west_gate_names  {u_gate_pass_one/u_icg u_gate_pass_changed/u_icg u_gate_sample_strobe/u_icg u_gate_sample/u_icg}
set bus_gate_name    u_gate_bus/u_icg
set cluster_radius   150.0
set feed_repeater_um 400.0
set feed_repeater_cell sg13g2_buf_4
set west_edge_um     150.0
set west_stub_um     400.0

proc gates_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc sink_terms {gate} {
  set net [[$gate findITerm GCLK] getNet]
  return [lmap term [$net getITerms] {expr {[$term getInst] eq $gate ? [continue] : $term}}]
}

proc sink_centre {terms} {
  set xs [lmap term $terms {lindex [[$term getInst] getLocation] 0}]
  set ys [lmap term $terms {lindex [[$term getInst] getLocation] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Places a branch gate on the given clock net and gives it a buffer beside
# it, which takes over its sinks. Returns the buffer's net.
proc drive_branch {gate clock_net x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set sinks [sink_terms $gate]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $clock_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set name [string map {/ _ . _ [ _ ] _} [plain_name $gate]]_buffer
  lassign [add_clock_buffer $name sg13g2_buf_16 [[$gate findITerm GCLK] getNet] [expr {$x + 6 * $dbu}] $y] \
    buffer buffer_net
  foreach term $sinks {
    $term disconnect
    $term connect $buffer_net
  }
  return $buffer_net
}

# The spine is a line of points joined by straight pieces.
proc spine_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc spine_point {points position} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set piece [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$piece > 0 && $position <= $piece} {
      set share [expr {$position / double($piece)}]
      return [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                   [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
    }
    set position [expr {$position - $piece}]
  }
  return [lindex $points end]
}

# Returns {position x y} of the spine point nearest to (x, y).
proc spine_nearest {points x y} {
  set best {}
  set start 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set near_x [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
    set near_y [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$start + abs($near_x - $x1) + abs($near_y - $y1)}] $near_x $near_y]
    }
    set start [expr {$start + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [lrange $best 1 3]
}

proc spine_position {points x y} {
  return [lindex [spine_nearest $points $x $y] 0]
}

# Moves an upright line at x west of every macro that it would cross
# between y1 and y2, since no buffer can stand on an SRAM.
proc clear_of_macros {x y1 y2} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {[$box yMax] < min($y1, $y2) || [$box yMin] > max($y1, $y2)} continue
    set x [expr {[$box xMin] - 10 * $dbu}]
  }
  return $x
}

proc enable_driver {gate} {
  set net [[$gate findITerm GATE] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Returns the nets that the tree builder is to buffer.
proc build_clock_root {gates} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set port   [$block findBTerm core_clk]
  set box    [$port getBBox]
  set x0     [expr {([$box xMin] + [$box xMax]) / 2}]
  set row    [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  set y0     [expr {[[$block getCoreArea] yMax] - 3 * $row}]
  set radius [expr {$::cluster_radius * $dbu}]

  # Cluster slots, eight to a line below the root, lines two rows apart
  set slot_x [lmap index {0 1 2 3 4 5 6 7} {expr {$x0 + round(($index - 3.5) * 16 * $dbu)}}]
  set slot   0

  set port_net [$port getNet]
  set loads    [lmap term [$port_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  lassign [add_clock_buffer clock_root sg13g2_buf_16 $port_net $x0 $y0] root root_net

  # Loads of the port by kind
  # A load west of the cluster that is none of the named gates (the sample
  # gate and registers of a netlist without the west gates) joins the west
  # feed as it is.
  set feeds      [gates_named $::feed_gate_names]
  set west_named [gates_named $::west_gate_names]
  set feed_gates {}
  set west_gates {}
  set west_loads {}
  set local      {}
  set free       {}
  foreach term $loads {
    set inst [$term getInst]
    $term disconnect
    lassign [$inst getLocation] x y
    if {[lsearch -exact $feeds $inst] >= 0} {
      lappend feed_gates $inst
    } elseif {[lsearch -exact $west_named $inst] >= 0} {
      lappend west_gates $inst
    } elseif {$x < $x0 - $radius} {
      lappend west_loads $term
    } elseif {[lsearch -exact $gates $inst] >= 0 || [[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend local $inst
    } else {
      lappend free $term
    }
  }

  # Feed gates and their branch gates
  # A feed gate takes the place of a group buffer, so its branch gates are at
  # the depth of those that hang on the root.
  set nets {}
  set below 0
  foreach feed $feed_gates {
    lassign [list [lindex $slot_x [expr {$slot % 8}]] [expr {$y0 - (1 + $slot / 8) * 2 * $row}]] x y
    [$feed findITerm CLK] connect $root_net
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    incr slot
    set feed_net [[$feed findITerm GCLK] getNet]
    foreach term [sink_terms $feed] {
      set gate [$term getInst]
      if {[[$gate getMaster] getName] ne $::clock_gate_cell} {
        puts "Feed gate [plain_name $feed] clocks [plain_name $gate], which is no gate: its net is left to the tree builder"
        lappend nets $feed_net
        continue
      }
      set x [lindex $slot_x [expr {$slot % 8}]]
      set y [expr {$y0 - (1 + $slot / 8) * 2 * $row}]
      lappend nets [drive_branch $gate $feed_net $x $y]
      incr slot
      incr below
    }
  }

  # Free registers
  # The registers that see every edge hang on the first buffer of the west
  # feed, and those placed outside the cluster are moved into it.
  lassign [add_clock_buffer clock_west_feed sg13g2_buf_16 $root_net [expr {$x0 - 10 * $dbu}] $y0] \
    west_feed net
  set moved 0
  foreach term $free {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > 100 * $dbu} {
      $inst setLocation [lindex $slot_x [expr {$slot % 8}]] [expr {$y0 - (1 + $slot / 8) * 2 * $row}]
      $inst setPlacementStatus PLACED
      incr slot
      incr moved
    }
    $term connect $net
  }

  # Gates on the root, eight to a group buffer
  # The root's fanout limit leaves room for 8 - feeds - 1 group buffers. Gates
  # beyond them hang on the first buffer of the west feed, which stands at
  # the same depth as a group buffer.
  set fingers [lmap gate $local {expr {[string match *g_finger* [plain_name $gate]] ? $gate : [continue]}}]
  set units   [lmap gate $local {expr {[string match *g_finger* [plain_name $gate]] ? [continue] : $gate}}]
  set ordered [concat $fingers $units]
  set groups  [expr {min(([llength $ordered] + 7) / 8, 8 - [llength $feed_gates] - 1)}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set first   $slot
    set line_y  [expr {$y0 - (1 + $first / 8) * 2 * $row}]
    lassign [add_clock_buffer clock_group$group sg13g2_buf_16 $root_net \
      [lindex $slot_x [expr {$first % 8}]] [expr {$line_y + $row}]] group_buffer group_net
    foreach gate $members {
      set x [lindex $slot_x [expr {$slot % 8}]]
      set y [expr {$y0 - (1 + $slot / 8) * 2 * $row}]
      lappend nets [drive_branch $gate $group_net $x $y]
      incr slot
    }
  }
  set beside [lrange $ordered [expr {$groups * 8}] end]
  foreach gate $beside {
    set x [lindex $slot_x [expr {$slot % 8}]]
    set y [expr {$y0 - (1 + $slot / 8) * 2 * $row}]
    lappend nets [drive_branch $gate $net $x $y]
    incr slot
  }

  # West spine
  # The west gates take their enables from the west pins within the cycle,
  # which lie 1.5 mm from the root. A gate in the cluster left R10 2 ns short
  # at global route. The gates whose loads lie at the west edge stand at those
  # loads, and one spine runs from the root south to the first of them, west
  # to it and on along the edge. Four separate repeater chains to the gates
  # drew 0.247 mW in the idle estimate, three times R35's single pass-through
  # feed. A gate with loads near the spine stands at them and taps the spine
  # at its nearest point. A gate whose loads lie far from it (the change flag,
  # about 1.6 mm east at placement) stands at the spine's end with the cell
  # that drives its enable, so that the enable stays short, and its gated
  # branch runs out to the load.
  set edge_x [[$block getCoreArea] xMin]
  set spine_gates {}
  set other_gates {}
  foreach gate $west_gates {
    set place [sink_centre [sink_terms $gate]]
    if {[lindex $place 0] - $edge_x < $::west_edge_um * $dbu} {
      lappend spine_gates [list $gate {*}$place]
    } else {
      lappend other_gates [list $gate {*}$place]
    }
  }
  set spine_gates [lsort -integer -decreasing -index 2 $spine_gates]
  set spine_x [expr {$x0 - 10 * $dbu}]
  if {[llength $spine_gates]} {
    set spine_x [clear_of_macros $spine_x [lindex $spine_gates 0 2] $y0]
  }
  set points [list [list [expr {$x0 - 10 * $dbu}] $y0] [list $spine_x $y0]]
  foreach entry $spine_gates {
    lassign $entry gate x y
    lassign [lindex $points end] last_x last_y
    lappend points [list $last_x $y] [list $x $y]
  }
  set taps {}
  foreach entry $spine_gates {
    lassign $entry gate x y
    lappend taps [list $gate $x $y [spine_position $points $x $y]]
  }
  set spine_end [lindex $points end]
  foreach entry $other_gates {
    lassign $entry gate x y
    lassign [spine_nearest $points $x $y] position near_x near_y
    if {abs($x - $near_x) + abs($y - $near_y) <= $::west_stub_um * $dbu} {
      lappend taps [list $gate $x $y $position]
      continue
    }
    lassign $spine_end x y
    set y [expr {$y - 2 * $row}]
    set driver [enable_driver $gate]
    if {$driver ne ""} {
      $driver setLocation [expr {$x + 4 * $dbu}] [expr {$y - $row}]
      $driver setPlacementStatus PLACED
    }
    lappend taps [list $gate $x $y [spine_length $points]]
  }

  # Repeaters at equal steps along the spine, each gate on the piece that
  # passes it
  set length [spine_length $points]
  set pieces [expr {max(1, int(ceil($length / ($::feed_repeater_um * $dbu))))}]
  set piece_nets [list $net]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    lassign [spine_point $points [expr {$length * $piece / double($pieces)}]] x y
    lassign [add_clock_buffer clock_west_spine_$piece $::feed_repeater_cell [lindex $piece_nets end] $x $y] \
      repeater piece_net
    lappend piece_nets $piece_net
  }
  foreach tap $taps {
    lassign $tap gate x y position
    set piece [expr {min($pieces - 1, int($position * $pieces / double($length)))}]
    set sinks [sink_terms $gate]
    set placed [lmap term $sinks {list $term {*}[[$term getInst] getLocation]}]
    if {[llength $sinks] <= $::gate_sink_limit && [sink_load $placed] <= $::gate_load_limit
        && abs($x - [lindex [sink_centre $sinks] 0]) + abs($y - [lindex [sink_centre $sinks] 1]) < 50 * $dbu} {
      [$gate findITerm CLK] connect [lindex $piece_nets $piece]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      continue
    }
    lappend nets [drive_branch $gate [lindex $piece_nets $piece] $x $y]
  }
  foreach term $west_loads {
    $term connect [lindex $piece_nets end]
  }
  if {[llength $west_loads] > 4} {
    error "west spine ends in [llength $west_loads] loads besides the gates"
  }

  puts [format "Clock root: %d feed gates with %d branch gates, %d gates in %d groups and %d beside the free registers, %d free registers (%d moved), west feed of %d gates and %d other loads" \
    [llength $feed_gates] $below [llength $local] $groups [llength $beside] [llength $free] $moved \
    [llength $west_gates] [llength $west_loads]]
  set root_loads [llength [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
  if {$root_loads > 8} {
    error "clock root drives $root_loads loads, over the fanout limit of 8"
  }
  set feed_loads [llength [lmap term [[[$west_feed findITerm X] getNet] getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}}]]
  if {$feed_loads > 8} {
    error "west feed buffer drives $feed_loads loads, over the fanout limit of 8"
  }
  return $nets
}

# The bus gate stands below the hclk pin with its buffer, and the registers
# that see every hclk edge hang on the pin's net beside it.
proc build_bus_root {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set port  [$block findBTerm hclk]
  set net   [$port getNet]
  set gate  [gates_named [list $::bus_gate_name]]
  if {![llength $gate] || [[[lindex $gate 0] findITerm CLK] getNet] ne $net} {
    return [list $net]
  }
  set box [$port getBBox]
  set row [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  set x   [expr {([$box xMin] + [$box xMax]) / 2 + 40 * $dbu}]
  set y   [expr {[[$block getCoreArea] yMax] - 14 * $row}]
  return [list $net [drive_branch [lindex $gate 0] $net $x $y]]
}

# ------------------------------------------------------------------------------
# Bank gate clones
# ------------------------------------------------------------------------------
# A bank gate drives its flip-flops directly, with no buffer below it. Each
# group of sinks is split in half along its longer side until it has at most
# eight sinks and an estimated load (3 fF a pin, 0.15 fF per um of span) of at
# most 22 fF. At 30 fF, 130 clock pins of R09 had slews of up to 197 ps at the
# typical corner against the limit of 150 ps. Each group after the first gets a
# clone of the gate, and every gate moves to the middle of its group.
set gate_sink_limit 8
set gate_load_limit 22.0

proc sink_load {sinks} {
  set dbu [[ord::get_db_block] getDefUnits]
  set xs  [lmap sink $sinks {lindex $sink 1}]
  set ys  [lmap sink $sinks {lindex $sink 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [expr {[llength $sinks] * 3.0 + $span * 0.15}]
}

proc split_sinks {sinks} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  if {[llength $sinks] <= $::gate_sink_limit && [sink_load $sinks] <= $::gate_load_limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {([llength $sinks] + $::gate_sink_limit - 1) / $::gate_sink_limit}]
  set first  [expr {($groups / 2) * $::gate_sink_limit}]
  if {$first == 0 || $first >= [llength $sinks]} {
    set first [expr {[llength $sinks] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]]] \
                 [split_sinks [lrange $sorted $first end]]]
}

proc clone_bank_gates {branch} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_gate_cell]
  set gates  [lmap inst [$block getInsts] {
    expr {[$inst getMaster] eq $master && [lsearch -exact $branch $inst] < 0 ? $inst : [continue]}}]
  set clones 0
  foreach gate $gates {
    set net   [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term getInst] eq $gate} continue
      lappend sinks [list $term {*}[[$term getInst] getLocation]]
    }
    set number 0
    foreach group [split_sinks $sinks] {
      if {$number == 0} {
        set target $gate
      } else {
        set name   [string map {/ _ . _ [ _ ] _} [plain_name $gate]]_clone$number
        set target [clone_clock_gate $gate $name $group]
        incr clones
      }
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      $target setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $target setPlacementStatus PLACED
      incr number
    }
  }
  puts "Bank gates: [llength $gates] gates, $clones clones"
}

# ------------------------------------------------------------------------------
# Branch gates over two far groups
# ------------------------------------------------------------------------------
# The combiner's and the estimator's registers lie in two groups each, one
# south of the SRAMs and one in the north half, up to 1.1 mm apart (R13 at
# 7_dpl). The tree builder then put one H-tree over both, and a leaf buffer in
# the south drove a leaf cluster 700 um away in the north: 2.833 ns of
# insertion at the slow corner (u_combiner/sb_lost, R13 at 8_cts, against the
# limit of 2.7 ns) and a slew of 166 ps at u_combiner/overflow (R12 sign-off,
# typical corner, against 150 ps). A branch gate's sinks are split in two
# (two means, Manhattan distance) while the two groups' centres lie more than
# the given distance apart, and each part is split again in the same way; each
# group after the first gets a clone of the gate, with the same clock, enable
# and test enable, so that each group gets a tree of its own from beside the
# root. The finger gates are left whole: their registers lie in two groups
# too, but none came late, and a finger feed gate clocks exactly eight. The
# west gates and the bus gate stand at their loads and are not split.
# Returns the branch gates with their clones.
# Two means over sinks {term x y}, Manhattan distance, started from the two
# ends of the longer side. Returns {group0 group1 distance} with the distance
# between the two centres in database units.
proc two_means {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted  [lsort -integer -index $axis $sinks]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  set groups  [list $sinks {}]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink term x y
      set near [lmap centre $centres {
        expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      set side [expr {[lindex $near 0] <= [lindex $near 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return [list $sinks {} 0]
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}] \
           [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]}]
  }
  lassign $centres c0 c1
  return [list {*}$groups [expr {abs([lindex $c0 0] - [lindex $c1 0]) + abs([lindex $c0 1] - [lindex $c1 1])}]]
}

# Splits sinks in two while the two groups' centres lie more than the given
# distance apart, and again within each part.
proc far_groups {sinks distance} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  lassign [two_means $sinks] first second apart
  if {![llength $second] || $apart <= $distance} {
    return [list $sinks]
  }
  return [concat [far_groups $first $distance] [far_groups $second $distance]]
}

proc group_centre {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set split_parts [dict create]

# The SRAM rows take no buffer, and a tree whose sinks lie on both sides of a
# row was global routed around it: a leaf of the weighting branch south of the
# lower row drove registers in the channel and the north band over 0.42 pF
# (0.84 ns), and the hold repair then put up to 6 ns of delay cells on the
# paths from those registers. The sinks of a branch are therefore split by
# region first (west of the SRAM block, east of it, north band, channel, south
# band), and then by distance within each region. A small part joins the
# nearest larger part of a region that it reaches without crossing a row (the
# west and east regions touch all three bands), or else the nearest larger
# part, because a lone register with a gate of its own once needed more group
# buffers than the root's fanout allows (R17). Parts of regions that meet are
# joined again when they lie within the distance.
proc sink_region {x y box} {
  if {![llength $box]} {
    return all
  }
  lassign $box left bottom right top
  if {$x <= $left} {
    return west
  }
  if {$x >= $right} {
    return east
  }
  if {$y >= $top} {
    return north
  }
  if {$y <= $bottom} {
    return south
  }
  return channel
}

proc regions_meet {first second} {
  if {$first eq $second} {
    return 1
  }
  return [expr {$first in {west east all} || $second in {west east all}}]
}

proc part_distance {first second} {
  lassign [group_centre [lindex $first 1]] x0 y0
  lassign [group_centre [lindex $second 1]] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc joined_region {first second} {
  return [expr {$first in {west east all} ? $second : $first}]
}

proc region_groups {sinks distance box} {
  set by_region [dict create]
  foreach sink $sinks {
    dict lappend by_region [sink_region [lindex $sink 1] [lindex $sink 2] $box] $sink
  }
  set parts {}
  dict for {region members} $by_region {
    foreach group [far_groups $members $distance] {
      lappend parts [list $region $group]
    }
  }

  # Parts of regions that meet, with centres within the distance, are one
  set joined 1
  while {$joined} {
    set joined 0
    for {set first 0} {$first < [llength $parts] && !$joined} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $parts]} {incr second} {
        set one [lindex $parts $first]
        set two [lindex $parts $second]
        if {[lindex $one 0] eq [lindex $two 0] || ![regions_meet [lindex $one 0] [lindex $two 0]]} continue
        if {[part_distance $one $two] > $distance} continue
        lset parts $first [list [joined_region [lindex $one 0] [lindex $two 0]] [concat [lindex $one 1] [lindex $two 1]]]
        set parts [lreplace $parts $second $second]
        set joined 1
        break
      }
    }
  }

  # Small parts join the nearest large part that they meet, or else the
  # nearest large part
  set large {}
  set small {}
  foreach part $parts {
    if {[llength [lindex $part 1]] >= 8} {
      lappend large $part
    } else {
      lappend small $part
    }
  }
  if {![llength $large]} {
    return [list [concat {*}[lmap part $parts {lindex $part 1}]]]
  }
  foreach part $small {
    set best -1
    set best_rank {}
    for {set index 0} {$index < [llength $large]} {incr index} {
      set other [lindex $large $index]
      set rank [list [expr {![regions_meet [lindex $part 0] [lindex $other 0]]}] [part_distance $part $other]]
      if {$best < 0 || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $index
        set best_rank $rank
      }
    }
    set target [lindex $large $best]
    lset large $best [list [lindex $target 0] [concat [lindex $target 1] [lindex $part 1]]]
  }
  return [lmap part $large {lindex $part 1}]
}

# Where a sink is: the clock pin of a macro, which lies on its edge, or else
# the cell's place
proc sink_point {term} {
  if {[[[$term getInst] getMaster] isBlock]} {
    return [lrange [$term getAvgXY] 1 2]
  }
  return [[$term getInst] getLocation]
}

proc split_branch_gates {gates distance_um} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set result {}
  set kept   [concat $::west_gate_names [list $::bus_gate_name]]
  set box    [macro_block_box]
  foreach gate $gates {
    lappend result $gate
    set name [plain_name $gate]
    if {[string match *g_finger* $name] || [lsearch -exact $kept $name] >= 0} continue
    set net   [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term getInst] eq $gate} continue
      lappend sinks [list $term {*}[sink_point $term]]
    }
    set groups [region_groups $sinks [expr {$distance_um * $dbu}] $box]
    if {[llength $groups] < 2} continue
    set parts {}
    dict set ::split_parts $name [list $gate]
    set number 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      lappend parts [format "%d at (%.0f, %.0f)" [llength $group] \
        [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
      if {$number > 0} {
        set name  [string map {/ _ . _ [ _ ] _} [plain_name $gate]]_part$number
        set clone [clone_clock_gate $gate $name $group]
        lassign [$gate getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend result $clone
        dict lappend ::split_parts [plain_name $gate] $clone
      }
      incr number
    }
    puts "Branch gate [plain_name $gate] split into [llength $groups] parts (sinks at um): [join $parts {, }]"
  }
  return $result
}

# ------------------------------------------------------------------------------
# Repeaters on the long wires from the flow's own buffers
# ------------------------------------------------------------------------------
# The tree builder puts the first buffer of each branch at the middle of the
# branch's sinks and joins it to the driver by one unbuffered wire, up to
# 1.4 mm long. A buffer every 400 um along that wire takes about 0.3 ns off
# the far branches.
#
# The buffers between the clock port and the first gates are treated alike,
# load by load. The west spine has repeaters of its own and is left out.
proc free_clock_buffers {port} {
  set found {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  return $found
}

# The SRAM block takes no buffer, and a straight wire across it was global
# routed around the rows: the first build of the root cluster reached the
# combiner's output registers in the south-east corner at 3.3 ns, over a
# 0.5 pF wire from a repeater in the channel. A wire whose straight line
# crosses the block therefore runs along the west or the east gap of the
# block, whichever is shorter, and its repeaters stand along that path.
proc macro_block_box {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
               [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
               [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
               [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

proc crosses_box {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  for {set step 0} {$step <= 64} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Corner points of the path from (x0, y0) to (x1, y1), ends included
proc repeater_path {x0 y0 x1 y1 box gap} {
  if {![llength $box] || ![crosses_box $x0 $y0 $x1 $y1 $box]} {
    return [list [list $x0 $y0] [list $x1 $y1]]
  }
  lassign $box left bottom right top
  set west [expr {$left - $gap}]
  set east [expr {$right + $gap}]
  set via_west [expr {abs($x0 - $west) + abs($y0 - $y1) + abs($x1 - $west)}]
  set via_east [expr {abs($x0 - $east) + abs($y0 - $y1) + abs($x1 - $east)}]
  set x_gap [expr {$via_west <= $via_east ? $west : $east}]
  return [list [list $x0 $y0] [list $x_gap $y0] [list $x_gap $y1] [list $x1 $y1]]
}

# The point at the given distance along a path of corner points
proc point_along {path distance} {
  set left $distance
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] xa ya
    lassign [lindex $path $index] xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$left <= $length || $index == [llength $path] - 1} {
      set share [expr {$length > 0 ? min(1.0, $left / double($length)) : 0.0}]
      return [list [expr {round($xa + $share * ($xb - $xa))}] [expr {round($ya + $share * ($yb - $ya))}]]
    }
    set left [expr {$left - $length}]
  }
}

proc add_clock_repeaters {step_um} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set step   [expr {$step_um * $dbu}]
  set box    [macro_block_box]
  set gap    [expr {15 * $dbu}]
  set count  0
  set detours 0
  set drivers [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[string match *_buffer $name] ? $inst : [continue]}}]
  foreach inst [free_clock_buffers core_clk] {
    if {[string match clock_west* [$inst getName]]} continue
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  foreach driver $drivers {
    set source [[$driver findITerm X] getNet]
    set loads  [lmap term [$source getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    lassign [$driver getLocation] x0 y0
    set index 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x1 y1
      set path   [repeater_path $x0 $y0 $x1 $y1 $box $gap]
      set length 0
      for {set corner 1} {$corner < [llength $path]} {incr corner} {
        lassign [lindex $path [expr {$corner - 1}]] xa ya
        lassign [lindex $path $corner] xb yb
        set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
      }
      set pieces [expr {int($length / $step)}]
      if {$pieces < 1} continue
      if {[llength $path] > 2} {
        incr detours
      }
      $load disconnect
      set net $source
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set suffix [expr {[llength $loads] > 1 ? "_${index}_$piece" : $piece}]
        lassign [point_along $path [expr {$length * double($piece) / ($pieces + 1)}]] x y
        lassign [add_clock_buffer [$driver getName]_repeater$suffix sg13g2_buf_16 $net $x $y] repeater net
        incr count
      }
      $load connect $net
      incr index
    }
  }
  puts "Clock repeaters: $count, $detours wires around the SRAM block"
}

# ------------------------------------------------------------------------------
# Trees over sinks in two bands
# ------------------------------------------------------------------------------
# A small group of sinks joins a larger part across a row when its own band
# has none, so one tree can hold sinks in two of the north band, the channel
# and the south band. The tree builder drives them from one H-tree, and 13 of
# its nets crossed a row, the leaves of the combiner, the weighting unit and
# the estimator among them, whose registers came up to 0.55 ns later at global
# route than at the tree stage. Such a tree is built as one tree for each
# band, each below a buffer of its own at the middle of the band's sinks and
# hung on the branch buffer, so that the only wires across a row are the
# branch buffer's, which add_clock_repeaters takes along a gap. Sinks west or
# east of the SRAM block go with the nearest band. The finger trees are left
# whole, as their gates are, because most of their sinks lie west of the block
# and their trees join the bands there. Returns the nets that the tree builder
# is to buffer.
proc split_tree_bands {nets} {
  set box    [macro_block_box]
  set result {}
  set count  0
  foreach net $nets {
    set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [list $term {*}[sink_point $term]] : [continue]}}]
    set bands [dict create]
    set sides {}
    foreach sink $sinks {
      set region [sink_region [lindex $sink 1] [lindex $sink 2] $box]
      if {$region in {north channel south}} {
        dict lappend bands $region $sink
      } else {
        lappend sides $sink
      }
    }
    if {[dict size $bands] < 2 || [string match *g_finger* [$net getName]]} {
      lappend result $net
      continue
    }
    set centres [dict map {band members} $bands {group_centre $members}]
    foreach sink $sides {
      lassign $sink term x y
      set nearest [lindex [lsort -real -index 1 [lmap {band centre} $centres {
        list $band [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]}]] 0 0]
      dict lappend bands $nearest $sink
    }
    set parts {}
    dict for {band members} $bands {
      lassign [group_centre $members] x y
      lassign [add_clock_buffer [$net getName]_$band sg13g2_buf_16 $net [expr {round($x)}] [expr {round($y)}]] \
        buffer band_net
      foreach sink $members {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $band_net
      }
      lappend result $band_net
      lappend parts "[llength $members] in the $band"
    }
    incr count
    puts "Tree of [$net getName] split by band: [join $parts {, }]"
  }
  puts "Trees split by band: $count"
  return $result
}

# ------------------------------------------------------------------------------
# Tree buffers in the region of their loads
# ------------------------------------------------------------------------------
# The tree builder's obstruction handling joins the six SRAMs and the keep-out
# strips along their pin edges into one box, the channel included, and moves
# every tree buffer out of it. The trees of the bank gates, the combiner and
# the weighting unit in the channel were therefore built from buffers just
# below the south row (y = 302 um) or above the north row (y = 847 um). The
# placement estimate takes such a net straight across the row, but the global
# route went round the row's end: 0.10 pF became 0.43 pF on bank 4's tree
# (0.6 ns, 1.6 ns of slew), and the clock of bank 4's SRAM and its gates came
# 0.65 to 0.9 ns later than at the tree stage (C8). The tree is built without
# that handling, and every tree buffer whose loads all lie in one region (west
# or east of the SRAM block, north band, channel or south band) but which
# stands on an SRAM or in a band that they cannot reach without crossing a row
# is moved to the middle of its loads. The passes run from the leaves up, since
# a moved buffer is a load of the level above.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc inside_macro {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc pull_tree_buffers {} {
  set block [ord::get_db_block]
  set box   [macro_block_box]
  set boxes [macro_boxes]
  set moved 0
  if {![llength $box]} {
    return $moved
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set loads [lmap term [[[$inst findITerm X] getNet] getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}}]
      if {![llength $loads]} continue
      set points  [lmap term $loads {sink_point $term}]
      set regions [lsort -unique [lmap point $points {sink_region {*}$point $box}]]
      if {[llength $regions] != 1} continue
      lassign [$inst getLocation] x y
      set own [sink_region $x $y $box]
      if {![inside_macro $x $y $boxes] && [regions_meet $own [lindex $regions 0]]} continue
      $inst setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
                        [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      incr count
    }
    incr moved $count
    if {!$count} break
  }
  puts "Tree buffers moved to the region of their loads: $moved"
  return $moved
}

# Clock nets whose driver and some load lie in regions that meet only across
# an SRAM row, or that stand on an SRAM, after legalization
proc report_row_crossings {file} {
  set block [ord::get_db_block]
  set box   [macro_block_box]
  set boxes [macro_boxes]
  set found {}
  if {[llength $box]} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} continue
      lassign [[$driver getInst] getLocation] x y
      set own [expr {[inside_macro $x $y $boxes] ? "macro" : [sink_region $x $y $box]}]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set region [sink_region {*}[sink_point $term] $box]
        if {$own eq "macro" || ![regions_meet $own $region]} {
          lappend found [format "%s (%s to %s)" [$net getName] $own $region]
          break
        }
      }
    }
  }
  set report [open $file a]
  puts $report "\nClock nets across an SRAM row: [llength $found]"
  foreach line [lrange $found 0 9] {
    puts $report "  $line"
  }
  close $report
}

# ------------------------------------------------------------------------------
# Tree buffers on long wires
# ------------------------------------------------------------------------------
# The tree builder leaves some drive 4 and 8 buffers on nets of up to 0.2 pF,
# and the slow edge then costs the next stage half a nanosecond (the latest
# estimator branch of R08). A tree buffer whose net spans more than the given
# length is given drive 16.
proc upsize_long_clock_buffers {span_um} {
  set block  [ord::get_db_block]
  set limit  [expr {$span_um * [$block getDefUnits]}]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set count  0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} continue
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      $inst swapMaster $strong
      incr count
    }
  }
  puts "Clock buffers given drive 16: $count"
}

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------
# Over a compact group of sinks the tree builder places no buffer on the inner
# levels of its H-tree, so that its first buffer drives the 16 or 32 buffers of
# the last level (R14 trial on R13's placement), against the kit's fanout limit
# of eight. Such a buffer's loads are split into groups of up to eight by place,
# each behind a drive 8 buffer of its own at the group's middle.
proc split_clock_fanout {limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count  0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net   [[$inst findITerm X] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] <= $limit} continue
    set sinks [lmap term $loads {list $term {*}[[$term getInst] getLocation]}]
    set saved [list $::gate_sink_limit $::gate_load_limit]
    set ::gate_sink_limit $limit
    set ::gate_load_limit 1e9
    set parts [split_sinks $sinks]
    lassign $saved ::gate_sink_limit ::gate_load_limit
    set number 0
    foreach part $parts {
      set xs [lmap sink $part {lindex $sink 1}]
      set ys [lmap sink $part {lindex $sink 2}]
      set x  [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [add_clock_buffer [$inst getName]_split$number sg13g2_buf_8 $net $x $y] buffer buffer_net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $buffer_net
      }
      incr number
      incr count
    }
  }
  puts "Clock buffers added under fanout limit: $count"
}

# ------------------------------------------------------------------------------
# Parts of a split branch gate
# ------------------------------------------------------------------------------
# Each part of a split gate gets a tree of its own, and the parts came out up
# to 0.8 ns apart (the estimator at 1.85 and 2.66 ns at the slow corner, the
# combiner at 0.64 and 1.53 ns at the fast corner), which led both setup and
# hold at global route. Delay cells go between every earlier part's gate and
# its buffer until its latest register is within the tolerance of the latest
# register of the whole gate, so the latest register never moves. The cells
# are tried from the longest down, and one that overshoots is taken back.
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc clock_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc latest_arrival {gate} {
  set latest -1e9
  foreach inst [clock_sinks [[$gate findITerm GCLK] getNet]] {
    set pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock == 1"]
    foreach one $pin {
      set arrival [get_property $one arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

proc insert_clock_delay {gate master number} {
  set block  [ord::get_db_block]
  set source [[$gate findITerm GCLK] getNet]
  set loads  [lmap term [$source getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  lassign [$gate getLocation] x y
  set name [string map {/ _ . _ [ _ ] _} [plain_name $gate]]_delay$number
  lassign [add_clock_buffer $name $master $source $x [expr {$y + 2 * [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]}]] \
    cell net
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return $cell
}

proc remove_clock_delay {cell} {
  set input [[$cell findITerm A] getNet]
  set net   [[$cell findITerm X] getNet]
  foreach term [$net getITerms] {
    if {[$term getInst] eq $cell} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# The delay cells stand beside their gates, so their short nets are timed
# without estimates, which would take half a minute for every trial.
proc balance_split_gates {tolerance} {
  set inserted 0
  dict for {name parts} $::split_parts {
    set arrivals [lmap part $parts {latest_arrival $part}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set before [lmap arrival $arrivals {format %.3f $arrival}]
    set after {}
    foreach part $parts arrival $arrivals {
      set number 0
      foreach master $::balance_cells {
        while {$latest - $arrival > $tolerance} {
          set cell [insert_clock_delay $part $master $number]
          set next [latest_arrival $part]
          if {$next > $latest + $tolerance / 2} {
            remove_clock_delay $cell
            break
          }
          set arrival $next
          incr number
          incr inserted
        }
      }
      lappend after [format %.3f $arrival]
    }
    puts "Split gate $name: latest registers of the parts at [join $before {, }] ns, after [join $after {, }] ns"
  }
  puts "Delay cells below split gates: $inserted"
}

# The delay cells below a part are judged without wire estimates, and once
# the nets are estimated a delayed part can stand later than the latest part
# without delay cells, which sets the insertion delay. After the estimate,
# a part that stands more than the first tolerance after that part loses the
# largest delay cell whose removal keeps it within the second tolerance below
# it; where no removal fits, the one delay cell is made smaller, to a cell of
# the balance list, that brings the part nearest that part's arrival, while
# it comes nearer. The nets are estimated again after each change and each
# trial, because a swapped cell's nets otherwise lose their wire estimates.
proc part_delay_cells {part} {
  set cells {}
  set net [[$part findITerm GCLK] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match *_delay* [$inst getName]]
          && [lsearch -exact $::balance_cells [[$inst getMaster] getName]] >= 0} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
  return $cells
}

proc cell_delay {cell} {
  set name [plain_name $cell]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise]
                - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc trim_split_gates {above below} {
  set removed 0
  set swapped 0
  dict for {name parts} $::split_parts {
    set arrivals [lmap part $parts {latest_arrival $part}]
    set target -1e9
    foreach part $parts arrival $arrivals {
      if {![llength [part_delay_cells $part]]} {
        set target [expr {max($target, $arrival)}]
      }
    }
    if {$target < -1e8} continue
    set before [lmap arrival $arrivals {format %.3f $arrival}]
    set after {}
    foreach part $parts arrival $arrivals {
      while {$arrival - $target > $above} {
        set cells [part_delay_cells $part]
        set largest ""
        set delay -1e9
        foreach cell $cells {
          set one [cell_delay $cell]
          if {$one > $delay && $arrival - $one >= $target - $below} {
            set largest $cell
            set delay $one
          }
        }
        if {$largest ne ""} {
          remove_clock_delay $largest
          estimate_parasitics -placement
          incr removed
          set arrival [latest_arrival $part]
          continue
        }
        set best ""
        set best_gap [expr {abs($arrival - $target)}]
        foreach cell $cells {
          set master [[$cell getMaster] getName]
          set index  [lsearch -exact $::balance_cells $master]
          foreach smaller [lrange $::balance_cells [expr {$index + 1}] end] {
            $cell swapMaster [[ord::get_db] findMaster $smaller]
            estimate_parasitics -placement
            set next [latest_arrival $part]
            $cell swapMaster [[ord::get_db] findMaster $master]
            if {abs($next - $target) < $best_gap} {
              set best [list $cell $smaller]
              set best_gap [expr {abs($next - $target)}]
            }
            if {$next < $target - $below} break
          }
        }
        if {$best eq ""} {
          estimate_parasitics -placement
          break
        }
        lassign $best cell smaller
        $cell swapMaster [[ord::get_db] findMaster $smaller]
        estimate_parasitics -placement
        set arrival [latest_arrival $part]
        incr swapped
      }
      lappend after [format %.3f $arrival]
    }
    puts "Split gate $name: after the estimate [join $before {, }] ns, trimmed [join $after {, }] ns"
  }
  puts "Delay cells below split gates: $removed removed, $swapped made smaller"
}

# ------------------------------------------------------------------------------
# Clock cells held while a repair's cells are legalized
# ------------------------------------------------------------------------------
# The cells of the root cluster stand packed, and the legalization after the
# tree stage's repair moved a delay cell below a split gate of the estimator
# 108 um south of its gate, whose part then came 0.22 ns later and set the
# insertion delay. The clock gates and every cell that drives a clock net or
# a clock pin keep their places while the cells of a repair are legalized.
proc clock_cell {inst} {
  if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
    return 1
  }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc legalize_around_clock {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![clock_cell $inst]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized with [llength $held] clock cells held"
}

# ------------------------------------------------------------------------------
# Buffer sizes above the clock gates
# ------------------------------------------------------------------------------
# Every buffer between a clock port and the first clock gates or registers
# toggles at any load, and the drive 16 buffers of R14b drew 0.78 mW of its
# 1.66 mW in idle (P2 record, section 2). Each one is given the smallest drive that carries its load
# within the limit per unit of drive, and is never made larger. The buffers
# are sized from the sinks up, so that each driver sees its loads as sized.
#
# The load is the timer's pin capacitance and the net's half perimeter at the
# clock wire capacitance of set_estimates. The timer's own figure lacks the
# wire on many clock nets in this session (3 fF on a 357 um wire of the R14
# database, against 51 fF once the database is read again).
#
# On core_clk a buffer with a clock gate below it (the root, the group
# buffers and the west feed) sets the clock of every register behind that
# gate and takes the tight limit. Smaller group buffers pushed the latest
# register over 2.7 ns (P2 record, section 3), and the pass-through feed at
# drive 4 put the 136 stage-one registers 0.2 ns later, which moved the mean
# arrival of the port registers by 0.1 ns (C2). All of hclk takes the loose
# limit, since the latest hclk register is at 1.1 ns.
set clock_drive_tight 8.0
set clock_drive_loose 16.0
set clock_drives {2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8 16 sg13g2_buf_16}
set clock_wire_cap 0.145

proc clock_net_load {net driver} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                 / double([[ord::get_db_block] getDefUnits])}]
  set pins [[get_nets -of_objects [get_pins [plain_name $driver]/X]] pin_capacitance [sta::cmd_scene] max]
  return [expr {$pins * 1e15 + $span * $::clock_wire_cap}]
}

proc size_clock_buffers {port gate_limit} {
  set order  [free_clock_buffers $port]
  set gated  [dict create]
  set swaps  [dict create]
  set before 0
  set after  0
  foreach inst [lreverse $order] {
    set below 0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set sink [$term getInst]
      if {[[$sink getMaster] getName] eq $::clock_gate_cell || [dict exists $gated $sink]} {
        set below 1
      }
    }
    if {$below} {
      dict set gated $inst 1
    }
    set limit [expr {$below ? $gate_limit : $::clock_drive_loose}]

    set load [clock_net_load [[$inst findITerm X] getNet] $inst]
    regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive
    set before [expr {$before + $drive}]
    foreach {size master} $::clock_drives {
      if {$size >= $drive || $load <= $limit * $size} break
    }
    if {$size < $drive} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      dict lappend swaps "$drive to $size" [format "%s %.0f fF" [plain_name $inst] $load]
      set drive $size
    }
    set after [expr {$after + $drive}]
  }
  puts "Clock buffers above the gates of $port: [llength $order], total drive $before to $after"
  dict for {change names} $swaps {
    puts "  $change: [join $names {, }]"
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Sign-off holds the registers on each clock's port paths within 0.5 ns of
# their mean clock arrival (clock gates are not counted). The scan ports count as
# well, since the functional mode times them, so the first register of each
# chain is one of the set (R35 left those eight out, 311 registers against
# sign-off's 319).
proc port_register_pins {{clock core_clk}} {
  set skip    {core_clk hclk core_rst_n hresetn scan_en scan_mode}
  set inputs  [lmap port [all_inputs] {expr {[get_full_name $port] in $skip ? [continue] : $port}}]
  set found [dict create]
  foreach {side ports point clock_of} [list -from $inputs endpoint endpoint_clock \
                                         -to [all_outputs] startpoint startpoint_clock] {
    set paths [find_timing_paths $side $ports -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_property $path $point]
      if {[string first / [get_full_name $pin]] < 0} continue
      if {[get_full_name [get_property $path $clock_of]] ne $clock} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $::clock_gate_cell} continue
      set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
      if {[llength $clock_pin] == 1} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

proc report_port_registers {file {clock core_clk}} {
  set pins     [port_register_pins $clock]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set order    [lsort -real -indices $arrivals]
  set first    [lindex $order 0]
  set last     [lindex $order end]
  set over     [llength [lmap arrival $arrivals {expr {abs($arrival - $mean) > 0.5 ? 1 : [continue]}}]]
  set report   [open $file a]
  puts $report [format "\nPort registers of %s: %d, mean arrival %.3f ns at slow, %d more than 0.5 ns from it" \
    $clock [llength $pins] $mean $over]
  foreach index [list $first $last] {
    puts $report [format "  %8.3f ns  %+.3f  %s" [lindex $arrivals $index] [expr {[lindex $arrivals $index] - $mean}] \
      [get_full_name [lindex $pins $index]]]
  }
  close $report
}

# ------------------------------------------------------------------------------
# Gate enable report
# ------------------------------------------------------------------------------
# The branch gates stand beside the root and see their clock about 0.9 ns
# before the registers, so their enables lose that time. Setup checks that end
# at a clock gate's enable are reported as a class of their own.
proc report_gate_enables {file} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::clock_gate_cell"] -filter "name == GATE"]
  set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set report [open $file a]
  puts $report [format "\nGate enables: %d enable pins, worst %.3f ns, %d failing setup at slow" \
    [llength $pins] [get_property [lindex $paths 0] slack] $failing]
  foreach path [lrange $paths 0 9] {
    puts $report [format "  %8.3f ns  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # Feed, west and bus gates by name
  set named [gates_named [concat $::feed_gate_names $::west_gate_names [list $::bus_gate_name u_gate_bank_adder/u_icg]]]
  foreach gate $named {
    set pin  [get_pins [plain_name $gate]/GATE]
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$path eq ""} {
      puts $report [format "  %8s     %s (no path)" - [plain_name $gate]]
      continue
    }
    puts $report [format "  %8.3f ns  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [plain_name $gate]]
  }
  close $report
}
