# HAND-OFF VIEWS FROM A ROUTED DATABASE
source $::env(FLOW_COMMON)/setup.tcl

switch $::env(HANDOFF_STEP) {
  spef {
    # Parasitics at nominal RC, which no stage of the flow writes
    read_db $build/final.odb
    extract_parasitics -ext_model_file $::env(FLOW_RCX_TYPICAL)
    write_spef $::env(HANDOFF_OUT)
  }
  constraints {
    # The constraints of one mode, read as the finish stage reads them, then
    # the clock pins that the port budgets count from, and the constraints
    # as the timer holds them.
    read_libraries
    read_db $build/final.odb
    foreach corner $corners {
      if {[llength $corners] > 1} {
        read_spef -corner $corner $build/final_$corner.spef
      } else {
        read_spef $build/final_$corner.spef
      }
    }
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    read_constraints 1

    set out [open $::env(HANDOFF_REFERENCES) w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set words [at_mean_arrival $name]
      set at [lsearch -exact $words -reference_pin]
      puts $out [list $name [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]]
    }
    close $out
    write_sdc -digits 6 $::env(HANDOFF_OUT)
  }
  default {
    error "unknown step $::env(HANDOFF_STEP)"
  }
}
