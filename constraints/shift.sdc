# ------------------------------------------------------------------------------
# shift.sdc  Scan shift constraints of rake
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The tester drives both clock pins from one 25 MHz clock, so the two clocks
# are timed against each other as one.
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name hclk     -period 40.000 [get_ports hclk]

set_clock_uncertainty -setup 1.200 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every flip-flop takes its scan input and every clock gate is open. scan_mode
# keeps the asynchronous resets inactive and bypasses their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set bus_clock  [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# Ports, a quarter of the period each way
# ------------------------------------------------------------------------------
set core_inputs  [get_ports {rx_i[*] rx_q[*] rx_valid rx_frame pt_in_data[*] sb_ready scan_in[*] scan_en scan_mode core_rst_n}]
set core_outputs [get_ports {pt_out_data[*] sb_data[*] sb_valid tpc_valid tpc_down scan_out[*]}]
set bus_inputs   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_outputs  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$core_clock -max 10.000 $core_inputs
set_input_delay  {*}$core_clock -min  0.000 $core_inputs
set_output_delay {*}$core_clock -max 10.000 $core_outputs
set_output_delay {*}$core_clock -min  0.000 $core_outputs
set_input_delay  {*}$bus_clock  -max 10.000 $bus_inputs
set_input_delay  {*}$bus_clock  -min  0.000 $bus_inputs
set_output_delay {*}$bus_clock  -max 10.000 $bus_outputs
set_output_delay {*}$bus_clock  -min  0.000 $bus_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# With scan_mode the reset pins reach the registers' asynchronous inputs
# directly. They are bounded as in functional mode and carry no hold check.

# core_rst_n asserts at any time
set_max_delay 8.000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn asserts at any time
set_max_delay 8.000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
