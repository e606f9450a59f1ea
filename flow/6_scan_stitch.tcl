# ------------------------------------------------------------------------------
# 6_scan_stitch.tcl  Eight scan chains stitched by placement
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
package require json
package require json::write
open_stage 5_gpl
read_sdc $func_sdc

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set chains $scan_chains

# ------------------------------------------------------------------------------
# Units of a chain
# ------------------------------------------------------------------------------
# A unit is one flip-flop, or the stages of one synchronizer in their order,
# held as {clock synchronizer x y instances}. The stages stay together so that
# a first stage feeds only the next stage, and no chain ends on one.
set synchronizers {}
dict for {scope module} [json::json2dict [read [open $flow_out/1_synth.scopes.json]]] {
  if {$module in {sync_2ff reset_sync}} {
    lappend synchronizers $scope
  }
}

set domain {}
foreach clock {core_clk hclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[dict exists $domain $name]} {
      error "$name is clocked by both clocks"
    }
    dict set domain $name $clock
  }
}

# The database escapes brackets and slashes in names. Reports use the plain form.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc q_net {inst} {
  return [[$inst findITerm Q] getNet]
}

set grouped {}
set units {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  if {![dict exists $domain $name]} {
    error "$name has no clock"
  }
  foreach scope $synchronizers {
    if {[string first $scope/ $name] == 0} {
      dict lappend grouped $scope $inst
      set name ""
      break
    }
  }
  if {$name ne ""} {
    lappend units [list [dict get $domain $name] 0 {*}[center $inst] [list $inst]]
  }
}

