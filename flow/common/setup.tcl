# LIBRARIES AND HELPERS SHARED BY EVERY STAGE

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corners $::env(FLOW_CORNERS)
file mkdir $build/reports
source [file join [file dirname [info script]] .. $level settings.tcl]

proc read_libraries {} {
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
  }
  foreach corner $::corners {
    set name [string toupper $corner]
    foreach lib [concat $::env(FLOW_LIB_$name) $::env(FLOW_MACRO_LIBS_$name)] {
      if {[llength $::corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_physical {} {
  read_lef $::env(FLOW_TECH_LEF)
  read_lef $::env(FLOW_CELL_LEF)
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# A stage opens the database of the one before it.
proc open_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  source $::env(FLOW_SET_RC)
  set_dont_use $::env(FLOW_DONT_USE)
}

# After the clock tree the port budgets count from the mean arrival at the
# registers, so the constraints are read with clock_tree_built set.
proc read_constraints {{tree 0}} {
  set ::clock_tree_built $tree
  read_sdc $::env(FLOW_SDC)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

# Routed wires are extracted with the rules of each corner's RC.
proc extract_corners {stage} {
  foreach corner $::corners {
    set name [string toupper $corner]
    extract_parasitics -ext_model_file $::env(FLOW_RCX_$name)
    write_spef $::build/${stage}_$corner.spef
  }
  foreach corner $::corners {
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $::build/${stage}_$corner.spef
    } else {
      read_spef $::build/${stage}_$corner.spef
    }
  }
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# One line of figures for each stage, read back into the table of runs.
# Before placement there is no timing worth a figure.
proc report_stage {stage {extra {}} {timed 1}} {
  set block [ord::get_db_block]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "stage %s cells %d cell_area %.0f core_area %.0f" $stage $cells $area $core_area]
  if {$timed} {
    set setup [sta::worst_slack -max]
    append line [format " slack %.3f wns %.3f tns %.3f hold %.3f" \
      $setup [expr {min($setup, 0.0)}] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build/reports/$stage.setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::build/reports/$stage.hold.txt
  }
  foreach {key value} $extra {
    append line " $key $value"
  }
  puts $line
  set out [open $::build/reports/$stage.rpt w]
  puts $out $line
  close $out
  report_design_area
}
