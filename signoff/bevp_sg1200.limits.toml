# Okra-BEVP limits of the 1,200 MHz speed grade, from the specification's targets
# with clk at 833 ps; port budgets keep their share of the period
kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# SRAMs counted at 2.25 mW each for IR drop (2.0 mW at 1,066 MHz, scaled to 1,200 MHz),
# at the slow corner of the targets
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.25, fakeram_256x64 = 2.25 }

# clocks
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets in functional mode
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["list_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the AXI4-Lite share of the period, on clk
[[timing.port]]
name = ["aclk_phase"]
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clock and reset ports in functional mode, every port in shift
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained rate on lists of 64-pair cells from the model's offline sort:
# the bench's far-field workload, random and near-field runs
[[goal]]
figure = "bench_pairs_per_lane"
min = 0.8

[[goal]]
figure = "bench_random_pairs_per_lane"
min = 0.8

[[goal]]
figure = "bench_nearfield_pairs_per_lane"
min = 0.8

# outline of release 1.0, kept so that the abstract is unchanged: die 216.108 x 167.130 um
[[goal]]
figure = "die_area_um2"
min = 36115
max = 36121
