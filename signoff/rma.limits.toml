# Mazaruni-RMA: the specification's limits for the flat block rma
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times the power; static drop is linear in current

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[power]
# Each macro as if accessed every cycle, on top of the workload's logic power
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["lnk_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["mem_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["fill_*", "miss_*", "rvk_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_*", "clk", "rst_n"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_min_req_flits_per_cycle"   # one flit per cycle west to east, in every saturated run
min = 0.99

[[goal]]
figure = "bench_min_rsp_flits_per_cycle"   # one flit per cycle east to west, in every saturated run
min = 0.99

[[goal]]
figure = "bench_max_hit_latency_cycles"    # header at the west pins to header at the east pins, in every run that prints it
max = 9

[[goal]]
figure = "bench_max_mbist_cycles"          # full MBIST run, all macros in parallel
max = 15000

[[goal]]
figure = "die_area_um2"                    # outline set at RTL freeze: 50% starting utilization at 4.5:1, 445.2 x 102.1 um
max = 45500
