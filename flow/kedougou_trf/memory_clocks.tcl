# MEMORY PORT CLOCKS
# Each road memory's wrapper shapes port 1's clock with a delay chain and a
# gate, and divides port 0's clock behind a buffer. These cells are the
# RTL's own, by name and master, and the layout must keep them so: the
# chain's delay is the shaped clock's high phase.
set memory_clock_cells {
  u_shaper.u_delay0  sky130_fd_sc_hd__clkdlybuf4s50_1
  u_shaper.u_delay1  sky130_fd_sc_hd__clkdlybuf4s50_1
  u_shaper.u_delay2  sky130_fd_sc_hd__clkdlybuf4s50_1
  u_shaper.u_delay3  sky130_fd_sc_hd__clkdlybuf4s25_1
  u_shaper.u_gate    sky130_fd_sc_hd__and2b_1
  u_divider.u_buffer sky130_fd_sc_hd__clkbuf_2
}

# Nets between the chain's cells and from the gate and the buffer to the
# memory, by the pin that drives each, and the pin that each one feeds
set memory_clock_nets {
  u_shaper.u_delay0/X  u_shaper.u_delay1/A
  u_shaper.u_delay1/X  u_shaper.u_delay2/A
  u_shaper.u_delay2/X  u_shaper.u_delay3/A
  u_shaper.u_delay3/X  u_shaper.u_gate/A_N
  u_shaper.u_gate/X    u_sram/clk1
  u_divider.u_buffer/X u_sram/clk0
}

# The wrappers of the memories, by the memory instances that they hold
proc memory_wrappers {} {
  set wrappers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      set name [$inst getName]
      if {![string match *.u_sram $name]} {
        error "memory $name stands outside a wrapper"
      }
      lappend wrappers [string range $name 0 end-7]
    }
  }
  if {![llength $wrappers]} {
    error "no road memory found"
  }
  return [lsort $wrappers]
}

proc memory_clock_iterm {wrapper pin} {
  lassign [split $pin /] cell terminal
  set inst [[ord::get_db_block] findInst $wrapper.$cell]
  if {$inst eq "NULL"} {
    error "$wrapper.$cell is missing"
  }
  set iterm [$inst findITerm $terminal]
  if {$iterm eq "NULL"} {
    error "$wrapper.$cell has no pin $terminal"
  }
  return $iterm
}

# Repair, the tree builder and the ECO may neither resize nor remove these
# cells, nor buffer the nets between them.
proc keep_memory_clock_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach wrapper [memory_wrappers] {
    foreach {cell master} $::memory_clock_cells {
      set inst [$block findInst $wrapper.$cell]
      if {$inst eq "NULL"} {
        error "$wrapper.$cell is missing"
      }
      if {[[$inst getMaster] getName] ne $master} {
        error "$wrapper.$cell is [[$inst getMaster] getName], not $master"
      }
      $inst setDoNotTouch 1
      incr count
    }
    foreach {driver load} $::memory_clock_nets {
      [[memory_clock_iterm $wrapper $driver] getNet] setDoNotTouch 1
    }
  }
  keep_capture_inputs
  puts "Memory clock cells kept: $count"
}

# The capture register of each read-data bit, by the memory's pin
proc capture_registers {wrapper} {
  set memory [[ord::get_db_block] findInst $wrapper.u_sram]
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$memory findITerm "dout1\[$bit\]"]
    set found {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match $wrapper.* [[$iterm getInst] getName]]} {
        lappend found [$iterm getInst]
      }
    }
    if {[llength $found] != 1} {
      error "$wrapper/dout1\[$bit\]: [llength $found] capture registers on its net, not one"
    }
    lappend registers [list $pin [lindex $found 0]]
  }
  return $registers
}

# The register read of each bit, by the memory's dout0 pin: the gate that
# the pin drives, which holds the word while the read is not due, and the
# flop behind it (u_mem_ctrl_q*_l*.read_word)
proc register_read_cells {wrapper} {
  set memory [[ord::get_db_block] findInst $wrapper.u_sram]
  set cells {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$memory findITerm "dout0\[$bit\]"]
    set loads {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "$wrapper/dout0\[$bit\]: [llength $loads] loads on its net, not one"
    }
    set gate [[lindex $loads 0] getInst]

    # Synthesis may build the hold of the word from two levels of gates, and
    # hold repair may buffer the second, so the flop is looked for up to
    # ten cells behind the pin.
    set flops {}
    set front [list $gate]
    for {set level 0} {$level < 10 && ![llength $flops]} {incr level} {
      set next {}
      foreach cell $front {
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend flops [$iterm getInst]
            } else {
              lappend next [$iterm getInst]
            }
          }
        }
      }
      set front $next
    }
    if {[llength $flops] != 1} {
      error "$wrapper/dout0\[$bit\]: [llength $flops] flops behind [$gate getName], not one"
    }
    lappend cells [list $pin $gate [lindex $flops 0]]
  }
  return $cells
}

