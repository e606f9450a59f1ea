# ------------------------------------------------------------------------------
# 1_synth.tcl  Yosys synthesis of rake at the slow corner
# ------------------------------------------------------------------------------
yosys -import
package require json

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set out $::env(FLOW_OUT)

set design  [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top     [dict get $design top]
set slow    [dict get $corner_libs slow]
set period  [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
# Kit cells and the SRAM come in as blackboxes so that the RTL wrappers can
# instantiate them by name.
foreach lib $slow {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach dir [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] {
  lappend slang_args -I $dir
}
foreach define [expr {[dict exists $design defines] ? [dict get $design defines] : {}}] {
  lappend slang_args -D $define
}
foreach param [expr {[info exists ::env(RTL_PARAMS)] ? $::env(RTL_PARAMS) : {}}] {
  lappend slang_args -G $param
}
foreach cell [list $sram_cell $clock_gate_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# No generic ABC pass: the single ABC run below maps straight to the kit's
# cells against the clock period. Multipliers are Booth encoded.
synth -top $top -noabc -booth -run :fine
tee -o $out/1_synth.hierarchy.txt stat -top $top

# Flattened names keep the instance path with a slash, so that constraints and
# reports can name u_bank_0/u_sram and the like.
scratchpad -set flatten.separator /
flatten -scopename

# Module of each flattened instance, for the scan stage and for reports
package require json::write
set scopes {}
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set name [string range $scope [string length $top/] end]
  set module [lindex [split [rtlil::get_attr -string $top $name module] \$] 0]
  lappend scopes $name [json::write string $module]
}
set file [open $out/1_synth.scopes.json w]
puts $file [json::write object {*}$scopes]
close $file

synth -top $top -noabc -run fine:check -flatten

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------
# Registers with a load enable move behind a gate. The gate's test enable is
# tied low here and joined to scan_en in the scan stage.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(GATE_MIN_FLOPS)
opt_clean

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
splitnets
yosys rename -wire t:\$_DFF* t:\$_SDFF* t:\$_DLATCH*

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $slow 0] {*}$dont_use
opt -purge
setundef -zero

set constraints $out/1_synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $driver_cell"
puts $file "set_load 10.0"  ;# fF
close $file
# The script maps for delay and sizes, but inserts no buffers: on the flat
# netlist ABC's buffering put a buffer behind every other gate, and placement
# buffers by distance instead.
abc -script $flow_dir/abc.script -liberty [lindex $slow 0] {*}$dont_use \
  -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
tee -o $out/1_synth.check.txt check -mapped
check -assert -mapped
tee -o $out/1_synth.stat.txt stat -top $top {*}[concat {*}[lmap lib $slow {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
