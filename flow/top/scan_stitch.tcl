set microns [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# scan_out was tied low until now
proc drive_scan_out {port_name net} {
  set bterm [$::block findBTerm $port_name]
  set tie [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

# partition chains: each scan_out pin answers the port that feeds its scan_in pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set port [lindex [[$iterm getNet] getBTerms] 0]
    regexp {\[(\d+)\]$} [$port getName] -> chain
    set output [$inst findITerm scan_out\[$bit\]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_$chain]
      $output connect $net
    }
    drive_scan_out scan_out\[$chain\] $net
    puts "scan chain $chain: [$inst getName] scan_out\[$bit\]"
  }
}

# the top's own chains run as a U from their pins on the west edge: east through the southern half in
# columns, snaking up and down, and back west through the northern half
set band [expr {round(4.32 * $microns)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set flops {}
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_chain]
  if {$property ne "NULL"} {
    dict lappend flops [$property getValue] $inst
  }
}

# flops that a scan load holds at one value through its last pulses (the partitions' resets, which their
# link reset synchronizers must see inactive before the capture) stand TOP_CHAIN_SPACING places apart in
# the chain: two such flops closer than their held pulses, behind inverting links, would need opposite
# bits in the same slots of the load; a flop that comes too early is moved later in the order
proc space_held {order} {
  set spaced {}
  set rest {}
  set last -1000000
  foreach inst $order {
    set name [$inst getName]
    set held 0
    foreach pattern $::env(TOP_CHAIN_SPACED) {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {$held} {
      lappend spaced $inst
    }
  }
  if {[llength $spaced] < 2} {
    return $order
  }
  set result {}
  set waiting {}
  foreach inst $order {
    if {[lsearch -exact $spaced $inst] >= 0} {
      lappend waiting $inst
    } else {
      lappend result $inst
    }
    if {[llength $waiting] > 0 && [llength $result] - $last >= $::env(TOP_CHAIN_SPACING)} {
      set waiting [lassign $waiting next]
      set last [llength $result]
      lappend result $next
    }
  }
  foreach inst $waiting {
    if {[llength $result] - $last < $::env(TOP_CHAIN_SPACING)} {
      error "scan stitch: [$inst getName] cannot stand $::env(TOP_CHAIN_SPACING) places from the last held flop"
    }
    set last [llength $result]
    lappend result $inst
  }
  set moved [lmap inst $spaced {expr {[lsearch -exact $result $inst] - [lsearch -exact $order $inst]}}]
  puts "scan stitch: held flops [lmap inst $spaced {$inst getName}] moved by $moved places"
  return $result
}

dict for {index members} $flops {
  set chain [lindex $::env(TOP_CHAIN_PORTS) $index]
  set keys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set north [expr {$y >= $middle}]
    set column [expr {$x / $band}]
    if {$north} {
      set column [expr {1000000 - $column}]
    }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keys [list $north $column $along $inst]
  }
  set order [lmap key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keys]]] {
    lindex $key 3
  }]
  set order [space_held $order]

  set net [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      $output connect $net
    }
  }
  drive_scan_out scan_out\[$chain\] $net
  puts "scan chain $chain stitched: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
