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
# The cells' timing views are the ones that sign-off reads: the copy of the
# kit's cell Liberty in the OpenROAD flow's IHP SG13G2 platform (revision
# 0.1.3). The kit's own revision 0.1.4 gives most input pins a capacitance
# range, whose upper end the timer takes for setup: on R12's final database
# with sign-off's parasitics, the same session read -0.066 ns with 0.1.4 and
# +0.166 ns with 0.1.3, which is sign-off's figure. The timing tables of the
# two revisions are equal. The SRAM's views come from the kit, as in
# sign-off. The SRAM's fast view is characterised at -55 C and the cells' at
# -40 C. Both are the kit's fast corner.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set timing_dir $flow_home/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
  slow [list $timing_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  fast [list $timing_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib] \
  typ  [list $timing_dir/sg13g2_stdcell_typ_1p20V_25C.lib   $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]]
foreach {corner libs} $corner_libs {
  foreach lib $libs {
    if {![file exists $lib]} {
      error "timing view missing: $lib"
    }
  }
}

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
