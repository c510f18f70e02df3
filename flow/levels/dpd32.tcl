# OUTLINE
# Not frozen: until the RTL freeze of the 32-bin level the floorplan sizes the die from the netlist.
set frozen_sites {}
