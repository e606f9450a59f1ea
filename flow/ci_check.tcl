# ------------------------------------------------------------------------------
# ci_check.tcl  Constraint, macro and supply checks of the stitched layout
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 6_scan_stitch
read_sdc $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# check_setup prints only what it finds: unconstrained endpoints, unclocked
# registers, missing input delays, loops and clocks that meet on one register.
tee -variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  error "check_setup found problems with [file tail $::env(CHECK_SDC)]"
}
puts "check_setup: clean with [file tail $::env(CHECK_SDC)]"

if {!$::env(CHECK_LAYOUT)} {
  exit 0
}

# ------------------------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------------------------
# Global placement leaves cells off the rows. They are legalized here, in this
# session only, so that check_placement and check_power_grid judge every
# instance, the SRAMs included.
detailed_placement
check_placement -verbose
puts "check_placement: clean"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "check_power_grid: clean"

# Layout summary of the legalized cells for the floorplan and scan check
set layout_stage ci_check
source $flow_dir/write_layout.tcl
