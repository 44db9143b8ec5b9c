# Sourced by the floorplan stage once the macros are placed

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on met1, upright straps on met4 where the top has rows, and level
# straps on met5 across the whole L, over the macros too. The met5 straps
# carry the supply in from the die's west and east edges, so they are wide:
# the northwest arm is fed from the west alone.
set strap4_width 1.6
set strap4_pitch 55.2
set strap5_width 10.0
set strap5_pitch 102.0
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width $strap4_width -pitch $strap4_pitch \
  -offset [expr {$strap4_pitch / 4}] -spacing [expr {$strap4_pitch / 2 - $strap4_width}]
add_pdn_stripe -grid top -layer met5 -width $strap5_width -pitch $strap5_pitch \
  -offset [expr {$strap5_pitch / 4}] -spacing [expr {$strap5_pitch / 2 - $strap5_width}] \
  -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# MACRO GRIDS
# The memories' supply pins are upright met4 bars along their west and east
# edges, the partitions' are their met4 straps. The met5 straps crossing
# them are joined to them.
define_pdn_grid -name memories -macro -cells $memory_master -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}
define_pdn_grid -name partitions -macro -cells $partition_master \
  -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

pdngen

# FEED
# The chip's ring meets the met5 straps where they end on the west and east
# edges of the die. Those ends are the supply pins, so that the drop is
# measured from the L's outer edges and not from every strap.
set feed_length 10.0
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  set feeds 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      foreach {edge inward} [list [$die xMin] 1 [$die xMax] -1] {
        if {[$wire xMin] != $edge && [$wire xMax] != $edge} continue
        set x1 [expr {$edge + $inward * round($feed_length * $dbu)}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [expr {min($edge, $x1)}] [$wire yMin] [expr {max($edge, $x1)}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  if {!$feeds} {
    error "no met5 strap of $name reaches the die's edge"
  }
  puts "$name: $feeds feed pins"
}
