kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.519
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.038
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["ant*"]
modes = ["func"]
input_ns = [0.0, 8.6]
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_update_cycles"
max = 2100

# Outline at RTL freeze: 3,747.84 x 1,818.18 um, 2.06:1, long side south
[[goal]]
figure = "die_area_um2"
max = 6815000
