# SCAN SWAP
# Each flip-flop becomes its scan twin of the same drive. The router can't
# swap masters whose pin lists differ, so every flop is built anew under its
# own name. Scan data starts as a loop onto the flop's own output, and the
# stitch after global placement rewires it into chains.

set scan_twins {
  dfxtp  sdfxtp
  dfrtp  sdfrtp
  dfstp  sdfstp
  dfxbp  sdfxbp
  dfrbp  sdfrbp
  dfsbp  sdfsbp
  dfrtn  sdfrtn
  dfbbp  sdfbbp
  dfbbn  sdfbbn
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set missing {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
  if {![dict exists $scan_twins $kind]} {
    if {[string match {df*} $kind] || [string match {edf*} $kind]} {
      lappend missing [$inst getName]
    }
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$drive]
  if {$twin eq "NULL"} {
    lappend missing [$inst getName]
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  if {[dict exists $pins Q]} {
    set output [dict get $pins Q]
  } else {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

if {[llength $missing]} {
  error "flops without a scan twin: [lrange $missing 0 9]"
}
puts "Scan swap: $swapped flops"
