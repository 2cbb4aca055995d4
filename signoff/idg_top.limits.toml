# Gianyar-IDG top: grid tile, update lane, ordering unit and tile port.
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 7.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.937                  # 1,067 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_noc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]                    # subgrid streams, gridders adjacent
name = ["sg*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]                    # tile port, NoC stop farther away
name = ["tin_*", "tout_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]                    # every port in scan shift
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tin_*", "tout_*"]
load_ff = 8.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_subgrid_interval"  # mean cycles between accepted subgrids, steady state
max = 2048

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze, 520.992 x 347.490 um; a reshape toward 1.6:1 stays inside it
max = 181100
