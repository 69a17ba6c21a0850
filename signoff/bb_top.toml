# ===========================================================================
# bb_top.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/bb_top.limits.toml"
design  = "designs/bb_top.json"

[files]
synth = "build/bb_top/synth/bb_top.v"
def   = "build/bb_top/final/bb_top.def"
gds   = "build/bb_top/final/bb_top.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/bb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bb_top.shift.sdc"]

# Port budgets

# Scan ports are static in function mode and get half the period there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.76]
output_ns = [0.0, 3.76]

# Memories and partitions

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bb_channel"
lef  = "build/bb_channel/abstract/bb_channel.lef"
gds  = "build/bb_channel/final/bb_channel.gds"
lib  = { slow = "build/bb_channel/abstract/bb_channel_slow.lib", typical = "build/bb_channel/abstract/bb_channel_typ.lib", fast = "build/bb_channel/abstract/bb_channel_fast.lib" }

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
