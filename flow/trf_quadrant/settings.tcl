# FLOORPLAN
# The outline is frozen for the top's floorplan. It was sized from the
# synthesis at three lanes, 161,658 um2 with every flop at its scan twin's
# size, at 60% utilization: die 528.54 x 530.40 um.
set core_width 519.34
set core_height 519.52

# PLACEMENT
set place_density 0.72

# SCAN
# Two chains on clk, one for each half of the core
set scan_chains {clk {0 1}}
set scan_never_last {}
set scan_never_end {}
set scan_band 20.0

# CLOCK TREE AND REPAIR
set hold_margin 0.1

# ROUTING
# The partition keeps met5 free for the top. Capacity is held back on the
# lower layers, which the cells' pins and rails crowd.
set top_layer met4
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
