# PLACEMENT
# The hub gathers where the corridor's foot meets the southeast pair's
# channel. A target of 0.30 spread it no better than 0.40 and left more
# gcells over the router's adjusted capacity.
set place_density 0.40

# A candidate outline's plan may ask for its own density.
if {[file exists $build/floorplan_plan.tcl]} {
  source $build/floorplan_plan.tcl
  if {[info exists plan_place_density]} {
    set place_density $plan_place_density
  }
}

# SCAN
# Three chains on clk and one on cfg_clk. A chain never ends on the first
# stage of a synchronizer, which would then load from two domains.
set scan_chains {clk {0 1 2} cfg_clk {3}}
set scan_never_last {*stage1* *capture1*}
set scan_band 20.0

# CLOCK TREE AND REPAIR
# Limits of the builder's skew, of a partition's registers against the
# top's, of a memory clock against its aim and of a top register on a
# partition's port path against the partition's registers, in ns
set clock_max_skew 0.15
set partition_tolerance 0.03
set memory_tolerance 0.03
set register_tolerance 0.10
set memory_max_slew 0.30

# Slew of a clock pin behind a delay cell that the ECO adds, at ss, so that
# it stays within 150 ps at the typical corner
set clock_delay_max_slew 0.20

# The ECO widens the drivers of pins within this share of the slew limit,
# since sign-off's extraction read up to 8% more slew on long nets. Buffers
# added for such a margin cost the memory address paths 0.3 ns.
set eco_slew_margin 0.10
set hold_margin 0.1

# ROUTING
# The top routes on met1 to met5. Over the partitions and memories only met5
# is free.
set top_layer met5
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15 met5 0.15}
