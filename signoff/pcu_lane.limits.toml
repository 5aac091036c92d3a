# pcu_lane: lane partition, hardened once and placed eight times

kind = "block"
kit  = "asap7"

# Twice the 26,000-cell estimate of one lane
cells = 52000

# Static IR is at most 3% of the supply at 1.25 times full-load power, so
# 2.4% at full-load power. The levels' drops add: 1.6% top, 0.8% lane.
[limits]
ir_drop_pct = 0.8

# Lanes route on M1 to M6 and keep their supply straps at or below M6.
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Estimated SRAM power at full load, in mW for each instance
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5, fakeregfile_64x64 = 2.0 }

# ---------------------------------------------------------------------------
# Core clock, 1066.7 MHz; scan shift at 100 MHz
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]
