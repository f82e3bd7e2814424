# Issoudun-FMX codec partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                    # twice the estimate of 13,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.0                # its share of 3% a rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"   # joined from the chip's TopMetal2

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# One codeword per 85 core cycles at full input rate
[[goal]]
figure = "bench_cycles_per_codeword"
max = 85
