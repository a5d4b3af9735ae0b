# ============================================================================
# common.tcl : OpenROAD session setup shared by every stage
# ============================================================================

set block   $::env(BLOCK)
set build   $::env(BUILD)
set threads $::env(THREADS)

source flow/lib/platform.tcl
source flow/$block/setup.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner comes first, so single-corner reports read it.
proc read_libraries {{corners {SS FF}}} {
  source $::platform_dir/liberty_suppressions.tcl
  global macros
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    # The fake RAMs have one typical view, used at every corner.
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro]
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macros
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_layout {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc read_mode {mode} {
  foreach file [dict get $::mode_sdc $mode] {
    read_sdc $file
  }
}

# The functional modes hold the test inputs constant, so design repair and
# port buffering skip their nets (r09: 515 pins over the slew limit on
# scan_mode and the scan_en tree, and 32 scan ports without a buffer). They
# are released for those steps and held again for timing repair.
set test_inputs {scan_mode scan_en scan_in[*]}

proc release_test_inputs {} {
  unset_case_analysis [get_ports $::test_inputs]
}

proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports $::test_inputs]
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  set_layer_parasitics
  apply_dont_use
}

# Written under a temporary name first, so a failed stage leaves no database.
proc save_stage {stage} {
  write_db $::build/$stage.odb.tmp
  file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

proc stage_report {stage name} {
  return $::build/reports/$stage.$name.rpt
}
