# vlsq top level, ECO revision: the ECO's own targets

kind = "block"
kit = "asap7"

# scalar writeback, at half the period
[[timing.port]]
name = ["wb0_*", "wb1_*"]
modes = ["func", "shift"]
input_pct = [0, 50]

# L1 requests at the east end, at half the period
[[timing.port]]
name = ["l1_req*"]
modes = ["func", "shift"]
output_pct = [0, 50]

# Cells that the ECO adds, moves, resizes or removes: at most 3% of the
# base's instances, each counted once for every kind of change it has
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_moved + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.03
