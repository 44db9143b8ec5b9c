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
# Registers whose clocks are skewed on purpose (the memories' dividers early,
# the capture registers late, the memory controllers on the divided clock's
# side) never start or end a chain, since sign-off holds port registers to
# the mean clock. A chain that began on a controller's address register
# stood 0.53 ns early at ss against 0.50.
set scan_never_end {*u_divider.* *road_word_q* *u_mem_ctrl_q*}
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

# The register that launches the reset branch to the partitions, and the
# setup slack that its earlier clock must leave on the branch, in ns
set reset_launch {u_clk_reset.retime2*}
set reset_margin 0.40

# How far a memory's shaped rise may lead its partition's registers. The
# partition's road outputs are budgeted from the mean of its registers, and
# the boundary check allows the memory clock pins 0.50 ns. The partition's
# view put its registers up to 0.1 ns earlier than the flat assembly did,
# and the smallest delay cell adds about 0.23 ns, so a lead of 0.40 left
# gaps too small to mend and three pins at 0.53 to 0.56 ns.
set memory_lead_limit 0.25

# Useful skew of each memory's capture registers, in ns at ss, as the setup
# check sees it: the registers' clock early, the shaper's input late. The
# read of port 1 runs from that input through the chain and gate (3.42 ns
# with the derate), the memory (5.19 ns on the ss view at 5%) and the flop's
# setup (0.50 ns at a 0.96 ns slew) to the next edge of clk, with 0.27 ns of
# uncertainty and 0.12 ns of pessimism removed, so it meets setup with the
# two clocks level. The skew adds 0.30 ns for the scatter of the read
# between reads at light loads, 0.25 ns for the 10% derate of a memory on
# its typical view alone, and the ECO's setup target and tolerance. It costs
# the road word's path to the partition as much, and hold at the capture
# about 0.3 ns at ff, against a word that stays 1.8 ns after the rise.
set capture_skew 0.80
set capture_tolerance 0.10

# The early clock of a capture register from its late arrival: the SDC's
# derates on cells and nets, 0.95 early and 1.05 late. Over the 4 to 5 ns of
# tree that the two clocks do not share, the early clock comes about 0.45 ns
# before the late one.
set capture_early_ratio [expr {0.95 / 1.05}]

# Slew of a clock pin behind a delay cell that the clock tree stage or the
# ECO adds, at ss, so that it stays within 150 ps at the typical corner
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
