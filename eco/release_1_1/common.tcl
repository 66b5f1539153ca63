# ----------------------------------------------------------------------
# common.tcl  checkpoints and cell lists of the ECO stages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

proc eco_file {name {ext odb}} {
  return [file join $::eco_dir $name.$ext]
}

proc load_eco_stage {name {corners slow} {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_file
  }
  read_libraries $corners
  if {$name eq "12_finish"} {
    read_db $::eco_start
  } else {
    read_db [eco_file $name]
  }
  read_sdc $sdc
  set_wire_values
}

proc save_eco_stage {name} {
  write_db [eco_file $name]
  write_def [eco_file $name def]
}

proc read_names {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      dict set names $line 1
    }
  }
  close $channel
  return $names
}

# ----------------------------------------------------------------------
# Unchanged cells
# ----------------------------------------------------------------------

# Cells of the release database keep their places. Each stage locks the
# placed ones around detailed placement, so that only cells that the
# patch or a repair added move, and sets them PLACED again after it.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc lock_unchanged {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [plain [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Repair may size, buffer and move only what the patch added. The
# unchanged cells and the nets between them are held, and the marks
# that this sets are returned, to be cleared before the stage is saved.
proc hold_unchanged {start} {
  set held {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start [plain [$inst getName]]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set unchanged 1
    foreach iterm [$net getITerms] {
      if {![dict exists $start [plain [[$iterm getInst] getName]]]} {
        set unchanged 0
        break
      }
    }
    if {$unchanged} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc added_cells {start} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [plain [$inst getName]]]} {
      lappend added $inst
    }
  }
  return $added
}
