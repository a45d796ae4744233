# Ruteng-RA: the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells, and the setting twice that; the first synthesis gave 81,400
# at the smallest pending-table size
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full load, as the specification assumes it
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 1.8
fakeram7_256x34 = 0.8
fakeregfile_64x64 = 0.6

# Clocks in the functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_emu"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in the functional mode
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["emu_*", "stop_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test pins in every mode, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Latency bounds and line rate, as the testbench measures them
[[goal]]
figure = "bench_max_snoop_dataless_cycles"
max = 6

[[goal]]
figure = "bench_max_snoop_data_cycles"
max = 7

[[goal]]
figure = "bench_max_rx_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_max_tx_cycles_per_line"
max = 2.0

# Outline frozen at RTL freeze: core 311.742 x 240.030 um at 52% utilization and 1.3:1,
# die 313.902 x 242.190 um
[[goal]]
figure = "die_area_um2"
max = 76024
