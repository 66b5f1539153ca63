# ----------------------------------------------------------------------
# common.tcl  checkpoints and netlist edits of the spare-cell ECO
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow queries.tcl]

set eco_dir     [file normalize [flow_env ECO_BUILD_DIR   [file join $repo_root build eco]]]
set release_dir [file normalize [flow_env ECO_RELEASE_DIR [file join $repo_root build releases release-1.2]]]

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

proc eco_file {name {ext odb}} {
  return [file join $::eco_dir $name.$ext]
}

proc load_eco_stage {path {corners slow} {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_file
  }
  read_libraries $corners
  read_db $path
  read_sdc $sdc
  set_wire_values
}

proc save_eco_stage {name} {
  write_db [eco_file $name]
  write_def [eco_file $name def]
}

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

# The patch script calls these. Each checks what it finds, so a patch
# written for another netlist stops here.
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO: no cell $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "ECO: no net $name"
  }
  return $net
}

proc eco_iterm {inst pin} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "ECO: no pin $inst/$pin"
  }
  return $iterm
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
}

# A spare leaves its group's tie net on every input. It stays where it
# is, fixed and untouchable by repair.
proc eco_take_spare {spare cell} {
  set inst [eco_inst $spare]
  if {![is_spare $inst]} {
    fail "ECO: $spare is no spare cell"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![string match "${::spare_prefix}*_low" [$net getName]]} {
      fail "ECO: $spare/[[$iterm getMTerm] getName] is on [$net getName], not on its tie net"
    }
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  lappend ::eco_spares_taken $spare $cell
}

proc eco_connect {inst pin net} {
  set iterm [eco_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    fail "ECO: $inst/$pin is still on [[$iterm getNet] getName]"
  }
  $iterm connect [eco_net $net]
}

proc eco_move {inst pin old new} {
  set iterm [eco_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    fail "ECO: $inst/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [eco_net $new]
}
