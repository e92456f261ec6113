foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# chain roots and scan enables: an instance pin or a port each
proc net_of {name} {
  set block [ord::get_db_block]
  set odb_name [string map {[ \\[ ] \\]} $name]
  if {[regexp {^(.*)/([^/]+)$} $odb_name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    return [[$inst findITerm $pin_name] getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the clock mux, synchronizers and reset synchronizers keep their cells through
# every repair, and their flops stay plain
set file [open $::env(OUTPUT_DIR)/wrappers.txt]
set wrappers [split [string trim [read $file]] \n]
close $file
set kept 0
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set keep 0
  foreach pattern $::env(KEEP_CELLS) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  foreach wrapper $wrappers {
    if {[string first $wrapper. $name] == 0} {
      set keep 1
    }
  }
  if {$keep} {
    $inst setDoNotTouch 1
    incr kept
  }
}

# each plain flop takes the scan flop of its edge, size and threshold, keeping
# its name and nets; the chain is the tree that its clock hangs on, through any
# buffers or inverters in between
set roots [lmap name $::env(CHAIN_ROOTS) {net_of $name}]
set enables [lmap name $::env(CHAIN_ENABLES) {net_of $name}]
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size threshold]} {
    continue
  }

  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 8 && [lsearch $roots $net] < 0} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [[[$driver getInst] getMaster] getMTerms]] > 4} {
      break
    }
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }] 0] getNet]
  }
  set chain [lsearch $roots $net]
  if {$chain < 0} {
    error "flop [$inst getName] hangs on no chain root"
  }

  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$threshold] scan_swap_$inst]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect [lindex $enables $chain]
  set odb_name [$inst getName]
  odb::dbInst_destroy $inst
  $scan rename $odb_name
  odb::dbIntProperty_create $scan scan_chain $chain
  lappend swapped $chain
}
global_connect

foreach chain [lsort -unique $swapped] {
  puts "scan chain $chain: [llength [lsearch -all $swapped $chain]] flops"
}
puts "cells kept as they are: $kept"
write_db $::env(OUTPUT_DIR)/scan.odb
