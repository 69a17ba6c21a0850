# ===========================================================================
# bb_top_rev1.toml : revision 1 ECO of the top level
# ===========================================================================

include = "signoff/bb_top.limits.toml"
design  = "designs/bb_top_rev1.json"

# The filled top's deck run takes over an hour.
patience = 3

# axi_clk is clk divided by two inside the chip's clock generator, with
# rising edges aligned, so the two are timed as related clocks.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/rev1/bb_top/synth/bb_top.v"
def   = "build/rev1/bb_top/final/bb_top.def"
gds   = "build/rev1/bb_top/final/bb_top.gds"

# ECO

# The ECO starts from release 1.4's final database and moves no start cell.
[frozen]
start = "build/bb_top/final/bb_top.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The removed cells are the old next-state logic of bit 8 of the ID read
# word, as the ECO stage's report lists them.
except = ["_31184_", "_31185_", "_31187_", "_31188_", "_31189_", "rebuffer45148"]
reason = "gates of the replaced next-state cones, removed by the ECO because they drive nothing"

# Targets of the ECO: at most 2% of release 1.4's 30,182 placed cells
# added, no start cell moved, and setup and hold no more than 0.05 ns below
# release 1.4's worst (+0.446 ns setup at the slow corner, +0.089 ns hold at
# the fast corner).
[[goal]]
figure = "cells_added"
max    = 604

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.396

[[goal]]
figure = "hold_slack_ns"
min    = 0.039

# Decks

# The layouts carry metal fill from the database and Activ and GatPoly
# fill from the kit's fill rules, so the kit's density rules apply. The
# extra rules run on one core and had not finished after 50 minutes on the
# filled top, so they are left out, as a release run leaves them out.
[decks]
density     = true
extra_rules = false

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
lef  = "build/rev1/bb_channel/abstract/bb_channel.lef"
gds  = "build/rev1/bb_channel/final/bb_channel.gds"
report = "build/signoff/bb_channel_rev1/report.json"
lib  = { slow = "build/rev1/bb_channel/abstract/bb_channel_slow.lib", typical = "build/rev1/bb_channel/abstract/bb_channel_typ.lib", fast = "build/rev1/bb_channel/abstract/bb_channel_fast.lib" }

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits of AXI4-Lite are not decoded"

# Crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc.wr_run", "u_adc.wr_gray", "u_adc.core_up"]
reason = "ADC FIFO run flags and Gray write pointer, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_adc.g_word[*].word_data"]
to     = ["u_adc.smp_word"]
reason = "FIFO words are read only once the synchronized Gray pointer announces them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n", "adc_rst_n"]
modes  = ["func"]
reason = "each reset pin is synchronized in its own domain"
