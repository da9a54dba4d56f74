# Preshow-TMU top level: limits from the implementation specification
kind = "block"
kit  = "asap7"

# 15,000 top cells planned; the ceiling is twice that estimate
cells = 30000

[limits]
ir_drop_pct = 2.0              # the top's share of the 2.5% total; the slice has 0.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Hash unit lanes and build port, on the notch's inner edges
[[timing.port]]
name      = ["hash*", "build*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Column writer, south edge
[[timing.port]]
name      = ["col*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite, west edge, on the fabric clock
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Sustained rate on uniformly random pointers: at least 7/(F+1) rows per cycle, capped at 1.75
[[goal]]
figure = "sustained_rate_ratio"
value  = "bench_rows_per_cycle / min(7 / (bench_extractors + 1), 1.75)"
min    = 1.0
