# ------------------------------------------------------------------
# pec_engine.common.toml  settings that the sign-off of pec_engine and of its
# ECO share: modes, port budgets, macros, scan, structure and power
# ------------------------------------------------------------------

# Modes stand in each configuration, with the constraints of the
# engine's assembly.

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Synthesis, layout, views and the own checks read the kit's cell
# Liberty (revision 0.1.4). Without these entries sign-off would time
# with the reference flow's copy (revision 0.1.3), whose cells are about
# 2% faster at the slow corner.

[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The engine takes at most 35% of the period on a registered boundary
# path. Ports that meet logic on both sides in one cycle have their own
# shares, derived in the SDC. The share of mem_req_ready differs by
# assembly, so each configuration names it, and with it the entry for
# every other port, which must follow the named ones.

[[timing.port]]
name   = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name      = ["fill_req_ready"]
input_pct = [0.0, 60.0]

[[timing.port]]
name      = ["fill_rsp_valid", "mem_rsp_valid", "thr_cmd_valid"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = ["rst_n"]
input_pct = [0.0, 20.0]

[[timing.port]]
name       = ["scan_out"]
output_pct = [0.0, 25.0]


# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the control-store bank, which the cluster bench around the engine holds
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# One latch at the end of each chain, open while the clock is low, holds
# the chain's last bit through the high phase, so the segment outside may
# be clocked later without a hold race.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the engine's chains and the next segment outside"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# Refill returns come back in request order, so the prefetch unit takes
# the thread from its own order of requests and leaves this input unread.
[[allow]]
what   = "unread_input"
names  = ["fill_rsp_thread"]
reason = "returns arrive in request order and the engine keeps the thread of each request itself"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
