# ------------------------------------------------------------------------------
# rake.toml  Sign-off configuration of the rake level
# ------------------------------------------------------------------------------
include = "signoff/rake.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted by the flow after global placement"

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
