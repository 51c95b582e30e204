# Negombo-MCG two-pipe derivative, partition mcg_lane at FMA_PIPES = 2: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_64x256 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# the derivative's lane has two FMA pipes
[[goal]]
figure = "bench_fma_pipes"
min = 2
max = 2

# outline at the specification's 54% starting utilisation (198.18 x 137.43 um
# at the derivative's RTL freeze), within 1%
[[goal]]
figure = "die_area_um2"
max = 27500
