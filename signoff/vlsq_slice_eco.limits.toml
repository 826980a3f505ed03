# vlsq bank slice, ECO revision: the ECO's own targets

kind = "block"
kit = "asap7"

# Cells that the ECO adds, moves, resizes or removes: at most 3% of the
# base's instances, each counted once for every kind of change it has
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_moved + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.03
