# Preshow-TMU row-store slice: limits from the implementation specification
kind = "block"
kit  = "asap7"

# 26,000 cells planned; the ceiling is twice that estimate
cells = 52000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2.5% total; the top has 2.0%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5  # each SRAM taken at 1.5 mW

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 53% starting utilization gives 148.032 x 118.464 um
[[goal]]
figure = "die_area_um2"
max    = 17536.5
