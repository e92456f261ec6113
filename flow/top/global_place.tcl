foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/scan.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# the output stream's registers stay in the band between the release buffer and their pins on the north
# edge; spread below the memories they reached their pins 680 ps after the clock (layout 7)
set core [$block getCoreArea]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_RELEASE_RAM)} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_bottom [expr {$band_bottom + round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set band [odb::dbRegion_create $block output_band]
odb::dbBox_create $band [$core xMin] $band_bottom [$core xMax] [$core yMax]
set output_group [odb::dbGroup_create $band output_registers]
set output_registers {}
foreach pin [get_fanin -to [get_ports out_*] -startpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    $output_group addInst $inst
    lappend output_registers $inst
  }
}
puts "output band: [llength $output_registers] registers above [expr {double($band_bottom) / [$block getDbUnitsPerMicron]}] um"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# a buffer at every port that switches
# buffer_ports leaves out the ports that the full mode holds by case analysis, though the scan ports switch in
# shift, and passes over others, so each port still wired to more than one buffer gets one of its own
buffer_ports
set port_buffer [get_lib_cells */$::env(PORT_BUFFER)]
set clock_ports [lmap port [get_ports $::env(TOP_CLOCK_PORTS)] {get_full_name $port}]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match BUF* [lindex $cells 0]])} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
  incr buffered
}
puts "ports buffered one by one: $buffered"

# the port buffers are kept through repair, which took out those of the top's own scan inputs once the
# hold repair no longer followed the tree stage
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "port buffers kept: $kept"

write_db $::env(OUTPUT_DIR)/global.odb
