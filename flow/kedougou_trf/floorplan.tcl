source $::env(FLOW_COMMON)/setup.tcl

read_libraries
read_physical
read_verilog $build/synth.v
link_design $level
read_constraints
source $::env(FLOW_SET_RC)
set_dont_use $::env(FLOW_DONT_USE)

# MARGINS
# The plan script derives the box and every macro from these, the package's
# lane count and the views of the memory and the partition. The banks' plan
# (scripts/floorplan_bank.py) reads the margins, the memory gap and the pair
# channel, and keeps its other stretches itself. The rest serve release
# 1.0's plan, scripts/floorplan_budget.py.
set margin_x 10.12          ;# die edge to core, for the pins
set margin_y 10.88
set west_column 80.0        ;# words of u_quadrant0's lower memories, up to its pins
set east_column 80.0        ;# the same for u_quadrant1, and half the track pins
set corridor 540.0          ;# the northwest pair's window nets, down to the hub
set north_pin_channel 80.0
set row_band 80.0           ;# port 0 of the upper row, between the northwest rows
set south_pin_channel 360.0 ;# the southeast pair's shared corridor, west to the hub
set port0_band 80.0         ;# controllers of the memories that face it
set southeast_band 200.0    ;# the same under the notch, with the row's port 0 on its way west
set bottom_band 140.0       ;# the same under the bottom row
set bottom_west_column 20.0 ;# port-0 side pins of the bottom row
set southeast_west_gap 10.0 ;# notch's corner line to u_quadrant2
set memory_gap 60.0
set beside_gap 100.0        ;# port 0 of the memory beside u_quadrant3, up to the pin channel
set east_edge 10.0
set pair_channel 20.0

# PLAN
set macro_lefs $::env(FLOW_MACRO_LEFS)
set partition_lef [lsearch -inline -glob $macro_lefs */trf_quadrant.lef]
set memory_lef [lsearch -inline -glob $macro_lefs */sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set budget [file join [file dirname [info script]] .. .. scripts floorplan_budget.py]
# The make files name the plan script. Without one, release 1.0's is used.
if {[info exists ::env(FLOW_TOP_PLAN)]} {
  set budget [file join [file dirname [info script]] .. .. scripts $::env(FLOW_TOP_PLAN)]
}
set plan $build/floorplan_plan.tcl
exec $python $budget --floorplan [info script] --partition $partition_lef --sram-lef $memory_lef \
  --tcl $plan > $build/reports/floorplan_budget.txt
source $plan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set memory_master sky130_sram_1kbyte_1rw1r_32x256_8
set partition_master trf_quadrant

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Every memory and partition of the netlist has exactly one planned place.
foreach entry $plan_macros {
  lassign $entry name orient x y
  set planned($name) [list $orient $x $y]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $memory_master && $master ne $partition_master} continue
  if {![regexp {^(u_road_ram_q[0-9]+_l[0-9]+|u_quadrant[0-9]+)\y} [$inst getName] -> name]
      || ![info exists planned($name)] || [info exists macro($name)]} {
    error "[$inst getName] ($master) has no place of its own in the plan"
  }
  set macro($name) $inst
}
foreach name [array names planned] {
  if {![info exists macro($name)]} {
    error "the plan places $name, which the netlist lacks"
  }
}

# BOX
lassign $plan_die die_x0 die_y0 die_x1 die_y1
lassign $plan_core core_x0 core_y0 core_x1 core_y1
lassign $plan_notch notch_x notch_y
puts [format "Die %.2f x %.2f um, notch above y = %.2f and east of x = %.2f" $die_x1 $die_y1 $notch_y $notch_x]
initialize_floorplan -site unithd -die_area $plan_die -core_area $plan_core
make_tracks

# NOTCH
# The die is a rectangle. Its northeast quarter holds no rows and no top
# wiring, so that the layout is an L.
set notch [list [dbu $notch_x] [dbu $notch_y] [dbu $die_x1] [dbu $die_y1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $notch 1] || [$box xMax] <= [lindex $notch 0]} continue
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {([lindex $notch 0] - $origin_x) / [$row getSpacing]}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [dbu 0.46]
}
odb::dbBlockage_create $block {*}$notch

# The wiring keeps 1 um off the notch's edges, so that the rail along its
# south edge stays whole.
set wiring [list [expr {[lindex $notch 0] + [dbu 1.0]}] [expr {[lindex $notch 1] + [dbu 1.0]}] \
  [lindex $notch 2] [lindex $notch 3]]
foreach layer {li1 met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$wiring
}

# PLACEMENT
foreach entry $plan_macros {
  lassign $entry name orient x y
  place_macro -macro_name [$macro($name) getName] -orientation $orient -exact -location [list $x $y]
}

# HALOS AND CHANNELS
# Rows end 10 um from every macro, and a stretch of row under 14 um is
# dropped, since it would get no tap.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0 -row_min_width 14

# Corridors, pin channels, gaps and columns take only the router's
# buffers, so that the placer keeps logic out of the wires' way.
foreach entry $plan_channels {
  lassign $entry name x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# FENCES
# A plan may keep a memory controller's registers in the rows beyond its
# memory's port-0 edge: its read data come half a cycle after the clock,
# and the placer would otherwise draw it towards the register file.
if {[info exists plan_fences]} {
  foreach entry $plan_fences {
    lassign $entry name x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "$name.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {!$members} {
      error "fence $name holds no instance"
    }
    puts "fence $name: $members instances"
  }
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN SWAP
set scan_enable scan_en
source $::env(FLOW_COMMON)/scan_swap.tcl

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
report_stage floorplan {} 0
