# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints of rake
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 8.138  [get_ports core_clk]
create_clock -name hclk     -period 12.500 [get_ports hclk]

set_clock_uncertainty -setup 0.245 [get_clocks core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan is idle in functional mode. The flip-flops take D, every clock gate
# follows its enable, and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set bus_clock  [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# core_clk: samples, west
# ------------------------------------------------------------------------------
set samples [get_ports {rx_i[*] rx_q[*] rx_valid rx_frame}]
set_input_delay {*}$core_clock -max 2.900 $samples
set_input_delay {*}$core_clock -min 0.000 $samples

# ------------------------------------------------------------------------------
# core_clk: pass-through bus, west to east
# ------------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 3.300 [get_ports {pt_in_data[*]}]
set_input_delay  {*}$core_clock -min 0.000 [get_ports {pt_in_data[*]}]
set_output_delay {*}$core_clock -max 3.300 [get_ports {pt_out_data[*]}]
set_output_delay {*}$core_clock -min 0.000 [get_ports {pt_out_data[*]}]

# ------------------------------------------------------------------------------
# core_clk: soft bits, east
# ------------------------------------------------------------------------------
set_output_delay {*}$core_clock -max 3.300 [get_ports {sb_data[*] sb_valid}]
set_output_delay {*}$core_clock -min 0.000 [get_ports {sb_data[*] sb_valid}]
set_input_delay  {*}$core_clock -max 3.300 [get_ports sb_ready]
set_input_delay  {*}$core_clock -min 0.000 [get_ports sb_ready]

# ------------------------------------------------------------------------------
# core_clk: TPC decision, south
# ------------------------------------------------------------------------------
set_output_delay {*}$core_clock -max 4.100 [get_ports {tpc_valid tpc_down}]
set_output_delay {*}$core_clock -min 0.000 [get_ports {tpc_valid tpc_down}]

# ------------------------------------------------------------------------------
# core_clk: scan ports, a quarter of the period
# ------------------------------------------------------------------------------
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$core_clock -max 2.035 $scan_inputs
set_input_delay  {*}$core_clock -min 0.000 $scan_inputs
set_output_delay {*}$core_clock -max 2.035 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.000 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# hclk: AHB-Lite, north
# ------------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$bus_clock -max 6.300 $ahb_inputs
set_input_delay  {*}$bus_clock -min 0.000 $ahb_inputs
set_output_delay {*}$bus_clock -max 5.000 $ahb_outputs
set_output_delay {*}$bus_clock -min 0.000 $ahb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset asserts asynchronously and is released through its own
# synchronizer, so the pin itself has no cycle to meet. Its delay into the
# synchronizer and, with scan_mode, into the registers is bounded instead, and
# its hold check is dropped because the synchronizer absorbs the release.
set_input_delay {*}$core_clock -max 2.035 [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0.000 [get_ports core_rst_n]
set_input_delay {*}$bus_clock  -max 3.125 [get_ports hresetn]
set_input_delay {*}$bus_clock  -min 0.000 [get_ports hresetn]

# core_rst_n asserts at any time
set_max_delay 8.000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn asserts at any time
set_max_delay 8.000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ------------------------------------------------------------------------------
# Crossings between hclk and core_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is held below the core_clk period
# from launch to capture, without clock latency, and has no hold check: the
# synchronizers and the four-phase handshake make the capture cycle free.

# Request into the core domain, taken by a two-flop synchronizer
set request_stage [get_pins {u_cfg_regs/u_req_sync/sync_stage1*/D}]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks hclk] -to $request_stage
set_false_path -hold -from [get_clocks hclk] -to $request_stage

# Acknowledge back to the bridge, taken by a two-flop synchronizer
set acknowledge_stage [get_pins {u_ahb_bridge/u_ack_sync/sync_stage1*/D}]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage

# Core domain out of reset, taken by a two-flop synchronizer
set alive_stage [get_pins {u_ahb_bridge/u_alive_sync/sync_stage1*/D}]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks core_clk] -to $alive_stage
set_false_path -hold -from [get_clocks core_clk] -to $alive_stage

# Address, data and direction, held from before the request until the
# acknowledge is seen
set held_request [get_cells {u_ahb_bridge/haddr_held* u_ahb_bridge/hwdata_held* u_ahb_bridge/hwrite_held*}]
set_max_delay 8.000 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Response and read data, loaded with the acknowledge and read by the bridge
# only once it has seen it
set held_response [get_cells {u_cfg_regs/err$* u_cfg_regs/rdata[*}]
set_max_delay 8.000 -ignore_clock_latency -from $held_response -to [get_clocks hclk]
set_false_path -hold -from $held_response -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Scan lockup latches
# ------------------------------------------------------------------------------
# The latches exist once the chains are stitched. In this mode scan_en is low,
# so a latch that hands a chain to the other clock passes nothing that is
# captured. Its path into that clock is bounded like the crossings above.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
  set_max_delay 8.000 -ignore_clock_latency -through $lockups
  set_false_path -hold -through $lockups
}
