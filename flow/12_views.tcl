# ------------------------------------------------------------------------------
# 12_views.tcl  Abstract and netlists for the modem top
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source $flow_dir/view_banner.tcl
open_stage final

set views_out $flow_out/views

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The top may cross the block only on TopMetal2, so every layer that the block
# uses is obstructed whole and not shape by shape.
write_abstract_lef -bloat_occupied_layers $views_out/rake.lef
write_banner $views_out/rake.lef "# " ""

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Fill cells hold no devices and have no timing, so the timing netlist leaves
# them out. The antenna diodes stay in it, because the SPEF names their pins.
# The physical netlist holds every instance and the supply connections, for
# LVS at the top.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $views_out/rake.v
write_banner $views_out/rake.v "// " ""

write_verilog -include_pwr_gnd $views_out/rake_physical.v
write_banner $views_out/rake_physical.v "// " ""
