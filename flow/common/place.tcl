# PLACEMENT
source $::env(FLOW_COMMON)/setup.tcl
open_stage floorplan
read_constraints

# A tie cell that abuts some cells breaks the poly rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# FIRST PLACEMENT AND SCAN STITCH
global_placement -density $place_density
source $::env(FLOW_COMMON)/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# LEGAL PLACEMENT
# Repair puts a buffer on a group member's net into the member's group, and
# such buffers filled a region before its own flops stood legally in it.
# Buffers and inverters leave their groups before the legalizer runs.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $group removeInst $inst
    }
  }
}
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
