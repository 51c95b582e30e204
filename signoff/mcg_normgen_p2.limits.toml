# Negombo-MCG two-pipe derivative, partition mcg_normgen on its 1.x layout: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                      # twice the estimate of 18,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 1.5 }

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

# the 1.x outline, reused as is: the specification's 54% starting utilisation (96.2 x 118.5 um
# at RTL freeze), within 1%
[[goal]]
figure = "die_area_um2"
max = 11500
