# Negombo-MCG two-pipe derivative, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["job_*", "rst_n", "axi_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "steps_per_cycle_per_pipe"
value = "bench_steps_per_cycle / bench_fma_pipes"
min = 0.99

# the derivative's lanes have two FMA pipes, so the ratio above asks for two
# underlying-steps per cycle across the four lanes
[[goal]]
figure = "bench_fma_pipes"
min = 2
max = 2

# outline at the specification's 54% starting utilisation of the partitions,
# with channels of at most 12 um (514.134 x 319.950 um at the derivative's RTL
# freeze), within 1%
[[goal]]
figure = "die_area_um2"
max = 166000
