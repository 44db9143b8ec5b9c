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
# tie cells their load's name and a number.
set macro_names {}
foreach instance [$block getInsts] {
  if {[dict get $roles [[$instance getMaster] getName]] eq "block"} {
    lappend macro_names [regsub -all {[\[\].$^*+?(){}|\\]} [string map {\\ {}} [$instance getName]] {\\&}]
  }
}
set branch_pattern "^(([join $macro_names |])_(clock_delay|clk\[0-9\]+_clock)|reset_partitions)\[0-9\]*\$"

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

# Dropped kinds
set keys {}
foreach {key label pattern role} $kinds {
  lappend keys $key
}
set dropped {}
if {[info exists ::env(CENSUS_DROP)]} {
  set dropped $::env(CENSUS_DROP)
}
foreach key $dropped {
  if {$key ni $keys} {
    puts stderr "cell census: CENSUS_DROP names $key, which is no kind"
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

# CHECKS
# The flow's stage lines count cells without tap, fill and decap cells.
puts ""
puts [format "Synthesized netlist: %d standard cells, %.1f um2, and %d macros and partitions" \
  $netlist_cells $netlist_area $netlist_blocks]
puts [format "Under netlist names in the database: %d, %d of them on another master; gone since: %d" \
  $found $changed [expr {$netlist_cells - $found}]]
puts "Standard cells as the stage lines count them: $stage_cells"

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
