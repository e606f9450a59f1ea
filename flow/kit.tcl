# ------------------------------------------------------------------------------
# kit.tcl  IHP SG13G2 views and libraries used by the flow
# ------------------------------------------------------------------------------

set kit_root  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $kit_root/sg13g2_stdcell
set sram_dir  $kit_root/sg13g2_sram
set sram_cell RM_IHPSG13_1P_512x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
set tech_lef  $cell_dir/lef/sg13g2_tech.lef
set cell_lef  $cell_dir/lef/sg13g2_stdcell.lef
set sram_lef  $sram_dir/lef/$sram_cell.lef

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------
# The SRAM's fast view is characterised at -55 C and the cells' at -40 C. Both
# are the kit's fast corner.
set corner_libs [dict create \
  slow [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  fast [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib] \
  typ  [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib   $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]]

# ------------------------------------------------------------------------------
# Cells with a fixed role
# ------------------------------------------------------------------------------
set clock_gate_cell  sg13g2_slgcp_1
set lockup_cell      sg13g2_dllrq_1
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}
set driver_cell      sg13g2_buf_4
set site_name        CoreSite

# Probe, hold and multi-supply cells never serve the logic.
set dont_use_cells   {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp \
                      sg13g2_fill_* sg13g2_decap_*}
