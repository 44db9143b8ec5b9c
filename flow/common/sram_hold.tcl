# HOLD OF MEMORY READ DATA FROM THE RISING EDGE
# The memory's view launches its read data from the falling clock edge, but
# the data are only valid until shortly after the next rising edge, on which
# the capture registers sample. Here every path from a read-data pin is held
# to a launch at the memory's own rising clock edge with no clock-to-output
# delay: the slack is the memory's clock arrival plus the path's delay from
# the pin, less the capture register's hold requirement.
source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(FLOW_CHECK_STAGE)
set corner $::env(FLOW_CHECK_CORNER)
set out $::env(FLOW_CHECK_OUT)

# The kit's own view of the memory, with its falling-edge arcs alone, so that
# every path from a read-data pin starts at the falling edge. The layout
# reads a copy that adds the rising-edge release, which this check stands
# beside rather than relies on.
set name [string toupper $corner]
foreach lib $::env(FLOW_LIB_$name) {
  read_liberty $lib
}
foreach lib $::env(FLOW_MACRO_LIBS_$name) {
  if {[string match *sky130_sram_* [file tail $lib]]} {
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

set period [get_property [get_clocks clk] period]
set report [open $out w]
set worst 1e9
set checked 0
foreach memory [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
  set name [get_full_name $memory]
  foreach pin [get_pins $name/dout*] {
    foreach path [find_timing_paths -path_delay min -from $pin -group_path_count 4 -endpoint_path_count 1] {
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      set at_pin [get_property [lindex $points 1] arrival]
      set at_end [get_property $path arrival]
      set required [get_property $path required]
      # The memory's clock arrival of the falling edge, taken back to the
      # rising edge that the capture register samples on
      set clock [expr {$launch - $period / 2.0}]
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
