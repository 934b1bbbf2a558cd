# ------------------------------------------------------------------
# pec_cluster.common.toml  settings that the sign-off of pec_cluster and of its
# ECO share: modes, port budgets, macros, scan, structure and power
# ------------------------------------------------------------------

patience = 3

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# one SDC, which takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/pec_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_cluster.sdc"]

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

[[timing.port]]
name   = ["clk"]
driver = "sg13g2_buf_8"

# outside delays are fixed times, so shift keeps the func figures
[[timing.port]]
name      = ["mem_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["scan_en", "scan_in"]
input_pct = [0.0, 50.0]

# a chain may leave through an engine's lockup latch
[[timing.port]]
name       = ["scan_out"]
output_pct = [0.0, 25.0]

# repeater at the start of the route across the die
[[timing.port]]
name    = ["cfg_ready"]
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized in both directions by two flops without reset"

[[crossing]]
scheme = "static"
from   = ["rst_n"]
modes  = ["shift"]
reason = "case analysis holds rst_n released while the chains shift"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The hardened engine's [[macro]] is in the configuration of each level,
# since the ECO's names the ECO'd engine's views.

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Each cluster chain runs through chain i of the four engines, as the
# RTL wires them, and then through a segment of top scan flops to
# scan_out. The segment follows the last engine, whose lockup latch
# holds its output through the high phase, and ends at the port, so the
# top adds no latch.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan; after global placement the top's flops are cut into eight segments by place and each is stitched between the last engine and scan_out"

# ------------------------------------------------------------------
# Power and decks
# ------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# The kit's whole DRC deck runs, its extra rules included.