# Stages in order: each stage's D comes from the one before it.
dict for {scope stages} $grouped {
  set ordered {}
  set rest $stages
  while {[llength $rest]} {
    set next ""
    foreach inst $rest {
      set data [[$inst findITerm D] getNet]
      set fed_by_rest 0
      foreach other $rest {
        if {$other ne $inst && [q_net $other] eq $data} { set fed_by_rest 1 }
      }
      if {!$fed_by_rest} { set next $inst; break }
    }
    if {$next eq ""} { error "stages of $scope form a loop" }
    lappend ordered $next
    set rest [lsearch -all -inline -not -exact $rest $next]
  }
  set clocks [lsort -unique [lmap inst $ordered {dict get $domain [plain_name $inst]}]]
  if {[llength $clocks] != 1} {
    error "stages of $scope are clocked by $clocks"
  }
  lappend units [list $clocks 1 {*}[center [lindex $ordered 0]] $ordered]
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------
# The core is cut into eight strips from west to east with equal flip-flop
# counts. Each chain runs down the west half of its strip and back up the east
# half, so that both ends lie near the scan pins on the north edge.
proc size {unit} { return [llength [lindex $unit 4]] }

set total 0
foreach unit $units { incr total [size $unit] }
set units [lsort -integer -index 2 $units]

set strips {}
set strip {}
set count 0
foreach unit $units {
  lappend strip $unit
  incr count [size $unit]
  if {$count >= $total * ([llength $strips] + 1) / $chains && [llength $strips] < $chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# Bands of four rows
set band [expr {round(4 * 3.78 * $dbu)}]
proc serpentine {units band} {
  if {![llength $units]} { return {} }
  set xs [lsort -integer [lmap unit $units {lindex $unit 2}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 2] < $middle} { lappend west $unit } else { lappend east $unit }
  }
  set order {}
  foreach half [list $west $east] down {1 0} {
    set rows {}
    foreach unit $half { dict lappend rows [expr {[lindex $unit 3] / $band}] $unit }
    set keys [lsort -integer [dict keys $rows]]
    if {$down} { set keys [lreverse $keys] }
    set forward [expr {$down ? 0 : 1}]
    foreach key $keys {
      set row [lsort -integer -index 2 [dict get $rows $key]]
      if {!$forward} { set row [lreverse $row] }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Registers clocked straight from a clock pin
set free_running {}
foreach name {core_clk hclk} {
  foreach term [[[$block findBTerm $name] getNet] getITerms] {
    dict set free_running [$term getInst] 1
  }
}

proc chain_end {units index} {
  lassign [lindex $units $index] clock synchronizer x y instances
  return [expr {$clock eq "core_clk" && !$synchronizer && ![dict exists $::free_running [lindex $instances 0]]}]
}

# Registers of hclk join their chain as one run, placed where the run is
# nearest in space. A chain then changes clock at most twice, and starts and
# ends on core_clk registers.
set order {}
foreach strip $strips {
  set core [serpentine [lsearch -all -inline -index 0 $strip core_clk] $band]
  set bus  [serpentine [lsearch -all -inline -index 0 $strip hclk] $band]
  if {[llength $bus]} {
    if {[llength $core] < 2} {
      error "a strip holds too few core_clk registers to surround the hclk ones"
    }
    lassign [lrange [lindex $bus 0] 2 3] x y
    set best 1
    set best_distance inf
    for {set i 1} {$i < [llength $core]} {incr i} {
      lassign [lrange [lindex $core $i] 2 3] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} { set best $i; set best_distance $distance }
    }
    set core [linsert $core $best {*}$bus]
  }

  # Both ends of a chain are plain core_clk registers behind a clock gate.
  # scan_in and scan_out make their end registers port registers in the
  # functional mode, and a free-running one there is clocked about 1.1 ns
  # before the mean arrival of the others (R14: u_cfg_regs/core_alive).
  set last [llength $core]
  while {[incr last -1] > 0} {
    if {[chain_end $core $last]} break
  }
  if {$last <= 0} {
    error "a strip holds no gated core_clk register to end its chain"
  }
  set core [concat [lreplace $core $last $last] [list [lindex $core $last]]]
  for {set first 0} {$first < [llength $core] - 1} {incr first} {
    if {[chain_end $core $first]} break
  }
  if {$first == [llength $core] - 1} {
    error "a strip holds no gated core_clk register to start its chain"
  }
  set core [concat [list [lindex $core $first]] [lreplace $core $first $first]]
  lappend order $core
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set lockup_master   [[ord::get_db] findMaster $lockup_cell]
set tie_master      [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockups 0
set record {}

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc driven_q {block inst} {
  set net [q_net $inst]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [plain_name $inst]_scan]
    [$inst findITerm Q] connect $net
  }
  return $net
}

set index 0
foreach chain $order {
  set previous [port_net $block scan_in\[$index\]]
  set previous_clock ""
  set previous_inst ""
  set names {}
  foreach unit $chain {
    set clock [lindex $unit 0]
    foreach inst [lindex $unit 4] {
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        # Lockup latch, open while the launching clock is low, so that the
        # shifted bit is held for half a period against the other tree.
        set name scan_lockup_${index}_$lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie   [odb::dbInst_create $block $tie_master ${name}_tiehi]
        set tie_net [odb::dbNet_create $block ${name}_tie]
        [$tie findITerm [lindex $tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        lassign [center $previous_inst] x y
        $latch setLocation $x $y
        $tie setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setPlacementStatus PLACED
        lappend names [json::write object lockup [json::write string $name]]
        incr lockups
      }
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [driven_q $block $inst]
      set previous_clock $clock
      set previous_inst $inst
      lappend names [json::write object flop [json::write string [plain_name $inst]] \
        clock [json::write string $clock] synchronizer [lindex $unit 1]]
    }
  }

  # The RTL ties scan_out low until now.
  set term [$block findBTerm scan_out\[$index\]]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $previous
  lappend record [json::write array {*}$names]
  incr index
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set lengths {}
foreach chain $order {
  set length 0
  foreach unit $chain { incr length [size $unit] }
  lappend lengths $length
}
puts "Scan: $total flip-flops in chains of [join $lengths {, }], $lockups lockup latches"

set file [open $flow_out/6_scan_stitch.chains.json w]
puts $file [json::write object chains [json::write array {*}$record]]
close $file

save_stage 6_scan_stitch
