# vlsq top level, release 1.1 on the ECO revision: the functional ECO's own targets

kind = "block"
kit = "asap7"

# The functional ECO only adds cells: the freeze bit's two flops, their
# gates and any hold cells. No cell of release 1.0 moves, changes size or
# goes away.
[[goal]]
figure = "release_cells_changed"
value = "cells_moved + cells_resized + cells_removed"
max = 0

# Two flops and ten gates, with room for a few hold cells
[[goal]]
figure = "cells_added"
max = 16
