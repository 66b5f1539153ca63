# ----------------------------------------------------------------------
# scan_swap.tcl  plain flops swapped for their scan twins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] queries.tcl]

load_stage 2_grid

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [$block findNet $scan_en_port]
if {$scan_en eq "NULL"} {
  fail "no net on the port $scan_en_port"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The scan flop has the pins of the plain one plus SE and SI, so each
# flop is rebuilt under its own name with its nets and region. SE goes
# to scan_en and SI stays open until the chains are stitched. The spare
# flops are scan flops from the floorplan on, so the spares are passed by.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    continue
  }
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[is_register $master] && ![regexp {^ICG} [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} {
    fail "no scan twin $twin for [plain_name $inst]"
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

puts "Swapped $swapped flops for scan flops"
dict for {name count} $kept {
  puts [format "Left off the chains: %5d %s" $count $name]
}
if {$swapped == 0} {
  fail "no flop was swapped"
}

save_stage 3_scan_swap
