# a buffer on a clock path becomes two equal inverters, the second at the
# given point in microns or beside the first; a pair of one cell with equal
# loads passes both edges through the same transistors, so its rise and fall
# delays cancel where a buffer's two stages do not
proc split_buffer {buffer cell {location {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name $buffer]]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set middle [odb::dbNet_create $block ${name}_pair]
  set first [odb::dbInst_create $block $master ${name}_first]
  set second [odb::dbInst_create $block $master ${name}_second]
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  $first setLocation $x $y
  if {$location eq ""} {
    $second setLocation [expr {$x + [$master getWidth]}] $y
  } else {
    lassign $location second_x second_y
    $second setLocation [expr {round($second_x * $dbu)}] [expr {round($second_y * $dbu)}]
  }
  foreach half [list $first $second] {
    $half setPlacementStatus PLACED
    $half setDoNotTouch 1
  }
  return [get_cells ${name}_first]
}
