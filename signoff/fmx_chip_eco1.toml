# Issoudun-FMX chip, release 1.1: lock-loss counter as a functional ECO on release 1.0

include = ["signoff/fmx_chip.limits.toml", "signoff/fmx_chip.common.toml", "signoff/fmx_chip_eco1.frozen.toml"]
design = "designs/fmx_chip_eco1.json"

# The patched RTL's netlist, synthesized with the 1.0 settings, and the ECO'd layout
[files]
synth = "build/fmx_chip_eco1/synth.v"
def = "build/fmx_chip_eco1/final.def"
gds = "build/fmx_chip_eco1/final.gds"

# The ECO's own targets, on figures that sign-off measures. The [frozen] table and the
# bound on removed cells are generated from the ECO's record
[[goal]]
figure = "cells_moved"
max = 0

# The patch's 596 cells (25 registers and 571 gates), a leaf buffer for each 8 new
# registers (4), and the repair's buffers and hold cells, bounded at a tenth of the
# patch (60)
[[goal]]
figure = "cells_added"
max = 660

# The 928 nets whose pins the ECO changed (902 in the change and 26 in the repair), and
# half as many again for neighbours that the router rips up and routes anew
[[goal]]
figure = "nets_rerouted"
max = 1392

[[goal]]
figure = "die_area_um2"
max = 6553600

# Lock loss, counted in the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_wide_rx.u_loss_cross.request", "u_core.u_wide_rx.u_loss_cross.acknowledge"]
reason = "Request and acknowledge levels of the lock-loss counter's fmx_event_cross, added in release 1.1. Each is a register that holds until the far side answers."
