# OUTLINE
# Frozen with the RTL at 4,643 sites, 2,228.64 x 1,485.76 um: the smallest outline that gave the frozen
# netlist (1,104,394 um2 of cells and 620,180 um2 of macros at the floorplan) 53% over the core.
set frozen_sites 4643