# The net between a register read's gate and its flop
proc register_read_net {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$gate getName] drives no net"
}

# Synthesis, timing the memory on its characterized view, put a pair of
# inverters between some read-data pins and their loads for the word's slow
# rise. Each buffer or inverter pair that is a read-data net's only load is
# taken out, and its loads join that net.
proc remove_read_buffers {} {
  set block [ord::get_db_block]
  set count 0
  foreach wrapper [memory_wrappers] {
    set memory [$block findInst $wrapper.u_sram]
    foreach port {dout0 dout1} {
      for {set bit 0} {$bit < 32} {incr bit} {
        set net [[$memory findITerm "$port\[$bit\]"] getNet]
        while {1} {
          set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
          if {[llength $loads] != 1} break
          set first [[lindex $loads 0] getInst]
          set cells [list $first]
          set master [[$first getMaster] getName]
          if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
            set output [[$first findITerm Y] getNet]
            set second [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
            if {[llength $second] != 1 || ![regexp {__(clk)?inv_[0-9]+$} [[[lindex $second 0] getMaster] getName]]} break
            lappend cells [lindex $second 0]
            set output [[[lindex $second 0] findITerm Y] getNet]
          } elseif {[regexp {__(clk)?buf_[0-9]+$} $master]} {
            set output [[$first findITerm X] getNet]
          } else {
            break
          }
          set moved [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
          set nets {}
          foreach cell $cells {
            foreach iterm [$cell getITerms] {
              if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
                $iterm disconnect
              }
            }
            odb::dbInst_destroy $cell
            incr count
          }
          foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
          }
          foreach other [lsort -unique $nets] {
            if {$other ne $net && ![llength [$other getITerms]]} {
              odb::dbNet_destroy $other
            }
          }
        }
      }
    }
  }
  puts "Read-data buffers taken out: $count cells"
}

# The nets from the read-data pins to the capture registers are kept from
# repair, which gives the read's setup away on them. Placement buffered
# them for the length that global placement left, and hold repair on the
# global routes put three delay cells (2.2 ns at ss) on one whose hold was
# met by 1.0 ns. The register read's nets from dout0 are kept alike: their
# word rises in up to 1.5 ns at ss, which a buffer cannot shorten, and
# repeaters on them cost 4.6 ns on a read whose flops stood across the die.
proc keep_capture_inputs {} {
  remove_read_buffers
  foreach wrapper [memory_wrappers] {
    foreach entry [capture_registers $wrapper] {
      [[lindex $entry 0] getNet] setDoNotTouch 1
    }
    foreach entry [register_read_cells $wrapper] {
      lassign $entry pin gate flop
      [$pin getNet] setDoNotTouch 1
      [register_read_net $gate] setDoNotTouch 1
    }
  }
}

