# ROAD WORD WAYPOINTS
# Each of the plan's waypoint boxes takes a repeater for every road word of
# its memory, on the wire from the capture register to the partition pin,
# in a region of the box's own. Global routing then brings the word down
# through the box, as the plan routes it. The repeaters are kept from
# resizing and removal, so that no later repair undoes the route.
set waypoint_cell sky130_fd_sc_hd__buf_8

foreach entry [expr {[info exists plan_waypoints] ? $plan_waypoints : {}}] {
  lassign $entry wrapper x0 y0 x1 y1
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match "$wrapper.road_word_q*" [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getInst] isBlock]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loads] != 32} {
    error "waypoints of $wrapper: [llength $loads] road words reach a partition"
  }

  set name ${wrapper}_waypoints
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set index 0
  foreach load [lsort -dictionary $loads] {
    set cell [insert_buffer -buffer_cell $waypoint_cell -load_pins [get_pins [string map {[ \\[ ] \\]} $load]] \
      -buffer_name $wrapper.waypoint$index -net_name $wrapper.waypoint$index]
    set inst [$block findInst [get_full_name $cell]]
    $inst setDoNotTouch 1
    $group addInst $inst
    incr index
  }
  lappend region_boxes [list $x0 $y0 $x1 $y1]
  puts [format "Region %s: %d repeaters, (%.2f %.2f) (%.2f %.2f)" $name $index $x0 $y0 $x1 $y1]
}

