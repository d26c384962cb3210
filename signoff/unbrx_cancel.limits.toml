# unbrx_cancel: the cancellation engine, hardened partition on VDD_SW
kind = "block"
kit = "ihp-sg13g2"
cells = 21400                       # twice the partition's own estimate of 10,700 instances

[limits]
ir_drop_pct = 0.4                   # share of the 1.6% at peak; 1.2 in unbrx_slice

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.765625

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
