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

# Registers with a path from an input or to an output, as a dictionary of
# instances. Clocks, resets and the scan controls are left out, but scan_in
# and scan_out count, because sign-off times them in the functional mode: a
# scan chain that ended on a trunk register put it 1.1 ns before the mean
# (R14, u_cfg_regs/core_alive on scan_out[5]).
proc port_registers {} {
  set skip    {core_clk hclk core_rst_n hresetn scan_en scan_mode}
  set inputs  [lmap port [all_inputs] {expr {[get_full_name $port] in $skip ? [continue] : $port}}]
  set outputs [all_outputs]
  set found   {}
  foreach {side ports point} [list -from $inputs endpoint -to $outputs startpoint] {
    set paths [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_property $path $point]
      if {[string first / [get_full_name $pin]] < 0} continue
      dict set found [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

proc gate_of_port_registers {inst port_registers} {
  if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
    return 0
  }
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[dict exists $port_registers [$term getInst]]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Root and branch gates
# ------------------------------------------------------------------------------
# The root buffer sits below the core_clk pin and drives the buffers beside
# it: the trunk, which takes the loads of the port other than the branch gates
# and the port registers, and one buffer for each group of up to eight branch
# gates, finger gates first. Each branch gate stands beside its buffer and
# drives a buffer of its own, so that the weak gate sees one short load and
# the branch trunk starts from a strong driver. Returns the nets that the tree
# builder is to buffer.
proc build_clock_root {gates} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set port  [$block findBTerm core_clk]
  set box   [$port getBBox]
  set x0    [expr {([$box xMin] + [$box xMax]) / 2}]
  set row   [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  set y0    [expr {[[$block getCoreArea] yMax] - 3 * $row}]

  set port_net [$port getNet]
  set loads    [lmap term [$port_net getITerms] {set term}]
  lassign [add_clock_buffer clock_root  sg13g2_buf_16 $port_net $x0 $y0] root root_net
  lassign [add_clock_buffer clock_trunk sg13g2_buf_16 $root_net [expr {$x0 + 20 * $dbu}] $y0] trunk trunk_net

  # Port registers
  # Registers on port paths that hang from the root skip the branch gate and
  # its trunk, and came 0.9 ns before the mean arrival (R11), against the
  # port skew limit of 0.5 ns. They get branches of their own from the root,
  # in which each gate level that they skip is stood in for by a drive 1
  # buffer and a level buffer. The level buffers are made at drive 16 and come
  # down to drive 2 with the other sizes above the gates, and the depth of
  # the branch trees is stood in for by the buffers that bring every sink of
  # a port branch to one depth once its tree is built.
  set port_registers [port_registers]
  set port_gates     {}
  set port_flops     {}
  foreach term $loads {
    set inst [$term getInst]
    if {[lsearch -exact $gates $inst] >= 0} continue
    $term disconnect
    if {[gate_of_port_registers $inst $port_registers]} {
      lappend port_gates $term
    } elseif {[dict exists $port_registers $inst] && [[$inst getMaster] getName] ne $::clock_gate_cell} {
      lappend port_flops $term
    } else {
      $term connect $trunk_net
    }
  }
  # Both port branches share one buffer at the root, whose fanout limit of
  # eight the group buffers of the split branch gates need.
  set nets {}
  if {[llength $port_gates] || [llength $port_flops]} {
    lassign [add_clock_buffer clock_port_group sg13g2_buf_16 $root_net [expr {$x0 - 70 * $dbu}] $y0] \
      port_group port_group_net
  }
  foreach {name terms stages offset} [list clock_port_gates $port_gates 2 60 clock_port_flops $port_flops 2 80] {
    if {![llength $terms]} continue
    set x [expr {$x0 - $offset * $dbu}]
    set net $port_group_net
    for {set level 1} {$level <= $stages} {incr level} {
      set y [expr {$y0 - $level * 2 * $row}]
      lassign [add_clock_buffer ${name}_stand_in$level sg13g2_buf_1 $net $x $y] stage net
      set suffix [expr {$level == $stages ? "_buffer" : "_level$level"}]
      lassign [add_clock_buffer ${name}$suffix sg13g2_buf_16 $net [expr {$x + 6 * $dbu}] $y] stage net
    }
    foreach term $terms {
      $term connect $net
    }
    lappend nets $net
  }
  puts "Port paths: [dict size $port_registers] cells, [llength $port_flops] registers and [llength $port_gates] gates moved from the root to port branches"

  # Gates at their loads
  # Stage one of the pass-through takes its gate enable from the west input
  # pins within the cycle, which is 1.5 mm from the root and left R10 2 ns
  # short at global route. Its gate stands at its loads instead, fed by a
  # buffer of its own beside the root and the repeaters of that wire.
  set remote [lmap gate $gates {expr {[string match u_gate_pass_one/* [plain_name $gate]] ? $gate : [continue]}}]
  foreach gate $remote {
    set gate_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap term [$gate_net getITerms] {expr {[$term getInst] eq $gate ? [continue] : $term}}]
    set sum_x 0
    set sum_y 0
    foreach term $sinks {
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / double([llength $sinks]))}]
    set y [expr {round($sum_y / double([llength $sinks]))}]
    set name [string map {/ _ . _ [ _ ] _} [plain_name $gate]]
    lassign [add_clock_buffer ${name}_feed_buffer sg13g2_buf_16 $root_net [expr {$x0 - 40 * $dbu}] $y0] feed feed_net
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $feed_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lassign [add_clock_buffer ${name}_buffer sg13g2_buf_16 $gate_net [expr {$x + 6 * $dbu}] $y] buffer buffer_net
    foreach term $sinks {
      $term disconnect
      $term connect $buffer_net
    }
    lappend nets $buffer_net
  }

  # Finger gates first, then the units, eight to a group buffer at most
  set local   [lmap gate $gates {expr {[lsearch -exact $remote $gate] >= 0 ? [continue] : $gate}}]
  set fingers [lmap gate $local {expr {[string match *g_finger* [plain_name $gate]] ? $gate : [continue]}}]
  set units   [lmap gate $local {expr {[string match *g_finger* [plain_name $gate]] ? [continue] : $gate}}]
  set ordered [concat $fingers $units]
  set groups  [expr {([llength $ordered] + 7) / 8}]
  lappend nets $trunk_net
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set x1 [expr {$x0 + round((($group - ($groups - 1) / 2.0) * 60 - 20) * $dbu)}]
    lassign [add_clock_buffer clock_group$group sg13g2_buf_16 $root_net $x1 $y0] group_buffer group_net
    set index 0
    foreach gate $members {
      set x [expr {$x1 + ($index % 4 - 2) * 14 * $dbu}]
      set y [expr {$y0 - (1 + $index / 4) * 2 * $row}]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $group_net
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set gate_net [[$gate findITerm GCLK] getNet]
      set sinks [lmap term [$gate_net getITerms] {expr {[$term getInst] eq $gate ? [continue] : $term}}]
      set buffer_name [string map {/ _ . _ [ _ ] _} [plain_name $gate]]_buffer
      lassign [add_clock_buffer $buffer_name sg13g2_buf_16 $gate_net [expr {$x + 6 * $dbu}] $y] buffer buffer_net
      foreach term $sinks {
        $term disconnect
        $term connect $buffer_net
      }
      lappend nets $buffer_net
      incr index
    }
  }
  puts "Clock root: [llength $fingers] finger and [llength $units] unit gates beside the root, $groups group buffers, [llength $remote] at their loads"
  set root_loads [llength [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
  if {$root_loads > 8} {
    error "clock root drives $root_loads buffers, over the fanout limit of 8"
  }
  return $nets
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
# too, but none came late, and five groups of eight gates are all that the
# root's fanout limit allows. Returns the branch gates with their clones.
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

# Parts of fewer than eight sinks join the nearest larger part. A single
# estimator register 400 um from its neighbours got a gate of its own in R17,
# and the 41 gates then needed a sixth group buffer, one more than the root's
# fanout limit of eight leaves room for.
proc merge_small_groups {groups minimum} {
  set large {}
  set small {}
  foreach group $groups {
    if {[llength $group] >= $minimum} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {![llength $large]} {
    return [list [concat {*}$groups]]
  }
  foreach group $small {
    lassign [group_centre $group] x y
    set best 0
    set best_distance 0
    for {set index 0} {$index < [llength $large]} {incr index} {
      lassign [group_centre [lindex $large $index]] centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$index == 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset large $best [concat [lindex $large $best] $group]
  }
  return $large
}

proc split_branch_gates {gates distance_um} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set result {}
  foreach gate $gates {
    lappend result $gate
    if {[string match u_gate_pass_one/* [plain_name $gate]] || [string match *g_finger* [plain_name $gate]]} continue
    set net   [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term getInst] eq $gate} continue
      lappend sinks [list $term {*}[[$term getInst] getLocation]]
    }
    set groups [merge_small_groups [far_groups $sinks [expr {$distance_um * $dbu}]] 8]
    if {[llength $groups] < 2} continue
    set parts {}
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
# load by load. The port registers lie far apart, and the tree builder gave
# the three registers of the port-flop branch two leaves, one of which drove
# u_pass_through/changed over 840 um with a slew of 247 ps at the typical
# corner (C2 at 8_cts).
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

proc add_clock_repeaters {step_um} {
  set block  [ord::get_db_block]
  set step   [expr {$step_um * [$block getDefUnits]}]
  set count  0
  set drivers [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {$name eq "clock_trunk" || [string match *_buffer $name] ? $inst : [continue]}}]
  foreach inst [free_clock_buffers core_clk] {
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
      set pieces [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $step)}]
      if {$pieces < 1} continue
      $load disconnect
      set net $source
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set share  [expr {double($piece) / ($pieces + 1)}]
        set suffix [expr {[llength $loads] > 1 ? "_${index}_$piece" : $piece}]
        lassign [add_clock_buffer [$driver getName]_repeater$suffix sg13g2_buf_16 $net \
          [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]] repeater net
        incr count
      }
      $load connect $net
      incr index
    }
  }
  puts "Clock repeaters: $count"
}

# ------------------------------------------------------------------------------
# Port branches at one depth
# ------------------------------------------------------------------------------
# A port branch clocks a few registers far apart, and its tree and repeaters
# left them at two to four buffers below the branch buffer: 0.53 ns apart at
# the slow corner, u_rx_front/smp_valid 0.22 ns before the mean and
# u_pass_through/changed 0.51 ns after it at global route (C2). Each sink
# with fewer buffers above it than the deepest gets buffers beside it until
# all are at one depth.
proc pad_port_branches {} {
  set block [ord::get_db_block]
  set count 0
  foreach start [$block getInsts] {
    if {![string match clock_port_*_buffer [$start getName]]} continue
    set sinks {}
    set queue [list [list [[$start findITerm X] getNet] 1]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } else {
          lappend sinks [list $term $depth]
        }
      }
    }
    set deepest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    foreach sink $sinks {
      lassign $sink term depth
      if {$depth == $deepest} continue
      lassign [[$term getInst] getLocation] x y
      set net [$term getNet]
      $term disconnect
      for {} {$depth < $deepest} {incr depth} {
        lassign [add_clock_buffer clock_port_pad_${count}_$depth sg13g2_buf_16 $net $x $y] pad net
      }
      $term connect $net
      incr count
    }
  }
  puts "Port branch sinks brought to one depth: $count"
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
# buffers, the pass-through feed and the port-gate branch) sets the clock of
# every register behind that gate and takes the tight limit. Smaller group
# buffers pushed the latest register over 2.7 ns (P2 record, section 3). The
# feed at drive 4 put the 136 stage-one registers 0.2 ns later, which moved
# the mean arrival of the port registers by 0.1 ns, and the port-gate branch
# at drive 4 put the sample registers 0.11 ns later, which every finger path
# from them lost (C2). The port-flop branch, the trunk and all of hclk take
# the loose limit, since the latest hclk register is at 1.1 ns. Drive 1
# stand-ins stay as they are.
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
  puts $report "\nGate enables: [llength $pins] enable pins, $failing failing setup at slow"
  foreach path [lrange $paths 0 9] {
    puts $report [format "  %8.3f ns  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $report
}
