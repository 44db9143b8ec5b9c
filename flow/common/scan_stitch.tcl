# SCAN STITCH
# Chains follow the placement: the flops of a clock domain are split into
# columns of equal count, one chain each, and a chain runs down one half of
# its column and back up the other, so that it starts and ends near the
# pins. The caller sets scan_chains (clock port and its chain numbers),
# scan_never_last and scan_never_end (name patterns) and scan_band (um).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# The clock port and edge that reach a flop's clock pin, through clock gates,
# buffers and inverters
proc clock_source {iterm} {
  set edge rise
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return [list $what $edge] }
    if {$kind ne "pin"} break
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|dlybuf|clkdlybuf4s\d+)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing once a port is taken over, such as the tie and
# buffer behind a scan output that the RTL holds low
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} { return }
      lappend inputs [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead $input }
  }
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    error "no clock port found for [$inst getName]"
  }
  lassign $source port edge
  if {[regexp {__s?df[a-z]*n_} [[$inst getMaster] getName]]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  if {$edge ne "rise"} {
    error "[$inst getName] takes the falling edge of $port; the chains carry no lockup latches"
  }
  if {![dict exists $scan_chains $port]} {
    error "[$inst getName] is clocked by $port, which has no scan chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ORDER
set band_height $scan_band
set summary {}
dict for {port chains} $scan_chains {
  if {![dict exists $flops $port]} {
    error "no scan flops on $port"
  }
  set members [lsort -real -index 1 [dict get $flops $port]]
  set count [llength $chains]
  set total [llength $members]
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last [expr {($column + 1) * $total / $count - 1}]
    set strip [lrange $members $first $last]

    # Down the western half, up the eastern half, in serpentine bands
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
      set bands {}
      foreach flop $part {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
      }
      set keys [lsort -integer [dict keys $bands]]
      if {$direction eq "down"} { set keys [lreverse $keys] }
      set turn 0
      foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {$turn % 2} { set row [lreverse $row] }
        lappend order {*}$row
        incr turn
      }
    }

    # A chain must not end on a synchronizer's first stage, and neither
    # starts nor ends on a register whose clock is skewed on purpose: the
    # scan ports make the chain's ends port registers.
    for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
      set name [[lindex $order $end 0] getName]
      set blocked 0
      foreach pattern [concat $scan_never_last $scan_never_end] {
        if {[string match $pattern $name]} { set blocked 1 }
      }
      if {!$blocked} break
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    for {set start 0} {$start < [llength $order] - 1} {incr start} {
      set name [[lindex $order $start 0] getName]
      set blocked 0
      foreach pattern $scan_never_end {
        if {[string match $pattern $name]} { set blocked 1 }
      }
      if {!$blocked} break
    }
    set order [concat [list [lindex $order $start]] [lreplace $order $start $start]]

    # WIRING
    set chain [lindex $chains $column]
    set previous [port_net "scan_in\[$chain\]"]
    set names {}
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
      lappend names [$inst getName]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} { remove_dead $old }

    dict set summary $chain [list $port $names]
    puts "Scan chain $chain: $port, [llength $names] flops"
  }
}

set report [open $build/reports/scan_chains.txt w]
dict for {chain entry} $summary {
  lassign $entry port names
  puts $report "chain $chain clock $port length [llength $names]"
  foreach name $names { puts $report "  $name" }
}
close $report
