# Issoudun-FMX chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                    # twice the estimate of 19,000 cells outside fmx_fec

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
ir_drop_pct = 2.0                # 3% a rail, of which fmx_fec takes 1%

[routing]
top_layer = "Metal5"             # TopMetal1 and TopMetal2 carry power only
top_supply_layer = "TopMetal2"

[decks]
density = true                   # filled chip

# Die side fixed at RTL freeze: 2,560 um, pad-limited (24 pads a side at minimum
# pitch), above the 2,555 um that the core at 54% utilization needs
[[goal]]
figure = "die_area_um2"
max = 6553600

[timing]
max_delay_ns = 8.474             # crossings and asynchronous inputs, one core period

# Functional clocks: 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = ["clk_core"]
modes = ["tx", "rx"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk_line", "clk_rxf", "clk_fiber_fwd", "clk_ret_fwd"]
modes = ["tx", "rx"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_pix", "clk_pix_fwd"]
modes = ["tx", "rx"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = ["*"]
modes = ["tx", "rx"]
uncertainty_ns = [0.05, 0.405]

# Scan shift and capture at 25 MHz from core_clk
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
uncertainty_ns = [0.05, 1.2]

# Board loads: fiber ports 8 pF
[[timing.port]]
name = ["fiber_data*", "fiber_clk", "ret_data*", "ret_clk"]
load_ff = 8000

# Pixel inputs, transmit role
[[timing.port]]
name = ["pix_data*", "pix_hs", "pix_vs", "pix_de"]
modes = ["tx"]
input_ns = [1.0, 5.4]
against = "pin"

# Pixel outputs, receive role, against the forwarded pixel clock
[[timing.port]]
name = ["pix_data*", "pix_hs", "pix_vs", "pix_de"]
modes = ["rx"]
output_ns = [-1.0, 6.0]
against = "pin"

# Fiber ports: wide port and return link
[[timing.port]]
name = ["fiber_data*", "ret_data*"]
modes = ["tx", "rx"]
input_ns = [1.0, 4.5]
output_ns = [-1.0, 4.5]
against = "pin"

# Scan data at the tester
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [1.0, 8.0]
output_ns = [-1.0, 8.0]
against = "pin"

# Every other load, up to 10 pF
[[timing.port]]
name = ["*"]
load_ff = 10000
