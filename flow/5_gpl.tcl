# ------------------------------------------------------------------------------
# 5_gpl.tcl  Global placement
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_stage 4_pdn
read_sdc $func_sdc
free_scan_pins

# Outside the SRAM block the cells fill about 42% of the rows. Placement may
# pack them to 60% locally, which leaves room for the repair buffers.
global_placement -density 0.60 -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage 5_gpl
