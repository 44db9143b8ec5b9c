# INPUTS
# CENSUS_DB is a database or DEF of the top, CENSUS_SYNTH its synthesized
# netlist, CENSUS_OUT the TSV. CENSUS_LEFS replaces the default views, and
# CENSUS_DROP leaves out kinds by key, which must make the census fail.
foreach name {CENSUS_DB CENSUS_SYNTH} {
  if {![info exists ::env($name)]} {
    puts stderr "cell census: $name is not set"
    exit 2
  }
}
set design_file [file normalize $::env(CENSUS_DB)]
set netlist $::env(CENSUS_SYNTH)

# LIBRARIES
# The macros' views sit beside the level's folder, in build/ as in a release.
if {[info exists ::env(CENSUS_LEFS)]} {
  set lefs $::env(CENSUS_LEFS)
} else {
  if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "cell census: set FLOW_HOME or CENSUS_LEFS"
    exit 2
  }
  set kit $::env(FLOW_HOME)/platforms/sky130hd/lef
  set build [file dirname [file dirname $design_file]]
  set lefs [concat [list $kit/sky130_fd_sc_hd.tlef $kit/sky130_fd_sc_hd_merged.lef] \
    [lsort [glob -nocomplain $build/sram/*.lef $build/top_views/*.lef]]]
}
foreach lef $lefs {
  read_lef $lef
}

# DATABASE
# Where a database's schema is newer than this OpenROAD reads, the DEF that
# the stage wrote beside it holds the same cells.
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]

# MASTERS
# A buffer or inverter has one signal input and one output, a tie cell
# outputs only.
set roles {}
set areas {}
set families {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    # Signal pins
    set inputs 0
    set outputs 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      switch [$pin getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs; incr outputs }
      }
    }

    # Role
    set type [$master getType]
    if {[$master isBlock]} {
      set role block
    } elseif {[$master isFiller]} {
      set role fill
    } elseif {$type eq "CORE_WELLTAP"} {
      set role tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
      set role diode
    } elseif {$inputs == 0 && $outputs == 0} {
      set role decap
    } elseif {$inputs == 0} {
      set role tie
    } elseif {$inputs == 1 && $outputs == 1} {
      set role buffer
    } else {
      set role logic
    }

    # Area and family
    set name [$master getName]
    dict set roles $name $role
    dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / $units_per_micron / $units_per_micron}]
    regsub {^.*__} $name {} family
    regsub {_[0-9]+$} $family {} family
    dict set families $name $family
  }
}

# SYNTHESIZED NETLIST
# Escaped names lose their backslashes here and in the database, where DEF
# keeps them before brackets.
set source [open $netlist]
set synthesized {}
while {[gets $source line] >= 0} {
  if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} continue
  if {$master in {module input output inout wire assign}} continue
  dict set synthesized [string map {\\ {}} $name] $master
}
close $source

# Netlist totals
set netlist_cells 0
set netlist_area 0.0
set netlist_blocks 0
dict for {name master} $synthesized {
  if {![dict exists $roles $master]} {
    puts stderr "cell census: $netlist instantiates $master, which no LEF holds"
    exit 1
  }
  if {[dict get $roles $master] eq "block"} {
    incr netlist_blocks
    continue
  }
  incr netlist_cells
  set netlist_area [expr {$netlist_area + [dict get $areas $master]}]
}

# KINDS
# Prefixes of the tools as found in the stages' databases, and those of
# flow/*/cts.tcl and eco.tcl. Clock branch cells take their macro's name,
# or their memory wrapper's for the capture registers' clock, tie cells
# their load's name and a number.
set macro_names {}
foreach instance [$block getInsts] {
  if {[dict get $roles [[$instance getMaster] getName]] eq "block"} {
    lappend macro_names [regsub -all {[\[\].$^*+?(){}|\\]} [string map {\\ {}} [$instance getName]] {\\&}]
  }
}
set branch_pattern "^(([join $macro_names |])_(clock_delay|clk\[0-9\]+_clock)|u_road_ram_q\[0-9\]+_l\[0-9\]+\\.capture_(clock|delay)|reset_partitions)\[0-9\]*\$"

set kinds [list \
  synthesized {synthesized logic} netlist same \
  resized {synthesized logic, resized} netlist resized \
  scan {scan flops swapped in} netlist scan \
  port {port buffers} {^(input|output)[0-9]+$} buffer \
  design {design repair buffers} {^(load_slew|max_cap)[0-9]+$} buffer \
  timing {timing buffers (placement, setup)} {^rebuffer[0-9]+$} buffer \
  remap {setup repair, rebuilt logic} {^remap[0-9]+$} any \
  hold {hold buffers} {^hold[0-9]+$} buffer \
  tree {clock tree buffers} {^clkbuf_} buffer \
  branch {clock branch buffers} $branch_pattern buffer \
  waypoint {road word waypoints} {^u_road_ram_q[0-9]+_l[0-9]+\.waypoint[0-9]+$} buffer \
  eco_clock {ECO clock delay cells} {^eco_clock_delay[0-9]+$} buffer \
  eco_hold {ECO hold delay cells} {^eco[a-z0-9]*_hold[0-9]+$} buffer \
  eco_antenna {ECO memory pin buffers} {^eco_antenna[0-9]+$} buffer \
  eco_repeater {ECO slew repeaters} {^eco_repeater[0-9]+$} buffer \
  diode {antenna diodes} {^ANTENNA_[0-9]+$} diode \
  antenna_buffer {antenna repeaters} {^antbuf[0-9]+$} buffer \
  antenna_load {antenna load gates} {^antload[0-9]+$} buffer \
  tie {tie cells} {_[0-9]+$} tie \
  tap {tap cells} {^TAP_} tap \
  fill {fill cells} {^FILLER_} fill \
  decap {decap cells} {^FILLER_} decap \
]
set rows [concat $kinds {other other {} {}}]

# SIGNAL GROUPS
# The buffers and inverters of these kinds are also counted by the signal
# group that they serve. One that serves several groups is counted in the
# first of them in this list.
set grouped_kinds {port design timing waypoint hold eco_hold eco_antenna eco_repeater antenna_buffer antenna_load}
set groups {
  map {map and mask}
  road {road words}
  register {register port}
  candidates {candidates}
  tracks {tracks}
  segment {segment input}
  resets {resets}
  test {test}
  clock {clock loads}
}

# A pin at either end of a buffer chain, as instance/pin or as a port's
# name, takes the first rule that it meets, so the scan and reset pins of a
# module's registers go to test and resets. The partitions' sl_mask stands
# with the map, as on their pin edge. No rule takes a clock pin, since the
# clock tree is counted apart, and a layout buffer that reaches one fails
# the census.
set group_rules {
  scan_pins          test       {/(SCD|SCE)$}
  test_ports         test       {^(test_mode|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$}
  partition_test     test       {^u_quadrant[0-3]/(test_mode|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$}
  reset_pins         resets     {/(RESET_B|SET_B)$}
  reset_ports        resets     {^(rst_n|cfg_rst_n)$}
  partition_reset    resets     {^u_quadrant[0-3]/rst_n$}
  reset_sync         resets     {^u_(clk|cfg)_reset\.}
  partition_map      map        {^u_quadrant[0-3]/(map_valid|map_last|map_slot\[[0-9]+\]|map_data\[[0-9]+\]|sl_mask\[[0-9]+\])$}
  distribute         map        {^u_distribute\.}
  partition_road     road       {^u_quadrant[0-3]/(road_read|road_word\[[0-9]+\]|road_def\[[0-9]+\])$}
  memory_port1       road       {^u_road_ram_q[0-3]_l[0-2]\.u_sram/(csb1|addr1\[[0-9]+\]|dout1\[[0-9]+\])$}
  memory_capture     road       {^u_road_ram_q[0-3]_l[0-2]\.road_word_q\[[0-9]+\]}
  road_port          road       {^u_road_port[0-3]\.}
  memory_port0       register   {^u_road_ram_q[0-3]_l[0-2]\.u_sram/(csb0|web0|(wmask0|addr0|din0|dout0)\[[0-9]+\])$}
  memory_divider     register   {^u_road_ram_q[0-3]_l[0-2]\.u_divider\.}
  register_ports     register   {^cfg_(req|we|ack|(addr|wdata|rdata)\[[0-9]+\])$}
  register_logic     register   {^u_(cfg_port|regfile|mem_ctrl_q[0-3]_l[0-2])\.}
  partition_cand     candidates {^u_quadrant[0-3]/(cand_valid|cand_data\[[0-9]+\])$}
  merge_output       tracks     {^u_merge\.trk_(valid|data)}
  track_ports        tracks     {^trk_(valid|data\[[0-9]+\])$}
  merge              candidates {^u_merge\.}
  segment_ports      segment    {^seg_(valid|data\[[0-9]+\])$}
  input_stage        segment    {^u_input_stage\.}
}

# Dropped kinds and group rules
set keys {}
foreach {key label pattern role} $kinds {
  lappend keys $key
}
set rule_keys {}
foreach {key group pattern} $group_rules {
  lappend rule_keys $key
}
set dropped {}
if {[info exists ::env(CENSUS_DROP)]} {
  set dropped $::env(CENSUS_DROP)
}
foreach key $dropped {
  if {$key ni $keys && $key ni $rule_keys} {
    puts stderr "cell census: CENSUS_DROP names $key, which is no kind or group rule"
    exit 2
  }
}

# Rules in order
set rules {}
foreach {key label pattern role} $kinds {
  if {$pattern ne "netlist" && $key ni $dropped} {
    lappend rules $key $pattern $role
  }
}

# CLASSIFICATION
# A cell under its netlist name is synthesized logic, kept, resized or on
# the scan twin of its flop (flow/common/scan_swap.tcl). Any other cell
# takes the first rule that its name and role meet.
set tally {}
set grouped_buffers {}
set rtl_names {}
set blocks 0
set block_area 0.0
set instances 0
set found 0
set changed 0
foreach instance [$block getInsts] {
  incr instances
  set master [[$instance getMaster] getName]
  set role [dict get $roles $master]
  if {$role eq "block"} {
    incr blocks
    set block_area [expr {$block_area + [dict get $areas $master]}]
    continue
  }
  set name [string map {\\ {}} [$instance getName]]

  # Netlist names
  set kind other
  if {[dict exists $synthesized $name]} {
    incr found
    set original [dict get $synthesized $name]
    if {$master eq $original} {
      set kind synthesized
    } elseif {[regexp {^(.*__)(df[a-z]*)_[0-9]+$} $original -> library flop]
              && [string match ${library}s${flop}_* $master]} {
      set kind scan
      incr changed
    } else {
      set kind resized
      incr changed
    }
    if {$kind in $dropped} {
      set kind other
    }
  }

  # Name rules
  if {$kind eq "other"} {
    foreach {key pattern rule_role} $rules {
      if {($rule_role eq $role || $rule_role eq "any") && [regexp $pattern $name]} {
        set kind $key
        break
      }
    }
  }

  # Buffers for the signal groups, and cells that keep a name of the RTL
  if {$role eq "buffer" && $kind in $grouped_kinds} {
    lappend grouped_buffers $instance $kind
  }
  if {$kind in {synthesized resized scan} && ![regexp {^_[0-9]+_$} $name]} {
    dict set rtl_names $name 1
  }

  # Name pattern
  if {$kind in {synthesized resized scan}} {
    regsub {\..*$} $name {.*} name
  }
  regsub -all {[0-9]+} $name N pattern
  dict incr tally [list $kind $pattern $master]
}

# Kind totals
set counts {}
set kind_areas {}
set listing {}
dict for {entry cells} $tally {
  lassign $entry kind pattern master
  dict incr counts $kind $cells
  if {![dict exists $kind_areas $kind]} {
    dict set kind_areas $kind 0.0
  }
  dict set kind_areas $kind [expr {[dict get $kind_areas $kind] + $cells * [dict get $areas $master]}]
  set family [dict get $families $master]
  if {![dict exists $listing $kind $pattern $family]} {
    dict set listing $kind $pattern $family 0
  }
  dict set listing $kind $pattern $family [expr {[dict get $listing $kind $pattern $family] + $cells}]
}

# TABLE
set table [list [list kind cells "area um2"]]
set total 0
set total_area 0.0
set stage_cells 0
foreach {key label pattern role} $rows {
  set cells 0
  set area 0.0
  if {[dict exists $counts $key]} {
    set cells [dict get $counts $key]
    set area [dict get $kind_areas $key]
  }
  lappend table [list $label $cells [format %.1f $area]]
  incr total $cells
  set total_area [expr {$total_area + $area}]
  if {$key ni {tap fill decap}} {
    incr stage_cells $cells
  }
}
lappend table [list {standard cells} $total [format %.1f $total_area]]
lappend table [list {macros and partitions} $blocks [format %.1f $block_area]]

# Standard output
puts ""
puts "Cell census of $design_file"
foreach row $table {
  puts [format "%-38s %8s %14s" {*}$row]
}

# TSV file
if {[info exists ::env(CENSUS_OUT)]} {
  set out [open $::env(CENSUS_OUT) w]
  foreach row $table {
    puts $out [join $row \t]
  }
  close $out
}

# NAME PATTERNS
# Netlist names by their first level, digits as N
puts ""
puts [format "%-16s %-40s %8s  %s" kind pattern cells masters]
foreach {key label pattern role} $rows {
  if {![dict exists $listing $key]} continue
  set patterns {}
  dict for {pattern masters} [dict get $listing $key] {
    lappend patterns $pattern [tcl::mathop::+ {*}[dict values $masters]]
  }
  foreach {pattern cells} [lsort -stride 2 -index 1 -integer -decreasing $patterns] {
    set masters [lsort -stride 2 -index 1 -integer -decreasing [dict get $listing $key $pattern]]
    set shown [lmap {family count} [lrange $masters 0 15] { string cat $family:$count }]
    if {[llength $masters] > 16} {
      lappend shown "and [expr {[llength $masters] / 2 - 8}] more"
    }
    puts [format "%-16s %-40s %8d  %s" $key $pattern $cells [join $shown " "]]
  }
}

# BUFFER CHAINS
# A chain runs through every cell of one input and one output, the
# synthesized ones included, from the pin that drives it to the pins that it
# loads. Diodes are no load, and an antenna load gate, whose output is open,
# adds none.
proc signal_pins {instance direction} {
  set pins {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_term {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc chain_driver {net} {
  global roles drivers_by_net
  set id [$net getId]
  if {![dict exists $drivers_by_net $id]} {
    set term ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set term [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
      set instance [$iterm getInst]
      set term [pin_term $iterm]
      if {[dict get $roles [[$instance getMaster] getName]] eq "buffer"} {
        set input [lindex [signal_pins $instance INPUT] 0]
        if {[$input getNet] ne "NULL"} {
          set term [chain_driver [$input getNet]]
        }
      }
    }
    dict set drivers_by_net $id $term
  }
  return [dict get $drivers_by_net $id]
}

proc chain_loads {net} {
  global roles loads_by_net
  set id [$net getId]
  if {![dict exists $loads_by_net $id]} {
    set terms {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend terms [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      set instance [$iterm getInst]
      switch [dict get $roles [[$instance getMaster] getName]] {
        diode - tap - fill - decap {}
        buffer {
          set output [lindex [signal_pins $instance OUTPUT] 0]
          if {[$output getNet] ne "NULL"} {
            lappend terms {*}[chain_loads [$output getNet]]
          }
        }
        default {
          lappend terms [pin_term $iterm]
        }
      }
    }
    dict set loads_by_net $id [lsort -unique $terms]
  }
  return [dict get $loads_by_net $id]
}

# Group of one end of a chain
set group_order [dict keys $groups]
set active_rules {}
foreach {key group pattern} $group_rules {
  if {$key ni $dropped} {
    lappend active_rules $key $group $pattern
  }
}
set term_rules {}
set term_groups {}
proc term_group {term} {
  global active_rules term_rules term_groups
  if {![dict exists $term_groups $term]} {
    dict set term_groups $term ""
    foreach {key group pattern} $active_rules {
      if {[regexp $pattern $term]} {
        dict set term_groups $term $group
        dict set term_rules $term $key
        break
      }
    }
  }
  return [dict get $term_groups $term]
}

# A port, a pin of a macro or partition, or a cell under its RTL name must
# meet a rule. An unnamed gate of synthesis or repair meets none.
set block_names {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set block_names [string map {\\ {}} [$instance getName]] 1
  }
}
proc is_named {term} {
  global block_names rtl_names
  set slash [string last / $term]
  if {$slash < 0} {
    return 1
  }
  set owner [string range $term 0 [expr {$slash - 1}]]
  return [expr {[dict exists $block_names $owner] || [dict exists $rtl_names $owner]}]
}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# A buffer takes the first group that its loads reach. A load that meets no
# rule serves the driver's group, and a buffer without loads takes that too.
set drivers_by_net {}
set loads_by_net {}
set group_cells {}
set group_areas {}
set unmatched {}
foreach {instance kind} $grouped_buffers {
  set input [lindex [signal_pins $instance INPUT] 0]
  set output [lindex [signal_pins $instance OUTPUT] 0]
  set driver ""
  if {[$input getNet] ne "NULL"} {
    set driver [chain_driver [$input getNet]]
  }
  set loads {}
  if {[$output getNet] ne "NULL"} {
    set loads [chain_loads [$output getNet]]
  }

  # An antenna load gate on a clock net only adds gate area to it, so it
  # serves the clock. Any other layout buffer that reaches a clock port
  # stands in the clock's path and fails.
  if {$kind eq "antenna_load" && [regexp {^(clk|cfg_clk)$} $driver] && ![llength $loads]} {
    dict incr group_cells [list clock eco]
    dict incr group_cells [list total eco]
    set area [dict get $areas [[$instance getMaster] getName]]
    foreach key {clock total} {
      dict set group_areas $key [expr {[value_or $group_areas $key 0.0] + $area}]
    }
    continue
  }

  # Group
  set driver_group [term_group $driver]
  set served {}
  foreach term $loads {
    set group [term_group $term]
    lappend served [expr {$group eq "" ? $driver_group : $group}]
  }
  if {![llength $loads]} {
    lappend served $driver_group
  }
  set chosen other
  foreach group $group_order {
    if {$group in $served} {
      set chosen $group
      break
    }
  }

  # Named ends that no rule takes
  foreach term [concat [list $driver] $loads] {
    if {$term ne "" && [term_group $term] eq "" && [is_named $term]} {
      dict set unmatched $term 1
    }
  }

  set column [expr {$kind in {port design timing hold} ? $kind : "eco"}]
  dict incr group_cells [list $chosen $column]
  dict incr group_cells [list total $column]
  set area [dict get $areas [[$instance getMaster] getName]]
  foreach key [list $chosen total] {
    dict set group_areas $key [expr {[value_or $group_areas $key 0.0] + $area}]
  }
}

# Group table
set columns {port design timing hold eco}
set group_table [list [list group port design timing hold {ECO, antenna} cells "area um2"]]
foreach {key label} [concat $groups {other {other logic} total {layout buffers}}] {
  set row [list $label]
  set cells 0
  foreach column $columns {
    set count [value_or $group_cells [list $key $column] 0]
    lappend row $count
    incr cells $count
  }
  lappend row $cells [format %.1f [value_or $group_areas $key 0.0]]
  lappend group_table $row
}
set grouped_cells [lindex $group_table end end-1]

puts ""
foreach row $group_table {
  puts [format "%-16s %7s %7s %7s %7s %12s %7s %11s" {*}$row]
}
if {[info exists ::env(CENSUS_GROUPS_OUT)]} {
  set out [open $::env(CENSUS_GROUPS_OUT) w]
  foreach row $group_table {
    puts $out [join $row \t]
  }
  close $out
}

# Pins at the chains' ends by rule
set rule_pins {}
dict for {term key} $term_rules {
  dict incr rule_pins $key
}
puts ""
puts [format "%-18s %-12s %6s" rule group pins]
foreach {key group pattern} $active_rules {
  puts [format "%-18s %-12s %6d" $key $group [value_or $rule_pins $key 0]]
}

# CHECKS
# The flow's stage lines count cells without tap, fill and decap cells.
puts ""
puts [format "Synthesized netlist: %d standard cells, %.1f um2, and %d macros and partitions" \
  $netlist_cells $netlist_area $netlist_blocks]
puts [format "Under netlist names in the database: %d, %d of them on another master; gone since: %d" \
  $found $changed [expr {$netlist_cells - $found}]]
puts "Standard cells as the stage lines count them: $stage_cells"
puts [format "Layout buffers by signal group: %d, %d of them in other logic" \
  $grouped_cells [lindex $group_table end-1 end-1]]

set failures {}
if {[dict exists $counts other]} {
  set patterns {}
  dict for {pattern masters} [dict get $listing other] {
    lappend patterns "$pattern ([tcl::mathop::+ {*}[dict values $masters]])"
  }
  lappend failures "[dict get $counts other] cells of no kind: [join $patterns {, }]"
}
if {$total + $blocks != $instances} {
  lappend failures "the kinds hold $total standard cells and $blocks macros, the database $instances instances"
}
set layout_buffers 0
foreach key $grouped_kinds {
  incr layout_buffers [value_or $counts $key 0]
}
if {$grouped_cells != $layout_buffers} {
  lappend failures "the signal groups hold $grouped_cells buffers, their kinds $layout_buffers"
}
if {[dict size $unmatched]} {
  set patterns {}
  foreach term [dict keys $unmatched] {
    regsub -all {[0-9]+} $term N pattern
    dict incr patterns $pattern
  }
  set shown [lmap {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $patterns] { string cat "$pattern ($count)" }]
  lappend failures "[dict size $unmatched] named pins at the ends of buffer chains meet no group rule: [join [lrange $shown 0 11] {, }]"
}
if {$found > $netlist_cells} {
  lappend failures "$found cells carry netlist names, more than the $netlist_cells of the netlist"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts stderr "cell census: $failure"
  }
  exit 1
}
puts "Census complete: $total standard cells of [llength $keys] kinds, $blocks macros and partitions"
