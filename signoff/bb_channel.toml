# ===========================================================================
# bb_channel.toml : sign-off configuration of the channel partition
# ===========================================================================

include = "signoff/bb_channel.limits.toml"
design  = "designs/bb_channel.json"

[files]
synth = "build/bb_channel/synth/bb_channel.v"
def   = "build/bb_channel/final/bb_channel.def"
gds   = "build/bb_channel/final/bb_channel.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/bb_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bb_channel.shift.sdc"]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
