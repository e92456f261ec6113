# each chain runs as a U from its scan_in pin on the north edge: down the west
# half in bands of rows, snaking east and west, and back up the east half to
# its scan_out pin beside it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set top [$die yMax]

set flops {}
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_chain]
  if {$property ne "NULL"} {
    dict lappend flops [$property getValue] $inst
  }
}

dict for {chain members} $flops {
  set keys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set west [expr {$x < $centre}]
    set row [expr {($top - $y) / $band}]
    if {!$west} {
      set row [expr {1000000 - $row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    set rising [string match SDFH* [[$inst getMaster] getName]]
    lappend keys [list $rising [expr {!$west}] $row $along $inst]
  }

  # falling-edge flops lead the chain: one behind a rising-edge flop would take
  # that flop's new bit in the same shift cycle
  set order [lmap key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
    [lsort -integer -index 3 $keys]]]] {
    lindex $key 4
  }]

  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      $output connect $net
    }
  }

  # scan_out was tied low until now
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain stitched: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
