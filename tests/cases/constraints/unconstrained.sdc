# ------------------------------------------------------------------------------
# unconstrained.sdc  Bad case: clocks only, one port name that matches nothing
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name hclk     -period 12.500 [get_ports hclk]
set_input_delay 2.900 -clock core_clk [get_ports rx_sample]
