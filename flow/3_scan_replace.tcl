# ------------------------------------------------------------------------------
# 3_scan_replace.tcl  Scan flip-flops and test enables
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan
read_sdc $func_sdc

# The swap must come before the power grid: scan_replace crashes on a database
# that already holds one.
scan_replace

set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Test enables
# ------------------------------------------------------------------------------
# Every scan flip-flop shifts on scan_en. Gates that synthesis inserted have
# their test enable tied low, and they pass the clock on scan_en too.
set flops 0
set gates 0
set ties  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_en
    incr flops
  } elseif {$master eq $clock_gate_cell} {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net ne $scan_en} {
      set driver [[lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
      if {[[$driver getMaster] getName] ne [lindex $tie_low 0]} {
        error "[$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
      }
      $enable disconnect
      $enable connect $scan_en
      lappend ties $driver
      incr gates
    }
  }
}

# Ties that drove only a test enable are now idle.
# They are taken in name order: a handle's text follows the memory address of
# the run, and the order of removal decides which database ids are taken again.
set tie_names [dict create]
foreach tie $ties {
  dict set tie_names [$tie getName] $tie
}
foreach name [lsort [dict keys $tie_names]] {
  set tie [dict get $tie_names $name]
  set net [[$tie findITerm [lindex $tie_low 1]] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind. Each load gets its own. This
# comes after the floorplan, whose outline counts the synthesised cells alone.
repair_tie_fanout -separation 2.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2.0 [lindex $tie_low 0]/[lindex $tie_low 1]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set plain [lmap cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  expr {[string match sg13g2_sdf* $master] || $master eq $sram_cell ? [continue] : $cell}
}]
if {[llength $plain]} {
  error "flip-flops without a scan twin: [lrange [lmap cell $plain {get_full_name $cell}] 0 9]"
}
puts "Scan: $flops flip-flops on scan_en, $gates synthesis gates moved from a tie to scan_en"

save_stage 3_scan_replace
