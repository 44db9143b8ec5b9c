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

# MEMORY CLOCK CELLS
source [file join [file dirname [info script]] memory_clocks.tcl]
keep_memory_clock_cells

# MEMORY CLOCK REGIONS
# Each memory's road word capture stands in a region along its dout1 pins,
# its delay chain and gate in one beside its port-1 clock pin on the same
# edge, its register read in one along its dout0 pins on the other edge,
# and its divider in one beside its port-0 clock pin there. A region takes
# the first three rows beyond the halo, four for the register read, whose
# gates come with its flops, so that the
# channel's other rows take the buffers of the nets that leave it: the
# legalizer keeps every cell outside a group out of the group's region. The
# scan swap builds the flops anew, so the regions are filled after it.
set region_rows 3
set row_height 2.72
set row_base [microns [[$block getCoreArea] yMin]]

# The box of a region beside the given pins of a memory, which must lie on
# its top or bottom edge, in microns
proc region_beside {memory pins reach {depth_rows 0}} {
  global row_height region_rows row_base
  if {$depth_rows == 0} {
    set depth_rows $region_rows
  }
  set inst [$::block findInst $memory]
  set box [$inst getBBox]
  set x0 1e9
  set x1 -1e9
  set edges {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set x0 [expr {min($x0, [microns [$pin_box xMin]])}]
    set x1 [expr {max($x1, [microns [$pin_box xMax]])}]
    if {[$pin_box yMax] == [$box yMax]} {
      lappend edges top
    } elseif {[$pin_box yMin] == [$box yMin]} {
      lappend edges bottom
    } else {
      error "$memory/$pin lies on neither the top nor the bottom edge"
    }
  }
  if {[llength [lsort -unique $edges]] != 1} {
    error "$memory: the pins $pins lie on different edges"
  }
  set x0 [expr {max($x0 - $reach, [microns [$box xMin]])}]
  set x1 [expr {min($x1 + $reach, [microns [$box xMax]])}]
  set depth [expr {$depth_rows * $row_height}]
  if {[lindex $edges 0] eq "top"} {
    set rows [expr {ceil(([microns [$box yMax]] + 10.0 - $row_base) / $row_height)}]
    set y0 [expr {$row_base + $rows * $row_height}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set rows [expr {floor(([microns [$box yMin]] - 10.0 - $row_base) / $row_height)}]
    set y1 [expr {$row_base + $rows * $row_height}]
    set y0 [expr {$y1 - $depth}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Row area inside a box, in um2
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
    set height [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set region_boxes {}
foreach wrapper [memory_wrappers] {
  set read_pins {}
  set register_pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend read_pins "dout1\[$bit\]"
    lappend register_pins "dout0\[$bit\]"
  }
  set register {}
  foreach entry [register_read_cells $wrapper] {
    lappend register [lindex $entry 1] [lindex $entry 2]
  }
  set read {}
  set shaper {}
  set divider {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$wrapper.u_divider.*" $name]} {
      lappend divider $inst
    } elseif {[string match "$wrapper.u_shaper.*" $name]} {
      lappend shaper $inst
    } elseif {[string match "$wrapper.*" $name] && $name ne "$wrapper.u_sram"} {
      lappend read $inst
    }
  }
  # Reach along the edge beyond the pins, in um
  foreach {suffix pins reach rows members} [list read $read_pins 15.0 3 $read shaper {clk1} 30.0 3 $shaper \
      register $register_pins 15.0 4 $register port0 {clk0} 30.0 3 $divider] {
    set name ${wrapper}_$suffix
    lassign [region_beside $wrapper.u_sram $pins $reach $rows] x0 y0 x1 y1
    set free [row_area $x0 $y0 $x1 $y1]
    set used [cell_area $members]
    # Half the rows stay free for the repairs' buffers, which join no group.
    if {$used > 0.5 * $free} {
      error [format "region %s: %.0f um2 of cells in %.0f um2 of rows" $name $used $free]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    lappend region_boxes [list $x0 $y0 $x1 $y1]
    puts [format "Region %s: %d cells, %.0f of %.0f um2, (%.2f %.2f) (%.2f %.2f)" $name \
      [llength $members] $used $free $x0 $y0 $x1 $y1]
  }
}

source [file join [file dirname [info script]] waypoints.tcl]

# The read regions lie in channels under soft blockages, in which the
# placer puts no cell of a group. Each blockage gives up the regions'
# boxes and keeps the rest of its area.
proc cut_box {piece box} {
  lassign $piece a0 b0 a1 b1
  lassign $box x0 y0 x1 y1
  if {$x0 >= $a1 || $x1 <= $a0 || $y0 >= $b1 || $y1 <= $b0} {
    return [list $piece]
  }
  set pieces {}
  if {$y0 > $b0} { lappend pieces [list $a0 $b0 $a1 $y0] }
  if {$y1 < $b1} { lappend pieces [list $a0 $y1 $a1 $b1] }
  set low [expr {max($b0, $y0)}]
  set high [expr {min($b1, $y1)}]
  if {$x0 > $a0} { lappend pieces [list $a0 $low $x0 $high] }
  if {$x1 < $a1} { lappend pieces [list $x1 $low $a1 $high] }
  return $pieces
}

proc overlaps {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b x0 y0 x1 y1
  expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}
}

set cut 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set whole [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set inside [lmap region_box $region_boxes { if {![overlaps $whole $region_box]} continue; set region_box }]
  if {![llength $inside]} continue
  set pieces [list $whole]
  foreach region_box $inside {
    set pieces [concat {*}[lmap piece $pieces { cut_box $piece $region_box }]]
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    create_blockage -region $piece -soft
  }
  incr cut
}
puts "Soft blockages cut around the memory clock regions: $cut"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
report_stage floorplan {} 0
