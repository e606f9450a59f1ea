# ------------------------------------------------------------------------------
# check_view_sdc.tcl  Hand-off SDC read alone on the netlist
# ------------------------------------------------------------------------------
# Run by OpenSTA with CHECK_NETLIST and CHECK_SDC set. Exit status 0 when the
# file reads without a message, 1 when it gives one, 2 when it cannot be read.
source [file dirname [file normalize [info script]]]/../flow/kit.tcl

set netlist $::env(CHECK_NETLIST)
set sdc     $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[catch {
  foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design rake
} message]} {
  puts "SDC CANNOT RUN: $netlist: $message"
  exit 2
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every message of the read is caught, so an object that is not found fails
# here and not first at the top.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$status} {
  append report "\n$message"
}
set messages [lsearch -all -inline -regexp [split $report \n] {(?i)warning|error|not found}]
foreach line $messages {
  puts "SDC FAIL: $line"
}

# A hand-off file must not lean on scripts of the installation.
set channel [open $sdc r]
set sources [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*source\s}]
close $channel
foreach line $sources {
  puts "SDC FAIL: sources another file: $line"
  lappend messages $line
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "SDC [file tail $sdc]: clocks $clocks, [llength $messages] messages"
if {$clocks ne {core_clk hclk}} {
  puts "SDC FAIL: clocks $clocks where core_clk and hclk were expected"
  exit 1
}
exit [expr {[llength $messages] ? 1 : 0}]
