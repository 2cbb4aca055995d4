# Gianyar-IDG partition: subgrid FFT, placed four times in the top.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.937                  # 1,067 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_subgrid_cycles"    # steady-state cycles between subgrid headers
max = 8192

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze, 120.096 x 117.180 um at 53% starting utilization
max = 14100
