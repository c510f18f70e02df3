# OUTLINE
# Frozen with the RTL at 4,056 sites, 1,946.88 x 1,297.92 um: the smallest outline that gave the frozen
# netlist (800,325 um2 of cells and 511,413 um2 of macros) 53% over the core.
set frozen_sites 4056
