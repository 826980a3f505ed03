# vlsq bank slice: the specification's limits

kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

# slice share of the 2.5% static drop; the top has 1.7%
[limits]
ir_drop_pct = 0.8

# slices route on M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR analysis
[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_32x46 = 0.6

# core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 48% utilization of the frozen RTL: 76.896 x 77.76 um, 5,979 um2
[[goal]]
figure = "die_area_um2"
min = 5850.0
max = 6250.0
