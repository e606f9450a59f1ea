# ------------------------------------------------------------------------------
# 12_views_model.tcl  Liberty timing model of rake at one corner
# ------------------------------------------------------------------------------
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/view_banner.tcl

set flow_out  $::env(FLOW_OUT)
set views_out $flow_out/views
set corner    $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# Only this corner's libraries are loaded. With both corners in one session
# the fast model takes the slow clock-to-output, which hides hold misses at
# the top.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $flow_out/final.odb
read_spef -corner $corner $views_out/rake_$corner.spef

# ------------------------------------------------------------------------------
# Constraints without port drivers and loads
# ------------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, the clock
# port's too, so the top would see it twice. OpenSTA can neither remove a
# driving cell nor override one with set_input_transition, so func.sdc is read
# with set_driving_cell disabled. set_load is disabled as well, because the
# model keeps the delay of a load that is set after the SPEF even once it sets
# the load aside, and its output tables would then count the top's load twice.
foreach command {set_driving_cell set_load} {
  rename $command func_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename func_$command $command
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# read_spef only warns about a name that the netlist does not hold, and the net
# is then timed without wires. Unread input ports are the only drivers that may
# stay unannotated.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name] && ![llength [get_ports -quiet $name]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers have no parasitics, among them [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -scene $corner -library_name rake_$corner -cell_name rake \
  $views_out/rake_$corner.lib
write_banner $views_out/rake_$corner.lib "/* " " */"
