# Siaya-COT L2 sign-off limits, from the specification: the derivative at list size 2
kind = "block"
kit = "asap7"
cells = 80000                  # with size_ratio 1.0: at most 80,000 synthesized cells, twice the planned 40,000

[limits]
ir_drop_pct = 2.0              # static drop per rail
size_ratio = 1.0
typical_view_derate_percent = 35   # typical-only SRAM views: the kit's cells are 1.31 to 1.42 times slower at SS than at TT

[routing]
top_layer = "M7"               # M1 to M7 for signals
top_supply_layer = "M9"        # M8 and M9 for power

[power.macro_mw]               # counted while active, for the drop analysis
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 1.0
fakeram7_128x64 = 1.0

# clk_core, functional and scan shift on the same pin
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west stream and DRS report: the demapper abuts
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "drs_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# timing strobe: the timing unit sits across the die
[[timing.port]]
name = "tim_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east stream: the scheduler sits 1 mm away
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other port, clock included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: two occasions of 16 candidates, 48,000 cycles apart
[[goal]]
figure = "bench_report_latency_min_cycles"
min = 48000
max = 48000

[[goal]]
figure = "bench_report_latency_max_cycles"
min = 48000
max = 48000

[[goal]]
figure = "bench_decode_max_cycles"
max = 2400

[[goal]]
figure = "bench_occasions"
min = 2

[[goal]]
figure = "bench_candidates"
min = 32

# power at the workload: 8.50 mW of macro figures for the seven macros, plus 4.30 mW above them
[[goal]]
figure = "power_mw"
max = 12.80
