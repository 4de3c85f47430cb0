# Frozen base for a metal-only ECO on the final layout, included by the ECO's
# own configuration (eco/README.rst). The listed layers are held with the
# other keys, so they name the top metals above the ECO's routing.
[frozen]
start = "build/ins/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on the spare cells of the final layout, whose base layers are frozen"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
