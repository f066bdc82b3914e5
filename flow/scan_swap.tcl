source [file join [file dirname [info script]] load.tcl]
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# Every plain flop becomes its scan twin under the same name, with the enable on the scan port.
# The scan input stays open until the chains are stitched by location.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan swap: port $scan_enable_port drives nothing"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set twin_name [regsub $scan_twin_from [$master getName] $scan_twin_to]
  if {$twin_name eq [$master getName]} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no cell $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Clock gates are sequential too and take the scan enable in the RTL.
set unswapped {}
foreach entry $kept {
  if {![string match ICG* [lindex $entry 1]]} {
    lappend unswapped $entry
  }
}
if {[llength $unswapped] > 0} {
  error "scan swap: flops without a scan twin: [lrange $unswapped 0 9]"
}
puts "scan swap: $swapped flops swapped, [llength $kept] clock gates left"
global_connect

# RESULTS
write_db $build/scan_swap.odb
write_def $build/scan_swap.def
