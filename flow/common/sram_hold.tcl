# HOLD OF MEMORY READ DATA FROM THE RISING EDGE
# The memory's view launches its read data from the falling clock edge, but
# the data are only valid until shortly after the port clock's next rising
# edge, which comes with the clk edge on which the capture registers sample.
# Here every path from a read-data pin is held to a launch at that rising
# edge, with no clock-to-output delay on dout0 and the word's return to zero
# on dout1: the slack is the rise's arrival at the memory's clock pin, that
# delay and the path's delay from the pin, less the capture register's hold
# requirement.
source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(FLOW_CHECK_STAGE)
set corner $::env(FLOW_CHECK_CORNER)
set out $::env(FLOW_CHECK_OUT)

# On the kit's view the check reads the kit's own file, with its
# falling-edge arcs alone, so that every path from a read-data pin starts at
# the falling edge. The layout reads a copy that adds the rising-edge
# release, which this check stands beside rather than relies on. The
# characterized views carry the word's return to zero as a rising-edge arc
# of their own, so there the timer's hold slack is taken as it stands.
set own_arcs [expr {$::env(FLOW_CHECK_SRAM_LIB) eq ""}]
set name [string toupper $corner]
foreach lib $::env(FLOW_LIB_$name) {
  read_liberty $lib
}
foreach lib $::env(FLOW_MACRO_LIBS_$name) {
  if {!$own_arcs && [string match *sky130_sram_* [file tail $lib]]} {
    read_liberty $::env(FLOW_CHECK_SRAM_LIB)
  } else {
    read_liberty $lib
  }
}
read_db $build/$stage.odb
source $::env(FLOW_SET_RC)
read_constraints 1
if {[file exists $build/${stage}_$corner.spef]} {
  read_spef $build/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

set report [open $out w]
set worst 1e9
set checked 0
foreach memory [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
  set name [get_full_name $memory]
  foreach pin [get_pins $name/dout*] {
    if {$own_arcs} {
      foreach path [find_timing_paths -path_delay min -from $pin -group_path_count 4 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        incr checked
        if {$slack < $worst} {
          set worst $slack
          set worst_path "[get_full_name $pin] -> [get_full_name [get_property $path endpoint]]"
        }
        if {$slack < 0} {
          puts $report [format "miss %.3f %s -> %s" $slack [get_full_name $pin] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      continue
    }
    if {[string match */dout0* [get_full_name $pin]]} {
      set rise [get_property [get_pins $name/clk0] arrival_min_rise]
    } else {
      set rise [expr {[get_property [get_pins $name/clk1] arrival_min_rise] + $::env(FLOW_CHECK_RELEASE)}]
    }
    foreach path [find_timing_paths -path_delay min -from $pin -group_path_count 4 -endpoint_path_count 1] {
      set points [get_property $path points]
      set at_pin [get_property [lindex $points 1] arrival]
      set at_end [get_property $path arrival]
      set required [get_property $path required]
      # The hold check's capture edge is the one before the edge that takes
      # the word, so the rise is counted from it.
      set clock [expr {[sta::time_sta_ui [$path target_clk_time]] + $rise}]
      set slack [expr {$clock + ($at_end - $at_pin) - $required}]
      incr checked
      if {$slack < $worst} {
        set worst $slack
        set worst_path "[get_full_name $pin] -> [get_full_name [get_property $path endpoint]]"
      }
      if {$slack < 0} {
        puts $report [format "miss %.3f %s -> %s" $slack [get_full_name $pin] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
if {$checked == 0} {
  puts $report "error no path from a memory read-data pin was found"
} else {
  puts $report [format "worst %.3f over %d paths, %s" $worst $checked $worst_path]
}
close $report
