# ------------------------------------------------------------------------------
# 5_gpl.tcl  Global placement and shared ties
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 4_pdn
read_sdc $func_sdc
free_scan_pins

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

# ------------------------------------------------------------------------------
# Pass-through stages at their pins
# ------------------------------------------------------------------------------
# Stage one stands beside the west pins and stage two beside the east pins,
# each flip-flop level with its own pin, four columns deep. They are held
# during global placement and legalized with the rest.
set core       [$block getCoreArea]
set core_left  [$core xMin]
set core_right [$core xMax]
set held {}
foreach {pattern side} {pt_in_data* west pt_out_data* east} {
  set stage {}
  foreach term [$block getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match u_pass_through/stage_* [plain_name $inst]]} {
        set box [$term getBBox]
        lappend stage [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
      }
    }
  }
  set column 0
  foreach pair [lsort -integer -index 0 $stage] {
    lassign $pair y inst
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
      set x [expr {$core_left + $column * ($width + [um 1.0])}]
    } else {
      set x [expr {$core_right - ($column + 1) * ($width + [um 1.0])}]
    }
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    set column [expr {($column + 1) % 4}]
  }
}
puts "Pass-through: [llength $held] stage flip-flops held at their pins"

# ------------------------------------------------------------------------------
# TPC unit's control registers in one box
# ------------------------------------------------------------------------------
# The TPC unit's control (rounds, members, slots, frames, the running flags
# and the drop state) draws on the fingers in the west, the configuration
# registers in the north-east, the weighting unit and the clock gates at the
# root. Left free, the placer split it three ways around the SRAM rows, with
# paths of 1 mm inside the unit. Its registers are held on a grid of two-row
# pitch in one box north of the north SRAM row's west end, near the clock
# root, during global placement, so that the logic between them gathers
# there, and are legalized with the rest. The vote's sums, set and map
# registers and drop state, and the two output registers, stay free.
proc sram_block_edges {} {
  set block [ord::get_db_block]
  set left 1e18
  set top -1e18
  set south_top -1e18
  set north_bottom 1e18
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set top  [expr {max($top, [$box yMax])}]
    if {[$inst getOrient] eq "MX"} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  return [list $left $south_top $north_bottom $top]
}

set tpc_free {set_sum early_sum early_set drop_set_hot drop_value round_map held_reliable
              tpc_valid tpc_down}
proc hold_tpc_control {box free} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set regs {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^u_tpc_unit/([A-Za-z0-9_]+)} $name -> base]} continue
    if {![[$inst getMaster] isSequential] || $base in $free} continue
    lappend regs [list $name $inst]
  }
  if {![llength $regs]} {
    error "no TPC control registers found"
  }
  set regs [lsort -dictionary -index 0 $regs]
  set row_height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  set pitch_y [expr {2 * $row_height}]
  set rows [expr {int(($y2 - $y1) / $pitch_y)}]
  set per_row [expr {int(ceil([llength $regs] / double($rows)))}]
  set pitch_x [expr {($x2 - $x1) / $per_row}]
  set held {}
  set index 0
  foreach pair $regs {
    set inst [lindex $pair 1]
    set x [expr {$x1 + ($index % $per_row) * $pitch_x}]
    set y [expr {$y1 + ($index / $per_row) * $pitch_y}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
  puts [format "TPC control: %d registers held in %.1f to %.1f by %.1f to %.1f um, %d rows of %d" \
    [llength $held] [expr {$x1 / double($::dbu)}] [expr {$x2 / double($::dbu)}] [expr {$y1 / double($::dbu)}] \
    [expr {$y2 / double($::dbu)}] $rows $per_row]
  return $held
}
lassign [sram_block_edges] block_left south_top north_bottom block_top
set tpc_box [list [expr {$block_left + [um 55]}] [expr {$block_top + [um 15]}] \
                  [expr {$block_left + [um 315]}] [expr {$block_top + [um 135]}]]
lappend held {*}[hold_tpc_control $tpc_box $tpc_free]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Outside the SRAM block the cells fill about 42% of the rows. Placement may
# pack them to 60% locally, which leaves room for the repair buffers.
global_placement -density 0.60 -timing_driven -routability_driven

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Shared ties
# ------------------------------------------------------------------------------
# Scan replacement gave every tied pin its own tie cell. Neighbouring pins now
# share one, up to the kit's fanout limit of eight, within rows of four cell
# heights and 40 um, and the tie moves to the middle of its loads. A tied SRAM
# pin keeps its own tie beside the pin, because a shared one drove a wire
# along the pin edge and broke the SRAM's slew limit (R40: 49 pins of bank 4).
proc share_ties {master_name port_name} {
  set block [ord::get_db_block]
  set band  [um 15.12]
  set reach [um 40.0]
  set clear [um 11.34]
  set ties {}
  set own 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] {expr {[$term getInst] eq $inst ? [continue] : $term}}]
    if {![llength $loads]} continue
    set first [lindex $loads 0]
    if {[[[$first getInst] getMaster] isBlock]} {
      if {[llength $loads] != 1} {
        error "[$inst getName] ties [llength $loads] pins with an SRAM pin"
      }
      lassign [$first getAvgXY] found x y
      if {!$found} {
        error "no position for [[$first getInst] getName]/[[$first getMTerm] getName]"
      }
      set box [[$first getInst] getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $clear - [[$inst getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $clear}]
      }
      $inst setLocation $x $y
      incr own
      continue
    }
    lassign [[$first getInst] getLocation] x y
    lappend ties [list [expr {$y / $band}] $x $inst $net $loads]
  }
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]

  set before [llength $ties]
  set after 0
  set keeper ""
  set kept {}
  foreach tie $ties {
    lassign $tie row x inst net loads
    if {$keeper ne "" && $row == $keeper_row && $x - $keeper_x <= $reach
        && $fanout + [llength $loads] <= 8} {
      foreach term $loads {
        $term disconnect
        $term connect $keeper_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr fanout [llength $loads]
      continue
    }
    set keeper $inst
    lappend kept $inst
    set keeper_row $row
    set keeper_x $x
    set keeper_net $net
    set fanout [llength $loads]
    incr after
  }

  # Each shared tie to the middle of its loads
  foreach inst $kept {
    set net [[$inst findITerm $port_name] getNet]
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
  }
  puts "Ties: $before $master_name cells shared as $after, $own beside SRAM pins"
}
share_ties [lindex $tie_high 0] [lindex $tie_high 1]
share_ties [lindex $tie_low 0] [lindex $tie_low 1]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage 5_gpl
