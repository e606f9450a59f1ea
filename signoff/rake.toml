# ------------------------------------------------------------------------------
# rake.toml  Sign-off configuration of the rake level
# ------------------------------------------------------------------------------
include = "signoff/rake.limits.toml"
design  = "design.json"
patience = 3

[vars]
power_run = "workload"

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
# Hand-off views, committed from the last full run
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "views/rake.lef"
built     = "build/flow/views/rake.lef"

[[rebuilt]]
committed = "views/rake_func.sdc"
built     = "build/flow/views/rake_func.sdc"

[[rebuilt]]
committed = "views/rake_shift.sdc"
built     = "build/flow/views/rake_shift.sdc"

[[rebuilt]]
committed = "views/rake_slow.lib"
built     = "build/flow/views/rake_slow.lib"

[[rebuilt]]
committed = "views/rake_fast.lib"
built     = "build/flow/views/rake_fast.lib"

[[rebuilt]]
committed = "views/rake_typ.lib"
built     = "build/flow/views/rake_typ.lib"

# ------------------------------------------------------------------------------
# Bus reset bench, beside the locked one
# ------------------------------------------------------------------------------
[[extra_bench]]
top      = "bus_reset_tb"
files    = ["tests/bus/bus_reset_tb.sv"]
plusargs = ["+test=bus_reset"]

# ------------------------------------------------------------------------------
# Restart, read timeline and TPC round runs of the locked bench
# ------------------------------------------------------------------------------
# The bench list of design.json holds the twelve runs that the design check
# allows, so these cases of the locked bench run as an extra bench.
[[extra_bench]]
top      = "rake_tb"
files    = ["tb/rake_tb.sv"]
plusargs = ["+test=restart", "+test=jump", "+test=lowered",
            "+test=tpc_join", "+test=tpc_format", "+test=tpc_fill", "+test=tpc_again",
            "+test=jump_edge", "+test=tpc_zero", "+test=tpc_leave",
            "+test=tpc_pair"]

# ------------------------------------------------------------------------------
# Combiner stop bench, beside the locked one
# ------------------------------------------------------------------------------
# Its owed_zeros run takes about a minute and runs in make combiner-bench only.
[[extra_bench]]
top      = "combiner_tb"
files    = ["tests/combiner/combiner_tb.sv"]
plusargs = ["+test=stop_sweep"]

# ------------------------------------------------------------------------------
# Long bench, beside the locked one
# ------------------------------------------------------------------------------
# tpc_return runs past nine reference frames, because slot names repeat only
# after eight frames at SF4, and takes 80 s or more on its own.
[[extra_bench]]
top      = "long_tb"
files    = ["tests/long/long_tb.sv"]
plusargs = ["+test=tpc_return", "+test=stop_pair"]

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------
# The window is the bench's sustained one, from soft-bit pair P/4 to the last
# pair. The idle and partial runs are measured with -D power_run=idle and
# -D power_run=partial, each into its own output folder.
[power]
workload = "test=$power_run"
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to the other"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field above bit 19, and these bits of the ID value 0x5241 are zero; reserved bits read as zero"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ is served as NONSEQ and BUSY as IDLE, so only htrans[1] is read; no writable field lies above bit 19"

# ------------------------------------------------------------------------------
# Crossings between hclk and core_clk
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.release_stage1", "u_core_reset.release_stage2"]
modes  = ["func"]
reason = "core_rst_n asserts asynchronously and is released through reset_sync in core_clk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_bus_reset.release_stage1", "u_bus_reset.release_stage2"]
modes  = ["func"]
reason = "hresetn asserts asynchronously and is released through reset_sync in hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.state[2]", "u_cfg_regs.ack"]
reason = "request and acknowledge of the four-phase handshake, each taken by a two-flop synchronizer (sync_2ff)"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_regs.core_alive"]
reason = "the core domain's out-of-reset flag, taken into hclk by a two-flop synchronizer and cleared with core_rst_n"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.haddr_held", "u_ahb_bridge.hwdata_held", "u_ahb_bridge.hwrite_held"]
reason = "address, data and direction are held from before the request opens until the bridge sees the acknowledge, and the core decodes them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.rdata", "u_cfg_regs.err"]
reason = "read data and response are loaded with the acknowledge and read by the bridge only after the synchronized acknowledge"