# Global placement leaves the capture registers anywhere in their region,
# with up to 250 um of wire from a pin whose Liberty allows 27.6 fF, so
# placement and the routes' repair buffered them at 0.8 ns to the bit.
# Each register goes above or below its own pin, by turns on the region's
# rows in the order of the pins, and the legalizer takes it from there.
proc order_capture_registers {} {
  set block [ord::get_db_block]
  set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set row_step [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
  set core_x [[$block getCoreArea] xMin]
  foreach wrapper [memory_wrappers] {
    set region [$block findRegion ${wrapper}_read]
    if {$region eq "NULL"} {
      error "no read region for $wrapper"
    }
    set box [lindex [$region getBoundaries] 0]
    set rows [expr {([$box yMax] - [$box yMin]) / $row_step}]
    set placed {}
    foreach entry [capture_registers $wrapper] {
      lassign $entry pin register
      lassign [$pin getAvgXY] found x y
      lappend placed [list $x $register]
    }
    set rank 0
    foreach entry [lsort -integer -index 0 $placed] {
      lassign $entry x register
      set width [[$register getMaster] getWidth]
      set x [expr {$core_x + (($x - $width / 2 - $core_x) / $site) * $site}]
      set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
      $register setLocation $x [expr {[$box yMin] + ($rank % $rows) * $row_step}]
      $register setPlacementStatus PLACED
      incr rank
    }

    # Register read: the gate over its pin and the flop beside it, by turns
    # on the rows of the region along the dout0 pins
    set region [$block findRegion ${wrapper}_register]
    if {$region eq "NULL"} {
      error "no register read region for $wrapper"
    }
    set box [lindex [$region getBoundaries] 0]
    set rows [expr {([$box yMax] - [$box yMin]) / $row_step}]
    set placed {}
    foreach entry [register_read_cells $wrapper] {
      lassign $entry pin gate flop
      lassign [$pin getAvgXY] found x y
      lappend placed [list $x $gate $flop]
    }
    set rank 0
    foreach entry [lsort -integer -index 0 $placed] {
      lassign $entry x gate flop
      set gate_width [[$gate getMaster] getWidth]
      set flop_width [[$flop getMaster] getWidth]
      set x [expr {$core_x + (($x - $gate_width / 2 - $core_x) / $site) * $site}]
      set x [expr {max([$box xMin], min($x, [$box xMax] - $gate_width - $flop_width))}]
      set y [expr {[$box yMin] + ($rank % $rows) * $row_step}]
      $gate setLocation $x $y
      $flop setLocation [expr {$x + $gate_width}] $y
      $gate setPlacementStatus PLACED
      $flop setPlacementStatus PLACED
      incr rank
    }
  }
}

# The memory clock regions hold their cells through global placement. A
# buffer that repair puts on a member's net joins the member's group, and
# the groups filled their regions until the ECO's cells found no room, so
# the groups are dissolved once the cells stand legally in place. The
# regions stay on record in the database.
proc release_memory_regions {} {
  set count 0
  foreach group [[ord::get_db_block] getGroups] {
    if {[regexp {^u_road_ram_q[0-9]+_l[0-9]+_(read|register|shaper|port0)$} [$group getName]]} {
      odb::dbGroup_destroy $group
      incr count
    }
  }
  if {$count == 0} {
    error "no memory clock region found"
  }
  puts "Memory clock regions released: $count groups"
}

# A new cell can't be wired to a kept one, so a buffer that drives the
# shaper's inputs is put in with the gate and the chain's first cell free.
proc free_shaper_inputs {wrapper free} {
  foreach cell {u_shaper.u_gate u_shaper.u_delay0} {
    [[ord::get_db_block] findInst $wrapper.$cell] setDoNotTouch [expr {!$free}]
  }
}

# The divider's register drives its clock buffer and, as data, the
# controller, its own next state and the scan chain. Placement repairs the
# data paths on that net like any other, and took one divided clock through
# two of its inverters and 440 um of wire, where the tree builder then read
# 0.9 ns of slew. Each clock buffer goes back onto its register's output,
# whose other loads move behind a buffer of their own beside the register,
# and that short net is kept from then on.
proc isolate_divider_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  foreach wrapper [memory_wrappers] {
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match $wrapper.u_divider.* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend registers $inst
      }
    }
    if {[llength $registers] != 1} {
      error "$wrapper: [llength $registers] divider registers, not one"
    }
    set register [lindex $registers 0]
    set phase [[$register findITerm Q] getNet]
    set clock_buffer [$block findInst $wrapper.u_divider.u_buffer]
    set input [$clock_buffer findITerm A]
    $clock_buffer setDoNotTouch 0
    if {[$input getNet] ne $phase} {
      $input disconnect
      $input connect $phase
    }
    set loads {}
    foreach iterm [$phase getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $input} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      set data [odb::dbNet_create $block $wrapper.u_divider.phase_data]
      set buffer [odb::dbInst_create $block $master $wrapper.u_sram_clk0_clock]
      [$buffer findITerm A] connect $phase
      [$buffer findITerm X] connect $data
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $data
      }
      $buffer setLocation {*}[$register getLocation]
      $buffer setPlacementStatus PLACED
    }
    $clock_buffer setDoNotTouch 1
    $phase setDoNotTouch 1
    puts "Divider of $wrapper: [llength $loads] data loads behind their own buffer"
  }
}

# Each cell must still be its master, under dont_touch, and each net must
# join exactly its driver and its load.
proc check_memory_clock_cells {} {
  set block [ord::get_db_block]
  set faults {}
  foreach wrapper [memory_wrappers] {
    foreach {cell master} $::memory_clock_cells {
      set inst [$block findInst $wrapper.$cell]
      if {$inst eq "NULL"} {
        lappend faults "$wrapper.$cell is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$wrapper.$cell is [[$inst getMaster] getName], not $master"
      }
      if {![$inst isDoNotTouch]} {
        lappend faults "$wrapper.$cell has lost dont_touch"
      }
    }
    foreach {driver load} $::memory_clock_nets {
      set net [[memory_clock_iterm $wrapper $driver] getNet]
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set expected [lsort [list $wrapper.$driver $wrapper.$load]]
      if {[lsort $pins] ne $expected} {
        lappend faults "net [$net getName] joins [lsort $pins], not $expected"
      }
    }
    foreach entry [capture_registers $wrapper] {
      lassign $entry pin register
      set net [$pin getNet]
      if {[llength [$net getITerms]] != 2 || ![$net isDoNotTouch]} {
        lappend faults "net [$net getName] from $wrapper's read-data pin is no longer kept as a single wire"
      }
    }
    foreach entry [register_read_cells $wrapper] {
      lassign $entry pin gate flop
      foreach net [list [$pin getNet] [register_read_net $gate]] {
        if {[llength [$net getITerms]] != 2 || ![$net isDoNotTouch]} {
          lappend faults "net [$net getName] of $wrapper's register read is no longer kept as a single wire"
        }
      }
    }
  }
  if {[llength $faults]} {
    error "memory clock cells changed:\n[join $faults \n]"
  }
  puts "Memory clock cells: [llength [memory_wrappers]] memories as the RTL built them, read data direct to capture and register read"
}
