# ----------------------------------------------------------------------
# common.tcl  library loading and stage checkpoints
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------

proc corner_libraries {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set files [lsort [glob -nocomplain -directory $::restricted_libs *_${tag}_*.lib *_${tag}_*.lib.gz]]
  if {[llength $files] > 0} {
    return [concat $files $::macro_libs]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob -directory [file join $::platform_dir lib NLDM] \
                          asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  return [concat $files $::macro_libs]
}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libraries [lindex $corners 0]] {
      read_liberty $lib
    }
  }
  if {![file isdirectory $::restricted_libs]} {
    puts "Restricted libraries not found in $::restricted_libs, using the kit with the approved-list exclusions"
    set_dont_use $::kit_dont_use
  }
}

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------

proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]

  # The kit gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10

  # Clock nets are estimated on M5, where the tree is routed.
  set_wire_rc -clock -layer $::clock_wire_layer
}

# ----------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------

# Scan enable and test mode stay free in the flow's timing, so that the
# shift paths get hold repair along with the functional ones.
set ::sdc_test_pins_free 1

proc stage_file {name {ext odb}} {
  return [file join $::build_dir $name.$ext]
}

proc load_stage {name {corners slow} {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_file
  }
  read_libraries $corners
  read_db [stage_file $name]
  read_sdc $sdc
  set_wire_values
}

proc save_stage {name {def 1}} {
  write_db [stage_file $name]
  if {$def} {
    write_def [stage_file $name def]
  }
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
