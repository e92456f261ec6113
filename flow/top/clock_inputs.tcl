source $::env(TOP_FLOW_DIR)/checks.tcl
source $::env(TOP_FLOW_DIR)/clocks.tcl
source flow/scenes.tcl

# The first inverter of a named clock input's pair is moved onto its pin's wire, the given distance from
# the pin along the way to its tree position, and its two nets are routed again; every other cell and wire
# stays. The tree stage places the pair by its loads, the clock mux, so the pin's whole wire lies before the
# first inverter, whose input then ramps slowly and whose rise and fall delays part. The wire after the
# first inverter slows the second's input alike, with the opposite sign at the mux output; the distance sets
# the share of each, and what the pair leaves over offsets the mux's own gate and combine.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_INPUTS_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
read_scenes
find_groups
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# signal and clock nets with a driver and a load but no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

# the pair's first inverter on the pin's net, which must be the net's only load
proc first_inverter {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "$port drives [llength $iterms] pins, not one inverter"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match "clkbuf_${port}_input*_first" [$inst getName]]} {
    error "$port drives [$inst getName], not the first inverter of its input pair"
  }
  return $inst
}

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
set report [report_scenes before]
if {[set open [unrouted_nets]]} {
  error "$open nets of $::env(CLOCK_INPUTS_INPUT) have no wires"
}

# target: the pin's centre brought into the core, then the distance along the vertical and then the
# horizontal way to the inverter's tree position
set moved {}
foreach {port distance} $::env(CLOCK_INPUT_PLACES) {
  set inst [first_inverter $port]
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] old_x old_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [clamp $pin_x [$core xMin] [expr {[$core xMax] - $width}]]
  set y [clamp $pin_y [$core yMin] [expr {[$core yMax] - $height}]]
  set left [expr {round($distance * $dbu)}]
  set step [expr {min($left, abs($old_y - $y))}]
  set y [expr {$y + ($old_y > $y ? $step : -$step)}]
  set left [expr {$left - $step}]
  set step [expr {min($left, abs($old_x - $x))}]
  set x [expr {$x + ($old_x > $x ? $step : -$step)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved [list $port $inst $pin_x $pin_y $old_x $old_y]
}
if {![llength $moved]} {
  error "no clock input named in CLOCK_INPUT_PLACES"
}

# the moved inverters are legalized with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [lmap entry $moved {lindex $entry 1}] $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the moved inverters' nets lose their wires and are routed again
set nets [dict create]
foreach entry $moved {
  lassign $entry port inst pin_x pin_y old_x old_y
  lassign [$inst getLocation] x y
  set before [expr {abs($old_x - $pin_x) + abs($old_y - $pin_y)}]
  set after [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  lappend report "$port [$inst getName] from [um $old_x] [um $old_y] to [um $x] [um $y];\
    pin [um $pin_x] [um $pin_y]; pin to inverter [um $before] um before, [um $after] um after"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(CLOCK_INPUTS_OUTPUT)]_drc.rpt -verbose 1
if {[set open [unrouted_nets]]} {
  error "$open nets are left without wires"
}
if {[set violations [detailed_route_num_drvs]]} {
  error "$violations route violations after the clock inputs' move"
}
if {[dict size $nets] != 2 * [llength $moved]} {
  error "[dict size $nets] nets routed again for [llength $moved] moved inverters, not two each"
}
lappend report "nets_rerouted [dict size $nets] route_violations 0"

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
lappend report {*}[report_scenes after]
set file [open [file rootname $::env(CLOCK_INPUTS_OUTPUT)].txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

write_db $::env(CLOCK_INPUTS_OUTPUT)
write_verilog [file rootname $::env(CLOCK_INPUTS_OUTPUT)].v
