# Illite-GPM 1.5 GHz speed grade sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size 80,000 instances; a ceiling at twice that, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# slow corner SS 0.63 V 100 C for setup, FF for hold, TT for power and clock slew
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks: functional mode first; core_clk at the 1.5 GHz grade, every other bar as for illite_gpm
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# port budgets by interface, each way
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["split_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# remaining ports in functional mode (scan ports, clocks and resets), at the tightest core budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power taken by the specification for the drop analysis
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5

# sustained throughput with 16 lanes, from the workload run's FIGURE lines
[[goal]]
figure = "bench_cycles_per_cu8"
max = 8.0

[[goal]]
figure = "bench_cycles_per_cu32"
max = 32.0

# outline at RTL freeze: 62% starting utilization gives a die of 368.5 x 190.1 um
[[goal]]
figure = "die_area_um2"
max = 70100
