# ------------------------------------------------------------------------------
# 2_floorplan.tcl  Outline, rows, SRAM block and pins
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $flow_out/1_synth.v
link_design rake
set_dont_use $dont_use_cells
set_estimates
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze (19687ba), where the synthesised cells
# and the SRAMs filled 52% of the core. From then on an RTL change moves the
# utilization and not the die. The core keeps a margin of two rows and sixteen
# sites on every side.
set site        [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set margin_x    [expr {16 * $site_width}]
set margin_y    [expr {2 * $row_height}]
set core_width  [expr {3809 * $site_width}]
set core_height [expr {301 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# The cells' pins lie on a 0.48 x 0.42 um grid, which the LEF pitches miss.
# TopMetal1 keeps the LEF pitch of 3.28 um: at 2.28 um neighbouring tracks
# break its 1.64 um spacing, and global route counted 44% too much room on it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_layers

# ------------------------------------------------------------------------------
# SRAM block
# ------------------------------------------------------------------------------
# Two rows of three banks, abutted east to west, with their pin edges facing a
# channel between the rows. The north row stands upright with its pins at the
# bottom (R0) and the south row is mirrored (MX). The block ends 40 um short of
# the east core edge and is centred vertically.
if {[llength $macros] != 6} {
  error "expected six SRAMs, found [llength $macros]"
}
set macros [lmap pair [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $pair 1}]
set sram_width   [expr {[[[lindex $macros 0] getMaster] getWidth]  / double($dbu)}]
set sram_height  [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set channel      [expr {37 * $row_height}]  ;# 139.86 um
set east_space   $floorplan_east_space
set block_width  [expr {3 * $sram_width}]
set block_height [expr {2 * $sram_height + $channel}]
set core_left    $margin_x
set core_bottom  $margin_y
set core_right   [expr {$margin_x + $core_width}]
set core_top     [expr {$margin_y + $core_height}]

set block_left   [expr {floor(($core_right - $east_space - $block_width) / $site_width) * $site_width}]
set block_bottom [expr {$core_bottom + round(($core_height - $block_height) / 2 / $row_height) * $row_height}]
set channel_bottom [expr {$block_bottom + $sram_height}]
set channel_top    [expr {$channel_bottom + $channel}]
set block_right  [expr {$block_left + $block_width}]
set block_top    [expr {$block_bottom + $block_height}]

if {$block_left - $core_left < 300.0} {
  error "SRAM block leaves only [expr {$block_left - $core_left}] um for the fingers"
}
puts [format "SRAM block: x %.2f to %.2f, y %.2f to %.2f, channel y %.2f to %.2f" \
  $block_left $block_right $block_bottom $block_top $channel_bottom $channel_top]

foreach inst $macros column {0 1 2 0 1 2} row {north north north south south south} {
  set x [expr {$block_left + $column * $sram_width}]
  if {$row eq "north"} {
    place_macro -macro_name [$inst getName] -location [list $x $channel_top] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $block_bottom] -orientation MX -exact
  }
}

# Keep-outs around the block. Along the pin edges the cells stay one pin-escape
# width away. The outer edges need only room for the grid's vias.
set pin_keepout   [expr {2 * $row_height}]
set outer_keepout [expr {2 * $row_height}]
set side_keepout  [expr {10 * $site_width}]
set keepouts [list \
  [list [expr {$block_left - $side_keepout}] [expr {$block_bottom - $outer_keepout}] [expr {$block_right + $side_keepout}] $block_bottom] \
  [list [expr {$block_left - $side_keepout}] $block_top [expr {$block_right + $side_keepout}] [expr {$block_top + $outer_keepout}]] \
  [list [expr {$block_left - $side_keepout}] $block_bottom $block_left $block_top] \
  [list $block_right $block_bottom [expr {$block_right + $side_keepout}] $block_top] \
  [list $block_left $channel_bottom $block_right [expr {$channel_bottom + $pin_keepout}]] \
  [list $block_left [expr {$channel_top - $pin_keepout}] $block_right $channel_top]]
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
}

# East routing strip
# The strip between the block and the east core edge is the only way past the
# block on Metal2 and Metal4. R08 placed tree buffers and FIFO cells in it and
# overflowed global route at its south end, so beside both SRAM rows it holds
# no cells. The channel's mouth stays open for the soft-bit FIFO.
set strip_boxes [list \
  [list [expr {$block_right + $side_keepout}] [expr {$block_bottom - $outer_keepout}] $core_right $channel_bottom] \
  [list [expr {$block_right + $side_keepout}] $channel_top $core_right [expr {$block_top + $outer_keepout}]]]
foreach box $strip_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
}
cut_rows

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# West: samples at mid height, pass-through in below the SRAM block.
# East: soft bits at the channel's mouth, pass-through out below the block.
# South: TPC below the weighting unit at the channel's west mouth.
# North: clocks and resets above the boundary between fingers and SRAMs, the
# AHB-Lite port east of them and scan west of them.
set south_band_top [expr {$block_bottom - $outer_keepout}]
set clock_x        [expr {$block_left + 40.0}]

set_io_pin_constraint -region left:[expr {$block_bottom}]-[expr {$block_top}] \
  -pin_names [get_ports {rx_i[*] rx_q[*] rx_valid rx_frame}]
set_io_pin_constraint -region left:[expr {$core_bottom + 20}]-[expr {$south_band_top}] \
  -pin_names [get_ports {pt_in_data[*]}]
set_io_pin_constraint -region right:[expr {$core_bottom + 20}]-[expr {$south_band_top - 40}] \
  -pin_names [get_ports {pt_out_data[*]}]
set_io_pin_constraint -region right:[expr {$channel_bottom}]-[expr {$channel_top}] \
  -pin_names [get_ports {sb_data[*] sb_valid sb_ready}]
set_io_pin_constraint -region bottom:[expr {$block_left - 100}]-[expr {$block_left + 100}] \
  -pin_names [get_ports {tpc_valid tpc_down}]
set_io_pin_constraint -region top:[expr {$clock_x - 20}]-[expr {$clock_x + 20}] \
  -pin_names [get_ports {core_clk hclk core_rst_n hresetn}]
set_io_pin_constraint -region top:[expr {$clock_x + 60}]-[expr {$clock_x + 760}] \
  -pin_names [get_ports {ahb_*}]
set_io_pin_constraint -region top:[expr {$clock_x - 260}]-[expr {$clock_x - 60}] \
  -pin_names [get_ports {scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2

report_design_area
save_stage 2_floorplan
