# ------------------------------------------------------------------------------
# 4_pdn.tcl  Supply nets and power grid
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 3_scan_replace

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# The SRAM's array supply VDDARRAY! joins VDD, because the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Metal1 follows the cell rails. TopMetal1 straps run north to south and are
# the block's supply pins. Their 75.6 um pitch is twenty rows, and a strap pair
# serves the cell rows on either side with under 40 um of Metal1. The rows east
# of the SRAM block are only 40 um long, so the straps are set out from a pair
# in the middle of that strip.
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set core_left   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right  [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set sram_right  [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] / double($dbu) : [continue]}}]]
set strap_width 4.00
set strap_space 4.00
set strap_pitch 75.60
set pair_start  [expr {($sram_right + $core_right) / 2 - $strap_width - $strap_space / 2}]
set strap_start [expr {fmod($pair_start - $core_left, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -spacing $strap_space \
  -pitch $strap_pitch -offset $strap_start -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 straps that run across
# the whole macro. Metal5 straps cross them and reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary -voltage_domains Core \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram -layer Metal5 -width 3.00 -spacing 3.00 -pitch 30.24 -offset 6.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Cells are not placed yet, so only the grid and the SRAMs are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 4_pdn
